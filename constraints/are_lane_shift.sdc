source /opt/signoff/sdc.tcl

# core_clk in scan shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 37 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# shift: every scan flop takes SI, and the clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]

source constraints/are_lane_ports.sdc
