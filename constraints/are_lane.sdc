source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/are_lane_ports.sdc
