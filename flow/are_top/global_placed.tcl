# the fence holds the transmit registers through global placement only:
# legalization and its checks fail on regions in this release, and the
# registers stay where the placer put them
set block [ord::get_db_block]
set region [$block findRegion transmit_fence]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# nets between the band under the lanes and the strip above them cross the
# lanes, about 140 um. With a BUFx16f beside the driver alone they reached
# 722 ps of slew at SS (run record Top first signoff), so each also gets a
# BUFx12f in the repeater rows of a channel at mid-span (channel_rows.tcl).
# Timing repair leaves both buffers and their nets alone
set lane_bottom ""
set lane_top ""
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    lappend lanes $inst
    set box [$inst getBBox]
    set lane_bottom [expr {$lane_bottom eq "" ? [$box yMin] : min($lane_bottom, [$box yMin])}]
    set lane_top [expr {$lane_top eq "" ? [$box yMax] : max($lane_top, [$box yMax])}]
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]

# repeater slots, two a row, west to east and then upwards; the placement
# blockage that kept the placer out of the rows goes
set tech [ord::get_db_tech]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set slots [dict create]
set bands [dict create]
foreach row [$block getRows] {
  if {![regexp {^CHANNEL_([0-9]+)_ROW_} [$row getName] -> channel]} {
    continue
  }
  set box [$row getBBox]
  set west [expr {[$box xMin] + $tap_width}]
  set east [expr {[$box xMax] - $tap_width - [$repeater_master getWidth]}]
  dict lappend slots $channel [list [$box yMin] $west [$row getOrient]] [list [$box yMin] $east [$row getOrient]]
  if {[dict exists $bands $channel]} {
    lassign [dict get $bands $channel] x0 y0 x1 y1
    dict set bands $channel [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set bands $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $bands] == 0} {
  utl::error FLW 946 "no repeater rows in the lane channels"
}
dict for {channel band} $bands {
  dict set slots $channel [lsort -index 0 -integer [lsort -index 1 -integer [dict get $slots $channel]]]
}

# the placement blockages of channel_rows.tcl, over the repeater rows and the
# band under the lanes, end here; the repeater rows get theirs back once the
# repeaters stand in them
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# the global placer leaves some cells over the lanes or the blocked band,
# where legalization would take them into the band or the rows: they go to
# the strip's lowest row first, so that no register reaches the band and
# every net across the lanes is found (run record Top closure)
set strip_bottom ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $lane_top && ($strip_bottom eq "" || $y < $strip_bottom)} {
    set strip_bottom $y
  }
}
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $strip_bottom} {
    $inst setLocation [$box xMin] $strip_bottom
    incr lifted
  }
}
utl::info FLW 944 "$lifted cells under the strip moved to it"

# the router took those nets down the channels on M2 to M5; routing
# obstructions on M1 to M4 in the channels leave them M5 there, at half M3's
# resistance, and M7 over the lanes, with the repeater rows open. With M5
# and M6 obstructed as well, global route overflowed where the nets met the
# band under the lanes
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[lindex $lanes [expr {$index - 1}]] getBBox]
  set east [[lindex $lanes $index] getBBox]
  set spans [list [list $lane_bottom $lane_top]]
  if {[dict exists $bands $index]} {
    lassign [dict get $bands $index] x0 y0 x1 y1
    set spans [list [list $lane_bottom $y0] [list $y1 $lane_top]]
  }
  foreach span $spans {
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$west xMax] [lindex $span 0] [$east xMin] [lindex $span 1]
    }
  }
}

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set below 0
  set above 0
  set below_x {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $lane_bottom} {
      set below 1
      lappend below_x [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {$y > $lane_top} {
      set above 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] < $lane_bottom} {
      set below 1
      lappend below_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {$below && $above} {
    lappend crossing [list $net [expr {[tcl::mathop::+ {*}$below_x] / [llength $below_x]}]]
  }
}
set crossing [lsort -index 1 -integer $crossing]

# each net takes the nearest channel that has repeater rows
proc nearest_channel {lanes bands x} {
  set best ""
  set best_distance ""
  dict for {channel band} $bands {
    set centre [expr {([lindex $band 0] + [lindex $band 2]) / 2}]
    set distance [expr {abs($x - $centre)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $channel
      set best_distance $distance
    }
  }
  return $best
}

proc below_lanes {object lane_bottom} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2 < $lane_bottom}]
}

set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set count 0
set held {}
set used [dict create]
foreach entry $crossing {
  lassign $entry net below_x
  set name "lane_crossing_$count"
  set buffer [odb::dbInst_create $block $driver_master $name]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    # a cell drives: it moves to a short net into the buffer, and the
    # buffer drives the long net
    set short_net [odb::dbNet_create $block ${name}_in]
    $driver disconnect
    $driver connect $short_net
    [$buffer findITerm A] connect $short_net
    [$buffer findITerm Y] connect $net
    # held too: hold repair stopped on it (RSZ-3009), with no load that it
    # could buffer in front of the held buffer
    lappend held $short_net
    set box [[$driver getInst] getBBox]
    set driver_below [below_lanes $driver $lane_bottom]
    set long_net $net
  } else {
    # an input port drives: the port keeps its net, which must carry its
    # name in the netlist and the SPEF, and the loads move to a long net
    # from the buffer
    set long_net [odb::dbNet_create $block ${name}_out]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $long_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $long_net
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver_below 1
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  # the repeater splits the long net at mid-span: the part with a port
  # keeps the net and its name
  set channel [nearest_channel $lanes $bands $below_x]
  dict incr used $channel
  set slot [dict get $used $channel]
  if {$slot > [llength [dict get $slots $channel]]} {
    utl::error FLW 947 "channel $channel has [llength [dict get $slots $channel]] repeater slots, too few"
  }
  lassign [lindex [dict get $slots $channel] [expr {$slot - 1}]] y x orient
  set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater]
  set segment [odb::dbNet_create $block ${name}_segment]
  set far {}
  foreach iterm [$long_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[below_lanes $iterm $lane_bottom] != $driver_below} {
      lappend far $iterm
    }
  }
  foreach bterm [$long_net getBTerms] {
    if {[below_lanes $bterm $lane_bottom] == $driver_below} {
      utl::error FLW 949 "[$long_net getName] has its port on the side of its driver"
    }
  }
  if {[llength [$long_net getBTerms]] > 0} {
    foreach iterm [$long_net getITerms] {
      if {$iterm ni $far} {
        $iterm disconnect
        $iterm connect $segment
      }
    }
    [$repeater findITerm A] connect $segment
    [$repeater findITerm Y] connect $long_net
  } else {
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $segment
    }
    [$repeater findITerm A] connect $long_net
    [$repeater findITerm Y] connect $segment
  }
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  lappend held $buffer $repeater $long_net $segment
  incr count
}
# the new buffers join the supplies before repair is barred from them, as
# global_connect leaves a dont-touch cell alone
global_connect
foreach object $held {
  $object setDoNotTouch 1
}
dict for {channel slot} $used {
  utl::info FLW 948 "channel $channel: $slot repeaters"
}
# later cells (repair, the clock tree, hold buffers) stay out of the rows:
# blockages cover the sites that no tap or repeater takes. Over a whole row
# they fail the legalizer's check of the repeaters and taps in it (DPL-0004)
set taken [dict create]
foreach inst [$block getInsts] {
  if {[string match *_repeater [$inst getName]] || [string match CHANNEL_TAP_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps 0
foreach row [$block getRows] {
  if {![string match CHANNEL_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set x [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $taken [$box yMin]]] {
    if {[lindex $span 0] < [$box xMin] || [lindex $span 1] > [$box xMax]} {
      continue
    }
    if {[lindex $span 0] > $x} {
      odb::dbBlockage_create $block $x [$box yMin] [lindex $span 0] [$box yMax]
      incr gaps
    }
    set x [expr {max($x, [lindex $span 1])}]
  }
  if {$x < [$box xMax]} {
    odb::dbBlockage_create $block $x [$box yMin] [$box xMax] [$box yMax]
    incr gaps
  }
}
utl::info FLW 939 "$gaps free spans of the repeater rows blocked"
utl::info FLW 945 "$count nets cross the lanes, each driven by a BUFx16f beside its driver and repeated at mid-span"
