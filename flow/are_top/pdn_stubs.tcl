# Stubs of the top's supply grid (POST_PDN_TCL, after pdngen).
#
# pdngen cuts a core strap of M6 that runs just above the lanes' macro grid
# over each lane, and keeps the pieces between the cuts. Where a cut ends
# next to the core's east edge, under the last M7 strap, it left a piece of
# VSS 32 nm long with one V6 array on it (x 413.608 to 413.640 um, y 141.849
# to 142.137 um). The flow's KLayout deck asks 44 nm along the preferred
# direction of M4 to M7 (M4.W.5, M5.W.5, M6.W.5, M7.W.5). Such a piece joins
# nothing that the strap above it does not join already, so each strap
# piece of M4 to M7 shorter than 44 nm along its layer's direction goes,
# with the vias of its net that land on it.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set shortest [expr {round(0.044 * $dbu)}]
set layers {M4 M5 M6 M7}

proc stub_length {box direction} {
  return [expr {$direction eq "HORIZONTAL" ? [$box getDX] : [$box getDY]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed_stubs 0
set removed_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    set stubs {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[lsearch -exact $layers [$layer getName]] < 0} {
        continue
      }
      if {[stub_length $box [$layer getDirection]] < $shortest} {
        lappend stubs $box
      }
    }
    foreach stub $stubs {
      set name [[$stub getTechLayer] getName]
      utl::info FLW 1210 "supply grid: [$net getName] strap piece on $name of [format %.3f [expr {[stub_length $stub [[$stub getTechLayer] getDirection]] / double($dbu)}]] um at ([format %.3f [expr {[$stub xMin] / double($dbu)}]], [format %.3f [expr {[$stub yMin] / double($dbu)}]]) removed"
      foreach other [$net getSWires] {
        foreach box [$other getWires] {
          if {[$box isVia] && [lsearch -exact [via_layers $box] $name] >= 0 && [overlaps $box $stub]} {
            odb::dbSBox_destroy $box
            incr removed_vias
          }
        }
      }
      odb::dbSBox_destroy $stub
      incr removed_stubs
    }
  }
}
utl::info FLW 1211 "supply grid: $removed_stubs strap pieces under 0.044 um along their layer and $removed_vias vias on them removed"

# none may be left
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [lsearch -exact $layers [[$box getTechLayer] getName]] >= 0
          && [stub_length $box [[$box getTechLayer] getDirection]] < $shortest} {
        utl::error FLW 1212 "supply grid: a strap piece of [$net getName] under 0.044 um is left"
      }
    }
  }
}
