# hold repair on the routed top, timed on the extracted parasitics of its
# wires; it reads the filled database of detailed routing and writes
# 5_route.odb, which the final report and the GDS then take
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# budgets from the built tree, as in cts.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires, read for each corner
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
extract 5_4_eco_before
report_worst_slack -min

# hold buffers; every cell placed before stays where it is
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
# the routing layers and adjustments of the flow's global route: without
# them the incremental route took M8 and M9 and the detailed router found
# hundreds of thousands of violations
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}
utl::info FLW 970 "[llength $added] hold buffers added on the routed top"

# the nets of the new buffers lose their wires and are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract 5_4_eco_after
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
