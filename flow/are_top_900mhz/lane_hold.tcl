# hold at the lanes' inputs with more margin than the rest, in the grade's
# repairs before routing, as the hold ECO on the routed top has it
# (flow/are_top/eco_hold.tcl): the lanes' clock pins carry the SDC's 8 ps of
# hold uncertainty plus FLOW_LANE_HOLD_MARGIN while a repair runs, and the
# SDC that a stage writes keeps the SDC's own 8 ps. Sourced in turn before
# and after each repair (the tree's repair in cts.tcl beside this file, the
# global route's as PRE_ and POST_GLOBAL_ROUTE_TCL), it sets the
# uncertainty and takes it off again. On the grade's routed top with the
# strap fix and the tip rule, with only the flow's 10 ps of hold margin
# everywhere, the hold ECO found 20 hold misses in its view (worst -4.03 ps)
# and took 72 cells, whose routing did not end (run record 900 MHz top)
if {![info exists ::lane_hold_set] || !$::lane_hold_set} {
  set_clock_uncertainty -hold [expr {8 + $::env(FLOW_LANE_HOLD_MARGIN)}] [get_pins u_lane*/core_clk]
  set ::lane_hold_set 1
  utl::info FLW 1130 "lanes' clock pins: [expr {8 + $::env(FLOW_LANE_HOLD_MARGIN)}] ps of hold uncertainty for the repair"
} else {
  unset_clock_uncertainty -hold [get_pins u_lane*/core_clk]
  set ::lane_hold_set 0
  utl::info FLW 1131 "lanes' clock pins: hold uncertainty of the repair taken off"
}
