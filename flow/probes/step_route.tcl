# Not part of the build or CI. Run from the repository's root once the lane
# is routed, as an ORFS run of its own, for example:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/are_lane_900mhz/config.mk \
#     WORK_HOME=$PWD/build/flow_900mhz NUM_CORES=4 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*' \
#     run RUN_SCRIPT=$PWD/flow/probes/step_route.tcl RUN_LOG_NAME_STEM=probe_step_route_3 \
#     PROBE_RIPUP='3 0' PROBE_NETS=20
# It writes no database, and the DEF before and after the route into the
# reports folder. A diagnostic of the detailed router's single steps
# on a routed database: PROBE_NETS signal nets in the middle of the block
# lose their wires, the router is set up with -single_step_dr, and then runs
# passes of its own search and repair with the rip-up modes of PROBE_RIPUP
# (the last one repeated),
# each timed and counted, before its end writes the wiring back into the
# database in memory; the probe then counts the nets left unrouted and runs
# the router's checker over the whole block.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 6} { continue }
  lassign [[[lindex $iterms 0] getInst] getLocation] bx by
  lappend candidates [list [expr {abs($bx - $cx) + abs($by - $cy)}] [$net getName]]
}
set names {}
foreach item [lrange [lsort -integer -index 0 $candidates] 0 [expr {$::env(PROBE_NETS) - 1}]] {
  lappend names [lindex $item 1]
}
foreach name $names {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "PROBE [llength $names] nets' wires destroyed: [lrange $names 0 9]"
set stem $::env(REPORTS_DIR)/probe_step_[join $::env(PROBE_RIPUP) _]
write_def ${stem}_before.def
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -output_drc $::env(REPORTS_DIR)/probe_step_[join $::env(PROBE_RIPUP) _].rpt -verbose 1 -single_step_dr]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set start [clock seconds]
detailed_route {*}$arguments
puts "PROBE set-up [expr {[clock seconds] - $start}] s"
# PROBE_RIPUP: the rip-up mode of each pass, the last one repeated
set modes $::env(PROBE_RIPUP)
set offsets {0 -2 -4 -1 -3 -5}
for {set pass 1} {$pass <= 12} {incr pass} {
  set start [clock seconds]
  set mode [lindex $modes [expr {min($pass, [llength $modes]) - 1}]]
  set offset [lindex $offsets [expr {($pass - 1) % 6}]]
  set scale [expr {1 << (($pass - 1) / 3)}]
  # size offset mazeEndIter drcCost markerCost fixedShapeCost markerDecay ripupMode followGuide
  drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 $mode 0
  puts "PROBE pass $pass mode $mode offset $offset [expr {[clock seconds] - $start}] s, [drt::detailed_route_num_drvs] violations"
  if {[drt::detailed_route_num_drvs] == 0} { break }
}
set start [clock seconds]
drt::step_end
puts "PROBE end [expr {[clock seconds] - $start}] s"
write_def ${stem}_after.def
set open 0
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} { incr open }
}
puts "PROBE destroyed nets without wire after the route: $open of [llength $names]"
puts "PROBE design_is_routed: [design_is_routed]"
set start [clock seconds]
drt::check_drc -output_file $::env(REPORTS_DIR)/probe_step_[join $::env(PROBE_RIPUP) _]_check.rpt
set handle [open $::env(REPORTS_DIR)/probe_step_[join $::env(PROBE_RIPUP) _]_check.rpt]
set text [read $handle]
close $handle
puts "PROBE checker [expr {[clock seconds] - $start}] s: [regexp -all -line {^violation type:} $text] markers"
