source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# routed top, timed on its extracted wires against the built tree
eco_read_design $::env(ECO_ODB)
eco_read_parasitics 6_eco_before
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# the lane's timing view is written with a sharp edge at its clock pin; in
# the seventh run, with 87 ps of slew there at FF, the view gave +16.6 ps of
# hold at a lane scan input where flat timing through the lane found -0.46
# ps (run record Top eighth run). The lane branch now gives each lane's pin
# about 20 ps, and hold at the lanes' inputs keeps ECO_LANE_HOLD_MARGIN more
# than the rest for what the view still leaves out: the lanes' clock pins
# carry the SDC's 8 ps of hold uncertainty plus that margin, in this session
# alone
set_clock_uncertainty -hold [expr {8 + $::env(ECO_LANE_HOLD_MARGIN)}] [get_pins u_lane*/core_clk]
eco_report_timing before

# slew, then hold; the routing layers and adjustments of the flow's global
# route come first, since without them the incremental route took M8 and
# M9, where the power straps run
set block [ord::get_db_block]
set before [eco_snapshot $block]
set fillers [eco_remove_fillers $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
unset_clock_uncertainty -hold [get_pins u_lane*/core_clk]
eco_legalize $block $before
eco_report_changes $block $before
eco_report_timing after

eco_global_route $block $before 6_eco_groute $fillers
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
