source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# the nets to route in this round, the changed cells and the fillers that
# the ECO took out
source $::env(RESULTS_DIR)/6_eco_groute.tcl

if {[llength $touched]} {
  # the ECO's DEF after its global route or the last round
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/6_eco_groute.def
  set block [ord::get_db_block]
  set again [eco_route_round $block $touched $round $::env(REPORTS_DIR)/6_eco_drc.rpt]
  foreach name $again {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  set handle [open $::env(RESULTS_DIR)/6_eco_groute.tcl w]
  puts $handle [list set touched $again]
  puts $handle [list set changes $changes]
  puts $handle [list set fillers $fillers]
  puts $handle [list set round [expr {$round + 1}]]
  puts $handle [list set rerouted $rerouted]
  close $handle
  if {[llength $again]} {
    utl::info FLW 987 "round $round left [llength $again] nets for the next"
  } else {
    utl::info FLW 980 "[llength $rerouted] nets routed again in $round rounds"
  }
} else {
  # the ECO's database with the wiring of its DEF: a database read from the
  # DEF loses the module hierarchy, and then the final report's SPEF names
  # 1,000 nets that its timing can't find
  read_db $::env(RESULTS_DIR)/6_eco_groute.odb
  set block [ord::get_db_block]
  eco_rewire $block $::env(RESULTS_DIR)/6_eco_groute.def
  eco_restore_fillers $block $fillers $changes
  if {![design_is_routed]} {
    utl::error FLW 977 "nets left unrouted after the ECO"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

  write_def $::env(RESULTS_DIR)/6_eco_final.def
  eco_check_held $::env(RESULTS_DIR)/6_eco_final.def $::env(RESULTS_DIR)/6_eco_before.def \
    $::env(RESULTS_DIR)/6_eco_groute.def $rerouted
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
