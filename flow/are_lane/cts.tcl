# port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(LANE_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# buffers added since the grid was built join the supplies
global_connect
