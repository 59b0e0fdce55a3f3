# Tip spacing on M2 and M3 for the detailed router, sourced before each
# detailed route of a lane and of the top (PRE_DETAIL_ROUTE_TCL).
#
# The ASAP7 design rule manual (M1-M3 Design Rules, rules M1.S.2 to M1.S.5,
# which hold for M2 and M3 as well) asks 25 nm from an edge of 36 nm or less
# to a longer edge (tip to side), 27 nm between two edges of 24 to 36 nm and
# 31 nm between two edges of which one is under 24 nm (tip to tip). The
# platform's technology LEF makes an edge a line end for the router only
# under 25 nm, and then asks 18 nm in front of it, so the router left M3
# wires 21 nm from the 34 nm edges of the supply grid's via pads. This adds
# one end-of-line rule to each layer: an edge under 37 nm is a line end, with
# 25 nm in front of it to any metal and 31 nm to another line end, within
# 1 nm to either side, so that metal on the next track is not drawn in. The
# technology LEF's own rules stay. The rule is kept in the database's
# technology, so that every later detailed route of it, in the ECOs too,
# keeps it; a database that has it already is left alone.

proc tip_spacing_rule {layer_name} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || $layer eq ""} {
    utl::error FLW 1200 "tip spacing: no layer $layer_name in the technology"
  }
  set width [expr {round(0.037 * $dbu)}]
  set space [expr {round(0.025 * $dbu)}]
  set end_to_end [expr {round(0.031 * $dbu)}]
  set within [expr {round(0.001 * $dbu)}]
  foreach rule [$layer getTechLayerSpacingEolRules] {
    if {[$rule getEolWidth] == $width && [$rule getEolSpace] == $space
        && [$rule isEndToEndValid] && [$rule getEndToEndSpace] == $end_to_end
        && [$rule isWithinValid] && [$rule getEolWithin] == $within
        && ![$rule isParallelEdgeValid]} {
      utl::info FLW 1201 "tip spacing: $layer_name has the rule already"
      return
    }
  }
  set rule [odb::dbTechLayerSpacingEolRule_create $layer]
  $rule setEolSpace $space
  $rule setEolWidth $width
  $rule setWithinValid 1
  $rule setEolWithin $within
  $rule setEndToEndValid 1
  $rule setEndToEndSpace $end_to_end
  utl::info FLW 1202 "tip spacing: $layer_name line ends under 0.037 um keep 0.025 um, 0.031 um to another line end"
}

tip_spacing_rule M2
tip_spacing_rule M3
