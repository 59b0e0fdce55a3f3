# repeater rows in the lane channels
#
# the nets between the south pins and the north strip cross the lanes, where
# no cell can stand, and 140 um of wire left them at up to 722 ps of slew
# (run record Top first signoff). Each channel named in REPEATER_CHANNELS
# gets a band of rows at the lanes' mid-height for one repeater a net. The
# rows keep clear of the lanes' grid halo, so that the core grid gives them
# rails, and carry a tap at each end as the other rows do. A placement
# blockage keeps the global placer out of them until global_placed.tcl puts
# the repeaters there.
#
# The band of rows under the lanes is blocked as well until then, so that it
# takes the pins' buffers and the drivers of the nets across the lanes but no
# register: a register there needs a clock branch down a channel, and the
# scalar unit's input registers, placed in the band, were clocked late enough
# to miss hold by 70 ps at global route (run record Top closure)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set lane_bottom [[[lindex $lanes 0] getBBox] yMin]
set lane_top [[[lindex $lanes 0] getBBox] yMax]
set middle [expr {($lane_bottom + $lane_top) / 2}]

set rows $::env(REPEATER_ROWS)
set first_row [expr {int(round(($middle - $rows * $row_height / 2.0 - [$core yMin]) / double($row_height)))}]
set clearance [expr {round(1.08 * $dbu)}]

foreach channel $::env(REPEATER_CHANNELS) {
  if {$channel < 1 || $channel >= [llength $lanes]} {
    utl::error FLW 942 "no channel $channel between the lanes"
  }
  set west [[lindex $lanes [expr {$channel - 1}]] getBBox]
  set east [[lindex $lanes $channel] getBBox]
  set sites_from_core [expr {int(ceil(([$west xMax] + $clearance - [$core xMin]) / double($site_width)))}]
  set x0 [expr {[$core xMin] + $sites_from_core * $site_width}]
  set sites [expr {int(floor(([$east xMin] - $clearance - $x0) / double($site_width)))}]
  set x1 [expr {$x0 + $sites * $site_width}]

  for {set index 0} {$index < $rows} {incr index} {
    set row_index [expr {$first_row + $index}]
    set y [expr {[$core yMin] + $row_index * $row_height}]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block "CHANNEL_${channel}_ROW_$row_index" $site $x0 $y $orient HORIZONTAL $sites $site_width

    foreach side {west east} x [list $x0 [expr {$x1 - $tap_width}]] \
        tap_orient [list $orient [expr {$row_index % 2 ? "R180" : "MY"}]] {
      set tap [odb::dbInst_create $block $tap_master "CHANNEL_TAP_${channel}_${row_index}_$side"]
      $tap setOrient $tap_orient
      $tap setLocation $x [expr {$y}]
      $tap setPlacementStatus LOCKED
    }
  }

  set y0 [expr {[$core yMin] + $first_row * $row_height}]
  set y1 [expr {$y0 + $rows * $row_height}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  utl::info FLW 943 "channel $channel: $rows repeater rows of [format %.2f [expr {($x1 - $x0) / double($dbu)}]] um at [format %.2f [expr {$y0 / double($dbu)}]] to [format %.2f [expr {$y1 / double($dbu)}]] um"
}

set lane_bottom_row [expr {int(floor(($lane_bottom - [$core yMin]) / double($row_height)))}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $lane_bottom_row * $row_height}]
utl::info FLW 944 "band under the lanes blocked through global placement: $lane_bottom_row rows"
