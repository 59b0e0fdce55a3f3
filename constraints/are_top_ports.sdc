# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation, and more on the typical-only register-file view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# core_clk: link receive and transmit, east edge
set link_inputs [get_ports {lrx_valid lrx_data* ltx_credit}]
set link_outputs [get_ports {lrx_credit ltx_valid ltx_data*}]
set_input_delay {*}$core -min 0 $link_inputs
set_input_delay {*}$core -max 688 $link_inputs
set_output_delay {*}$core -min 0 $link_outputs
set_output_delay {*}$core -max 688 $link_outputs

# core_clk: local gradient in and clipped gradient out, west edge
set stream_inputs [get_ports {gin_valid gin_data* gout_ready}]
set stream_outputs [get_ports {gin_ready gout_valid gout_data*}]
set_input_delay {*}$core -min 0 $stream_inputs
set_input_delay {*}$core -max 560 $stream_inputs
set_output_delay {*}$core -min 0 $stream_outputs
set_output_delay {*}$core -max 560 $stream_outputs

# core_clk: scalar port, south edge
set scalar_inputs [get_ports {sc_out_ready sc_in_valid sc_in_data*}]
set scalar_outputs [get_ports {sc_out_valid sc_out_data* sc_in_ready}]
set_input_delay {*}$core -min 0 $scalar_inputs
set_input_delay {*}$core -max 625 $scalar_inputs
set_output_delay {*}$core -min 0 $scalar_outputs
set_output_delay {*}$core -max 625 $scalar_outputs

# fab_clk: AHB-Lite slave, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fab -min 0 $ahb_inputs
set_input_delay {*}$fab -max 800 $ahb_inputs
set_output_delay {*}$fab -min 0 $ahb_outputs
set_output_delay {*}$fab -max 800 $ahb_outputs

# scan, north edge: scan_in and scan_out keep 40% of the core period outside,
# and scan_en 20%, as its tree spans the die and every lane; the fabric
# chain has the last index and runs on fab_clk, every other chain on
# core_clk, scan_en reaches both domains, and scan_mode is held in every mode
set fab_chain 38
set core_scan_inputs {}
set core_scan_outputs {}
for {set index 0} {$index < $fab_chain} {incr index} {
  lappend core_scan_inputs [get_ports "scan_in\[$index\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$index\]"]
}
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max 500 $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_input_delay {*}$fab -min 0 [get_ports "scan_in\[$fab_chain\]"]
set_input_delay {*}$fab -max 500 [get_ports "scan_in\[$fab_chain\]"]
set_output_delay {*}$fab -min 0 [get_ports "scan_out\[$fab_chain\]"]
set_output_delay {*}$fab -max 500 [get_ports "scan_out\[$fab_chain\]"]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 250 [get_ports scan_en]
set_input_delay {*}$fab -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fab -max 250 -add_delay [get_ports scan_en]

# the resets assert asynchronously and are released through are_reset_sync:
# their paths keep a bound of one core period, and no hold check
set_max_delay 1250 -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# core_clk and fab_clk are asynchronous, and every path between them goes
# into a synchronizer or is held still by one: each keeps a bound of one
# core period, and no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
