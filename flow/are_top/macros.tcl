set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {block master_name pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# lanes: R0 in a row along the south edge, lane 0 west, with equal channels
# between them that the row halo leaves plain; a band of rows under them
# takes the buffers and registers of the south pins, whose nets cross the
# lanes on M7
set lanes [instances_of $block are_lane *]
if {[llength $lanes] != 4} {
  utl::error FLW 930 "expected 4 are_lane, found [llength $lanes]"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [microns $block [$lane_master getWidth]]
set lane_height [microns $block [$lane_master getHeight]]
set site 0.054
set channel [expr {floor(($core_right - $core_left - 4 * $lane_width) / 3 / $site) * $site}]
if {$channel > 2 * $::env(MACRO_ROWS_HALO_X) || $channel < 2.0} {
  utl::error FLW 931 "lane channels of [format %.2f $channel] um are not between 2 um and the row halos"
}
set lane_bottom [expr {$core_bottom + 2.7 + $::env(MACRO_ROWS_HALO_Y)}]
set x $core_left
foreach name $lanes {
  place_macro -macro_name $name -location [list $x $lane_bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $channel}]
}
set strip_bottom [expr {$lane_bottom + $lane_height}]
utl::info FLW 932 "lane channels [format %.2f $channel] um, north strip [format %.2f [expr {$core_top - $strip_bottom}]] um"

# register files against the north edge, as two mirrored pairs a buffer
# whose pin edges face a shared channel: the receive buffer at the east end
# beside the link pins, the staging buffer at the west end beside gin
set rf_channel 9.18
set end_margin 10.8
set rf_master [[$block findInst [lindex [instances_of $block fakeregfile_128x64 *] 0]] getMaster]
set rf_width [microns $block [$rf_master getWidth]]
set rf_height [microns $block [$rf_master getHeight]]
set group_width [expr {4 * $rf_width + 2 * $rf_channel}]
# a little under the edge: place_macro rounds up onto the M4 tracks
set rf_bottom [expr {$core_top - $rf_height - 0.1}]

foreach {pattern left} [list *rx_rf* [expr {$core_right - $end_margin - $group_width}] \
                             *stage_rf* [expr {$core_left + $end_margin}]] {
  set rfs [instances_of $block fakeregfile_128x64 $pattern]
  if {[llength $rfs] != 4} {
    utl::error FLW 933 "expected 4 register files matching $pattern, found [llength $rfs]"
  }
  set x0 $left
  set x1 [expr {$x0 + $rf_width + $rf_channel}]
  set x2 [expr {$x1 + $rf_width}]
  set x3 [expr {$x2 + $rf_width + $rf_channel}]
  foreach name $rfs x [list $x0 $x1 $x2 $x3] orient {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $rf_bottom] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
  }
}
