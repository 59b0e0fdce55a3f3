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
foreach net $crossing {
  set name "lane_crossing_$count"
  set buffer [odb::dbInst_create $block $driver_master $name]
  set short_net [odb::dbNet_create $block ${name}_in]

  # the driver moves to the short net, and the buffer drives the long one
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    $driver disconnect
    $driver connect $short_net
    set box [[$driver getInst] getBBox]
  } else {
    set port [lindex [$net getBTerms] 0]
    $port connect $short_net
    set box [$port getBBox]
  }
  [$buffer findITerm A] connect $short_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr count
}
utl::info FLW 945 "$count nets cross the lanes, each driven by a BUFx16f beside its driver"
