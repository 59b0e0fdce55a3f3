# drivers and loads of the top's buffers; the lane's timing views are written
# without a driver on the clock, which the model would add to every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(LANE_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 10 [all_outputs]

# on-chip variation, and more on the typical-only sram view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# every lane port is registered inside the lane and at the top, so 60% of the
# period is left outside for the top's clock-to-output and transport wire
set outside [at_mean_arrival core_clk]

# commands from issue
set commands [get_ports {rst_n cmd_* phase scale*}]
set_input_delay {*}$outside -min 0 $commands
set_input_delay {*}$outside -max 750 $commands

# results to transmit, clipped output and scalar
set results [get_ports {out_* sos_*}]
set_output_delay {*}$outside -min 0 $results
set_output_delay {*}$outside -max 750 $results

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max 750 $scan_inputs
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
