# the 1.0 session, with the grade's ECO steps (eco_steps.tcl beside this
# file), which it sources from the folder of the script it runs as, and
# these changes: after the steps, eco_route_repeats.tcl of the grade's
# folder, which sends the held nets beside a violation that comes back into
# the next round; and the whole block is routed once in the ECO's database
# (eco_whole_route) in place of the scratch rounds from round
# eco_whole_route_round on (round 1), or of a second check of the router's
# checker that finds markers. The clip revisions' routing sessions run this
# file too
set handle [open [file join [file dirname [file normalize [info script]]] ../are_top/eco_route.tcl]]
set text [read $handle]
close $handle
set source_steps {source [file join [file dirname [info script]] eco_steps.tcl]}
set check {  set markers [eco_check_routing $block $fresh $::env(REPORTS_DIR)/6_eco_check_$round.rpt]}
set marker_nets {lassign [eco_marker_obstructions $block $markers $rerouted $refused] again added}
set changes [list \
  $source_steps \
  "$source_steps\nsource \[file join \[file dirname \[file normalize \[info script\]\]\] ../are_top_900mhz/eco_route_repeats.tcl\]" \
  "if {\[llength \$touched\]} \{" \
  "if {\[llength \$touched\] && \$round < \$::eco_whole_route_round} \{" \
  {  eco_restore_fillers $block $fillers $changes} \
  "  eco_restore_fillers \$block \$fillers \$changes\n  if {\[llength \$touched\]} {\n    eco_whole_route \$block \$touched\n  }" \
  $check \
  "  if {\[info exists ::eco_whole_routed\]} {\n    set markers {}\n  } else {\n  $check\n  }" \
  $marker_nets \
  "$marker_nets\n  if {\[llength \$again\] && \[eco_whole_route_due \$round\]} {\n    eco_whole_route \$block \$again\n    set again {}\n    set added {}\n  }"]
foreach {old new} $changes {
  set count 0
  set at [string first $old $text]
  while {$at >= 0} {
    incr count
    set at [string first $old $text [expr {$at + 1}]]
  }
  if {$count != 1} {
    utl::error FLW 1119 "are_top eco_route.tcl: '$old' found $count times, not once"
  }
  set text [string map [list $old $new] $text]
}
eval $text
