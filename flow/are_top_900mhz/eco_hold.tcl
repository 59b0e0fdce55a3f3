# the 1.0 session, with the grade's ECO steps (eco_steps.tcl beside this
# file), which it sources from the folder of the script it runs as, and one
# change: setup is repaired with ECO_SETUP_MARGIN ahead of the hold repair,
# as B0's ECO does. In the clean run at commit f072f93 routing left four
# clock-gate enables of u_clipped_out/gen_entry[11] and [13], reached from
# gout_ready, at up to -16.3 ps at SS; a buffer on a long wire ahead of the
# gate took 64 ps there, with 194 ps of slew (run record 900 MHz top)
set handle [open [file join [file dirname [file normalize [info script]]] ../are_top/eco_hold.tcl]]
set text [read $handle]
close $handle
set old "repair_timing -hold -hold_margin \$::env(ECO_HOLD_MARGIN)"
set count 0
set at [string first $old $text]
while {$at >= 0} {
  incr count
  set at [string first $old $text [expr {$at + 1}]]
}
if {$count != 1} {
  utl::error FLW 1056 "are_top eco_hold.tcl: '$old' found $count times, not once"
}
set new "repair_timing -setup -setup_margin \$::env(ECO_SETUP_MARGIN) -verbose\n$old"
set text [string map [list $old $new] $text]
utl::info FLW 1057 "setup repaired with $::env(ECO_SETUP_MARGIN) ps of margin ahead of hold"
eval $text
