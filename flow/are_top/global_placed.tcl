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
# lanes on M7, where no repeater can stand. Left to their own drivers they
# reached 880 ps of slew at SS (run record Top first signoff), so each gets a
# BUFx16f beside its driver, and timing repair leaves the net and the buffer
# alone
set lane_bottom ""
set lane_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    set box [$inst getBBox]
    set lane_bottom [expr {$lane_bottom eq "" ? [$box yMin] : min($lane_bottom, [$box yMin])}]
    set lane_top [expr {$lane_top eq "" ? [$box yMax] : max($lane_top, [$box yMax])}]
  }
}

# the router took those nets down the channels between the lanes on M2 to
# M5; routing obstructions on M1 to M4 in the channels leave them M5 there,
# at half M3's resistance, and M7 over the lanes. With M5 and M6 obstructed
# as well, global route overflowed where the nets met the band under the
# lanes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
set tech [ord::get_db_tech]
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[lindex $lanes [expr {$index - 1}]] getBBox]
  set east [[lindex $lanes $index] getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$west xMax] $lane_bottom [$east xMin] $lane_top
  }
}

set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $lane_bottom} {
      set below 1
    } elseif {$y > $lane_top} {
      set above 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] < $lane_bottom} {
      set below 1
    }
  }
  if {$below && $above} {
    lappend crossing $net
  }
}

set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set count 0
set held {}
foreach net $crossing {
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
    set box [[$driver getInst] getBBox]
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
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend held $buffer $long_net
  incr count
}
# the new buffers join the supplies before repair is barred from them, as
# global_connect leaves a dont-touch cell alone
global_connect
foreach {buffer long_net} $held {
  $buffer setDoNotTouch 1
  $long_net setDoNotTouch 1
}
utl::info FLW 945 "$count nets cross the lanes, each driven by a BUFx16f beside its driver"
