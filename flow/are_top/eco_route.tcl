source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# the nets to route in this round, the changed cells and the fillers that
# the ECO took out
source $::env(RESULTS_DIR)/6_eco_groute.tcl
if {![info exists fresh]} {
  set fresh $rerouted
}
if {![info exists obstructions]} {
  set obstructions {}
}
if {![info exists refused]} {
  set refused {}
}

# the state for the next session; a held net that is routed again is named
# and counted with the routed nets, fresh names the nets routed since the
# last check, obstructions the boxes blocked in later rounds, and refused
# those dropped after a routed net ran into them
proc eco_write_state {again next fresh} {
  global changes fillers rerouted held_again obstructions refused
  foreach name $again {
    if {$name ni $rerouted} {
      utl::info FLW 1029 "held net $name routed again"
      lappend rerouted $name
      lappend held_again $name
    }
  }
  set handle [open $::env(RESULTS_DIR)/6_eco_groute.tcl w]
  puts $handle [list set touched $again]
  puts $handle [list set changes $changes]
  puts $handle [list set fillers $fillers]
  puts $handle [list set round $next]
  puts $handle [list set rerouted $rerouted]
  puts $handle [list set held_again $held_again]
  puts $handle [list set fresh $fresh]
  puts $handle [list set obstructions $obstructions]
  puts $handle [list set refused $refused]
  close $handle
}

if {[llength $touched]} {
  # the ECO's DEF after its global route or the last round
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/6_eco_groute.def
  # a technology read from the LEF lacks the tip spacing rule that the
  # top's detailed route kept
  source [file join [file dirname [file normalize [info script]]] .. scripts tip_spacing.tcl]
  set block [ord::get_db_block]
  set again [eco_route_round $block $touched $round $::env(REPORTS_DIR)/6_eco_drc.rpt $obstructions]
  eco_write_state $again [expr {$round + 1}] [lsort -unique [concat $fresh $touched]]
  if {[llength $again]} {
    utl::info FLW 987 "round $round left [llength $again] nets for the next"
  } else {
    utl::info FLW 980 "[llength $rerouted] nets routed again in $round rounds,\
      [llength $held_again] of them held nets"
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

  # only the nets routed since the last check can be in a new marker, since
  # every other wire is as it was then
  set markers [eco_check_routing $block $fresh $::env(REPORTS_DIR)/6_eco_check_$round.rpt]

  # markers of the router's checker send their nets to one more round with
  # their wires destroyed, and a corner spacing marker against a held wire
  # sends only the routed net, with an obstruction over the marker
  lassign [eco_marker_obstructions $block $markers $rerouted $refused] again added
  if {[llength $added]} {
    set obstructions [lsort -unique [concat $obstructions $added]]
    utl::info FLW 1036 "[llength $added] obstructions over corner spacing markers added,\
      [llength $obstructions] in all"
  }
  if {[llength $again]} {
    if {$round > $::eco_last_round} {
      utl::error FLW 1027 "[llength $markers] markers of the router's checker left after the last round\
        on [llength $again] nets: [lrange $again 0 9]"
    }
    set path $::env(RESULTS_DIR)/6_eco_groute.def
    set eco [eco_def_read $path]
    set entries [lindex $eco 1]
    foreach name $again {
      set key [eco_key $name]
      dict set entries $key [eco_def_unrouted [dict get $entries $key]]
    }
    eco_def_write $path [lreplace $eco 1 1 $entries]
    eco_write_state $again $round {}
    utl::info FLW 1028 "[llength $again] nets in markers of the router's checker go to round $round"
  } else {
    check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

    write_def $::env(RESULTS_DIR)/6_eco_final.def
    eco_check_held $::env(RESULTS_DIR)/6_eco_final.def $::env(RESULTS_DIR)/6_eco_before.def \
      $::env(RESULTS_DIR)/6_eco_groute.def $rerouted
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
}
