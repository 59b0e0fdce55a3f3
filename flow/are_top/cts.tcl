# port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrivals at the lanes' clock pins against the registers around them
report_clock_latency -clocks core_clk -include_internal_latency

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# buffers added since the grid was built join the supplies
global_connect
