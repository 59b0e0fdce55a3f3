source [file join [file dirname [file normalize [info script]]] ../are_top/eco_steps.tcl]

# 30 routing rounds, against 10: in the grade's run at commit 2bf8418 the
# router's checker found 23, 10, 5, 5 and 3 markers in its five checks,
# fewer each time and at the end all corner spacing on M2 around
# u_scalar/net6683 in the scalar unit (x = 295 to 303 um), and the ECO
# stopped after round 10, its bound (run record 900 MHz top). With 20
# rounds the ECO of the run at 4f6f5ce ended clean after round 19, so the
# bound is 30; make allows the grade 60 sessions (mk/eco.mk)
set ::eco_last_round 30

# a short between the nets routed in a round that comes back at the same
# box in the next round takes the held nets beside it into the round after:
# in the grade's release run at commit 4c92e12 the router put the input and
# the output of a new hold buffer (hold15226, u_scalar/_0039_ and
# net15218) into one M2 short at the buffer's pins in each of rounds 3 to
# 10, with every wire around them held, and the ECO stopped (run record 900
# MHz top). The held nets with a wire or via within 0.5 um of the short, on
# its layer or the ones next to it, lose their wires and are routed with
# them, as a held net in a marker already is
rename eco_detailed_route eco_detailed_route_held
proc eco_detailed_route {block names report entries {obstructions {}}} {
  set failing [eco_detailed_route_held $block $names $report $entries $obstructions]
  if {![llength $failing] || ![regexp {^(.*_)([0-9]+)\.rpt$} $report -> stem round]} {
    return $failing
  }
  set before ${stem}[expr {$round - 1}].rpt
  if {![file readable $before]} {
    return $failing
  }
  set earlier [eco_report_shorts $before]
  set repeated {}
  foreach marker [eco_report_shorts $report] {
    if {$marker in $earlier} {
      lappend repeated $marker
    }
  }
  if {![llength $repeated]} {
    return $failing
  }
  set tech [ord::get_db_tech]
  set scale [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $scale)}]
  set windows {}
  foreach marker $repeated {
    lassign $marker sources layer left bottom right top
    lappend windows [list [[$tech findLayer $layer] getRoutingLevel] \
      [expr {round($left * $scale) - $reach}] [expr {round($bottom * $scale) - $reach}] \
      [expr {round($right * $scale) + $reach}] [expr {round($top * $scale) + $reach}]]
  }
  set added {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $failing} {
      continue
    }
    set near 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set levels {}
          foreach via_box [[expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}] getBoxes] {
            if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getRoutingLevel] > 0} {
              lappend levels [[$via_box getTechLayer] getRoutingLevel]
            }
          }
        } else {
          set levels [[$shape getTechLayer] getRoutingLevel]
        }
        foreach window $windows {
          lassign $window level left bottom right top
          if {[$shape xMin] > $right || [$shape xMax] < $left || [$shape yMin] > $top || [$shape yMax] < $bottom} {
            continue
          }
          foreach shape_level $levels {
            if {abs($shape_level - $level) <= 1} {
              set near 1
            }
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend added [$net getName]
    }
  }
  foreach marker $repeated {
    utl::info FLW 1041 "short at [lrange $marker 1 end] between [lindex $marker 0] again as in the round before"
  }
  utl::info FLW 1042 "[llength $added] held nets within 0.5 um of it routed with them in the next round: [lrange $added 0 19]"
  return [concat $failing $added]
}

# the shorts between signal nets in a router's report, each as its sources,
# layer and box as written
proc eco_report_shorts {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set type ""
  set sources ""
  foreach line $lines {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      set sources ""
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {$type ne "Short" || [string match *obstruction* $sources] ||
        ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> left bottom right top layer]} {
      continue
    }
    set names [lsort [regexp -all -inline {net:\S+} $sources]]
    if {[llength $names] < 2 || [lsearch -regexp $names {^net:(VDD|VSS)$}] >= 0} {
      continue
    }
    lappend found [list $names $layer $left $bottom $right $top]
  }
  return $found
}
