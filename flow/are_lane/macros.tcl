# four srams in a row along the south edge, as two mirrored pairs whose pin
# edges face a shared channel: half 0 (u_ram0, u_ram1) west, half 1 east
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  utl::error FLW 901 "expected 4 fakeram_256x128 in are_lane, found [llength $rams]"
}

set master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$master getWidth] / double($dbu)}]

# the two pin channels take all the width the srams leave
set site 0.054
set channel [expr {floor(($core_right - $core_left - 4 * $ram_width) / 2 / $site) * $site}]
set x0 $core_left
set x1 [expr {$x0 + $ram_width + $channel}]
set x2 [expr {$x1 + $ram_width}]
set x3 [expr {$core_right - $ram_width}]
utl::info FLW 902 "sram pin channels [format %.2f $channel] um"

foreach name $rams x [list $x0 $x1 $x2 $x3] orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}
