# the grade's ECO steps (held nets beside a repeated short rerouted), and
# two changes: the nets that the functional ECO removed with the gates that
# drove them are not held nets, so the check of the held wiring leaves them
# out of the database before the ECO; and 50 rounds, not 30. The count's
# gates stand among dense cells of the scalar unit and run control: in the
# fifth trial the router's reports came clean after 23 rounds, and on the
# A0 of the AHB reset change's layout after 25, when the router's checker
# found corner spacing markers on 101 nets, of which round 26 left 57 and
# round 27 left 4 (run record AHB slave in a fabric reset). make allows 100
# sessions (mk/eco_clip.mk)
source [file join [file dirname [file normalize [info script]]] ../are_top_900mhz/eco_steps.tcl]
set ::eco_last_round 50

rename eco_check_held eco_check_held_all
proc eco_check_held {def before eco rerouted} {
  set list $::env(RESULTS_DIR)/6_eco_removed_nets.txt
  if {![file readable $list]} {
    return [eco_check_held_all $def $before $eco $rerouted]
  }
  set handle [open $list]
  set removed [read $handle]
  close $handle
  lassign [eco_def_read $before] head entries tail
  set left 0
  foreach name $removed {
    set key [eco_key $name]
    if {[dict exists $entries $key]} {
      dict unset entries $key
      incr left
    }
  }
  set kept [file rootname $before]_kept.def
  eco_def_write $kept [list $head $entries $tail]
  utl::info FLW 1118 "$left nets that the ECO removed left out of the held wiring"
  return [eco_check_held_all $def $kept $eco $rerouted]
}
