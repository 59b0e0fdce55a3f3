source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# the ECO's database after its global route or the last round, with the
# nets to route, the changed cells and the fillers that it took out
read_db $::env(RESULTS_DIR)/6_eco_groute.odb
source $::env(RESULTS_DIR)/6_eco_groute.tcl
set block [ord::get_db_block]

set again [eco_route_round $block $touched $round $::env(REPORTS_DIR)/6_eco_drc.rpt]
foreach name $again {
  if {$name ni $rerouted} {
    lappend rerouted $name
  }
}
if {[llength $again]} {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_groute.odb
  set handle [open $::env(RESULTS_DIR)/6_eco_groute.tcl w]
  puts $handle [list set touched $again]
  puts $handle [list set changes $changes]
  puts $handle [list set fillers $fillers]
  puts $handle [list set round [expr {$round + 1}]]
  puts $handle [list set rerouted $rerouted]
  close $handle
  utl::info FLW 987 "round $round left [llength $again] nets for the next"
} else {
  utl::info FLW 980 "[llength $rerouted] nets routed again in $round rounds"
  eco_restore_fillers $block $fillers $changes
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
