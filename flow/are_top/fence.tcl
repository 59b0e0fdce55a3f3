# transmit output and credit registers, fenced in the strip at 40 to 55% of
# the die width, so that the A0 pins on the east edge and the B0 pins on the
# west half of the north edge are both in reach
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set strip_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax] + round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
  }
}

set members {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $::env(TRANSMIT_FENCE) {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      break
    }
  }
}
if {[llength $members] == 0} {
  utl::error FLW 940 "no register matches TRANSMIT_FENCE"
}

set left [expr {round([$die xMin] + 0.40 * [$die dx])}]
set right [expr {round([$die xMin] + 0.55 * [$die dx])}]
# the fence spans the strip's height: the global placer counts fixed
# objects from outside a region into its area, and a band of 10.8 um made
# it diverge (GPL-0305)
set region [odb::dbRegion_create $block transmit_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $left $strip_bottom $right [$core yMax]
set group [odb::dbGroup_create $region transmit_fence]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 941 "[llength $members] registers fenced at [format %.1f [expr {$left / double($dbu)}]] to [format %.1f [expr {$right / double($dbu)}]] um"
