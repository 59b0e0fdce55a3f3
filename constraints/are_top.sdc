source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 37 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 37 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# functional operation: scan_mode is held low, and the reset synchronizers
# drive the resets
set_case_analysis 0 [get_ports scan_mode]

source constraints/are_top_ports.sdc
