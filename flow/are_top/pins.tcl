# link pins east and stream pins west, both within the north strip; scalar
# and AHB pins south, under the channels between the lanes; the clocks at
# the centre of the north edge, scan and resets on its east half, and its
# west half free for the B0 link transmit pins
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set strip_bottom [expr {$strip_bottom + 2.0}]
set middle [expr {$width / 2}]

proc ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [ports $block {lrx_* ltx_*}] -region right:$strip_bottom-$height
set_io_pin_constraint -pin_names [ports $block {gin_* gout_*}] -region left:$strip_bottom-$height

# scalar pins under the middle channel and AHB pins under the west one,
# where the repeater rows of the nets across the lanes stand
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    lappend lanes [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set lanes [lsort -integer $lanes]
proc channel_centre {lanes channel dbu} {
  return [expr {([lindex $lanes [expr {2 * $channel - 1}]] + [lindex $lanes [expr {2 * $channel}]]) / 2.0 / $dbu}]
}
set centre [channel_centre $lanes 2 $dbu]
set_io_pin_constraint -pin_names [ports $block {sc_*}] -region bottom:[expr {$centre - 25}]-[expr {$centre + 25}]
set centre [channel_centre $lanes 1 $dbu]
set_io_pin_constraint -pin_names [ports $block {ahb_*}] -region bottom:[expr {$centre - 20}]-[expr {$centre + 20}]
set_io_pin_constraint -pin_names {core_clk fab_clk} -region top:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names [ports $block {scan_* core_rst_n fab_rst_n}] \
  -region top:[expr {$middle + 8}]-[expr {$width - 8}]
