# the 1.0 session, with the grade's ECO steps (eco_steps.tcl beside this
# file), which it sources from the folder of the script it runs as, and one
# change: after the steps, eco_route_repeats.tcl of the grade's folder,
# which sends the held nets beside a supply violation that comes back into
# the next round. The clip revisions' routing sessions run this file too
set handle [open [file join [file dirname [file normalize [info script]]] ../are_top/eco_route.tcl]]
set text [read $handle]
close $handle
set old {source [file join [file dirname [info script]] eco_steps.tcl]}
set count 0
set at [string first $old $text]
while {$at >= 0} {
  incr count
  set at [string first $old $text [expr {$at + 1}]]
}
if {$count != 1} {
  utl::error FLW 1119 "are_top eco_route.tcl: '$old' found $count times, not once"
}
set new "$old\nsource \[file join \[file dirname \[file normalize \[info script\]\]\] ../are_top_900mhz/eco_route_repeats.tcl\]"
eval [string map [list $old $new] $text]
