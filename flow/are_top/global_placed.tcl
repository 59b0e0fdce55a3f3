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
# lanes on M7, where no repeater can stand: timing repair leaves them alone,
# and sign-off judges their slew on the extracted wires
set lane_bottom ""
set lane_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    set box [$inst getBBox]
    set lane_bottom [expr {$lane_bottom eq "" ? [$box yMin] : min($lane_bottom, [$box yMin])}]
    set lane_top [expr {$lane_top eq "" ? [$box yMax] : max($lane_top, [$box yMax])}]
  }
}

set held 0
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
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 945 "$held nets cross the lanes unbuffered"
