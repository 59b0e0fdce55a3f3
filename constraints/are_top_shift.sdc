source /opt/signoff/sdc.tcl

# core_clk and fab_clk in scan shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 37 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 37 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# shift: every scan flop takes SI, and the clock gates pass the clock
set_case_analysis 1 [get_ports scan_en]
# shift: the reset synchronizers pass the reset pins straight through, and
# the tester holds both resets released, since the bypassed reset would load
# registers in mid-shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

source constraints/are_top_ports.sdc
