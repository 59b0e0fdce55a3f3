# sourced by the routing sessions of the grade's ECO and of the clip
# revisions' ECO, after their ECO steps: a violation between one routed net
# and a supply's shape that comes back at the same box as in the round
# before also sends the held nets within 0.5 um of it into the next round,
# as a repeated short between signal nets or a net's repeated violation
# with itself does (eco_held_beside_repeats). In the grade's hold ECO of the
# AHB reset change's layout, the held net u_scalar/_0016_ went into round 2
# after a short with a rerouted net, and from round 2 to round 12 the
# router left it within the M3 spacing of a VDD via landing at (239.18,
# 174.17) um, beside the pins that it serves there, or ran it into the
# obstruction over that landing: the obstruction was added and dropped in
# turn, and every wire around the net was held. Returns markers in the form
# of eco_report_own_sources: {sources layer left bottom right top}
rename eco_report_own_sources eco_report_own_sources_alone
proc eco_report_own_sources {report} {
  return [concat [eco_report_own_sources_alone $report] [eco_report_supply $report]]
}

# the shorts and spacing violations of one signal net with a supply's shape
# in a router's report, each as its sources, layer and box as written
proc eco_report_supply {report} {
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
    if {$type ni {Short "Metal Spacing"} || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> left bottom right top layer]} {
      continue
    }
    set items [lsort -unique [regexp -all -inline {\S+} $sources]]
    if {[llength $items] != 2} {
      continue
    }
    set supplies [lsearch -all -inline -regexp $items {^net:(VDD|VSS)$}]
    set signals [lsearch -all -inline -regexp $items {^net:(?!(VDD|VSS)$)\S+$}]
    if {[llength $supplies] != 1 || [llength $signals] != 1} {
      continue
    }
    lappend found [list $items $layer $left $bottom $right $top]
  }
  return $found
}

# an obstruction that a routed net's cut runs into is dropped, as one that
# its wire runs into is (eco_obstruction_shorts): in the same ECO,
# u_run_control/net6709 put two V5 cuts too close together in rounds 4 and
# 5 and again in 6 and 7, and the obstruction over the second pair then
# held a V5 cut of the net from round 8 to round 21, reported as a Cut
# Short with the obstruction, which the steps did not read
rename eco_obstruction_shorts eco_obstruction_shorts_metal
proc eco_obstruction_shorts {report obstructions} {
  set found [eco_obstruction_shorts_metal $report $obstructions]
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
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
    if {$type ne "Cut Short" || ![string match *obstruction:* $sources] ||
        ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> left bottom right top layer]} {
      continue
    }
    lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $scale)}}] left bottom right top
    foreach item $obstructions {
      lassign $item item_layer item_left item_bottom item_right item_top
      if {$item_layer eq $layer && $item_left <= $right && $left <= $item_right &&
          $item_bottom <= $top && $bottom <= $item_top && $item ni $found} {
        lappend found $item
      }
    }
  }
  return $found
}

# the held nets taken beside a repeated violation lie within 0.5 um of it
# the first time that it comes back, and 0.5 um further for each earlier
# round of this ECO whose report has the same violation, up to 3 um. In the
# same ECO's third run, u_run_control/net6709's V5 cut spacing at (176.84,
# 175.07) um came back in rounds 6, 7, 9, 10, 12 and 13 with the same 14
# held nets routed beside it each time, and the obstruction over it was
# dropped in rounds 8, 11 and 14
proc eco_repeat_reach {marker stem round} {
  set count 0
  for {set earlier 1} {$earlier < $round - 1} {incr earlier} {
    set path ${stem}${earlier}.rpt
    if {![file readable $path]} {
      continue
    }
    if {$marker in [concat [eco_report_shorts $path] [eco_report_own_sources $path]]} {
      incr count
    }
  }
  return [expr {min(0.5 * (1 + $count), 3.0)}]
}

proc eco_held_beside_repeats {block failing report} {
  if {![llength $failing] || ![regexp {^(.*_)([0-9]+)\.rpt$} $report -> stem round]} {
    return {}
  }
  set before ${stem}[expr {$round - 1}].rpt
  if {![file readable $before]} {
    return {}
  }
  set earlier [concat [eco_report_shorts $before] [eco_report_own_sources $before]]
  set repeated {}
  foreach marker [concat [eco_report_shorts $report] [eco_report_own_sources $report]] {
    if {$marker in $earlier && $marker ni $repeated} {
      lappend repeated $marker
    }
  }
  if {![llength $repeated]} {
    return {}
  }
  set tech [ord::get_db_tech]
  set scale [$block getDbUnitsPerMicron]
  set windows {}
  foreach marker $repeated {
    lassign $marker sources layer left bottom right top
    set reach_um [eco_repeat_reach $marker $stem $round]
    set reach [expr {round($reach_um * $scale)}]
    # a cut layer has no routing level of its own: it takes the metal below
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
      set tech_layer [$tech_layer getLowerLayer]
    }
    lappend windows [list [$tech_layer getRoutingLevel] \
      [expr {round($left * $scale) - $reach}] [expr {round($bottom * $scale) - $reach}] \
      [expr {round($right * $scale) + $reach}] [expr {round($top * $scale) + $reach}]]
    utl::info FLW 1041 "violation at [lrange $marker 1 end] of [lindex $marker 0] again as in the round before;\
      held nets within $reach_um um of it go with it"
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
  utl::info FLW 1042 "[llength $added] held nets routed with them in the next round: [lrange $added 0 19]"
  return $added
}

# a round whose last report has a violation that came back in three or
# more earlier rounds of this ECO runs the router for 12 passes, not 3, so
# that its later passes, which rip up wider and weigh violations more, can
# move the violation away. In the same ECO's fourth run, with 91 held nets
# within 3 um routed beside it, u_run_control/net6709 still jogged between
# two adjacent M6 tracks under the M7 VDD strap at x = 176.84 um, with its
# two V5 cuts 64 nm apart, in every third round to round 24
proc eco_round_passes {report} {
  if {![regexp {^(.*_)([0-9]+)\.rpt$} $report -> stem round]} {
    return 3
  }
  set before ${stem}[expr {$round - 1}].rpt
  if {![file readable $before]} {
    return 3
  }
  foreach marker [concat [eco_report_shorts $before] [eco_report_own_sources $before]] {
    # eco_repeat_reach counts the rounds before $round - 1; from round + 1
    # it counts those up to the last report as well
    if {[eco_repeat_reach $marker $stem [expr {$round + 1}]] >= 2.0} {
      return 12
    }
  }
  return 3
}

rename eco_detailed_route eco_detailed_route_passes
proc eco_detailed_route {block names report entries {obstructions {}}} {
  set ::eco_route_passes [eco_round_passes $report]
  if {$::eco_route_passes != 3} {
    utl::info FLW 1120 "a violation came back in three earlier rounds: $::eco_route_passes passes of the router"
  }
  return [eco_detailed_route_passes $block $names $report $entries $obstructions]
}

rename detailed_route eco_detailed_route_command
proc detailed_route {args} {
  set at [lsearch -exact $args -droute_end_iter]
  if {$at >= 0 && [info exists ::eco_route_passes]} {
    lset args [expr {$at + 1}] $::eco_route_passes
  }
  return [eco_detailed_route_command {*}$args]
}

# the ECO's nets are routed in the ECO's database, on the whole block, from
# the first round: the nets to route unrouted, every other wire where it
# is, and the router's single steps (eco_whole_route), in place of rounds
# in scratch sessions. In a scratch session every held net is a special
# wire, and the router keeps plain spacing to it but not the 20 nm corner
# rule of M2 and M3; the router on the whole block keeps every rule between
# every pair of nets. In the grade's fifth hold ECO run on the AHB reset
# change's layout the checker found corner spacing markers beside u_scalar
# in nearly every check from round 10 to 30, each round's obstruction
# moving the marker's net against another held line end, and the scratch
# rounds before had taken 10 rounds to leave no violation in the router's
# reports (the clip ECO's 25). A check of the router's checker that finds
# markers after an earlier one had found some sends its nets to the whole
# block's route as well (eco_whole_route_due); with the whole block routed
# from round 1 no check of that kind runs
set ::eco_whole_route_round 1

proc eco_whole_route_due {round} {
  set earlier 0
  foreach path [glob -nocomplain $::env(REPORTS_DIR)/6_eco_check_*.rpt] {
    if {![regexp {_([0-9]+)\.rpt$} $path -> number] || $number >= $round} {
      continue
    }
    if {[file size $path] > 0} {
      incr earlier
    }
  }
  return [expr {$earlier >= 1}]
}

# the top's detailed route takes its lock (build/top_route.lock, as make
# does around the flow's route) for as long as the route runs: the router on
# the whole top peaks at about 21 GB
proc eco_route_lock {} {
  # RESULTS_DIR is the build folder's results/asap7/are_top/VARIANT
  set lock [file normalize [file join $::env(RESULTS_DIR) .. .. .. .. .. top_route.lock]]
  set pipe [open [list | flock -x $lock sh -c {echo locked; exec cat}] r+]
  if {[gets $pipe line] < 0 || $line ne "locked"} {
    utl::error FLW 1121 "route lock $lock not taken"
  }
  utl::info FLW 1122 "route lock $lock taken"
  return $pipe
}

# the router's own schedule is slow on a routed block: in the whole top's
# route of the grade's hold ECO on the strap fix and tip rule's layout its
# first pass left 1,205 violations (46 min on 8 threads) and its second
# 1,130 (1 h 32 min beside another route), and in the clip ECO's its third
# pass stopped at 90% with DRT-1231, a pin of an untouched net without
# access point (run record Clipped-group count). eco_whole_route runs the
# router in single steps instead (-single_step_dr, drt::step_dr): a first
# pass in rip-up mode 3, then passes in rip-up mode 0, up to
# eco_step_passes. On the grade's routed lane of the same layout with 20
# nets unrouted (flow/probes/step_route.tcl, four threads beside two other
# routes), a first pass in mode 0 did nothing (0 s, the nets left
# unrouted); a first pass in mode 3 routed them and left 175 violations
# (43 min; 22 min with less beside it), and a second in mode 0 left none
# (30 min). Every net was routed, and 115 of the 30,561 nets came out with
# other wiring: the 20, 30 clock nets whose pin accesses were drawn again,
# and 65 other signal nets (run record 900 MHz top)
set ::eco_step_passes 40

# one pass of the router's search and repair: the window size, offset and
# maze iterations of the router's own later passes, and costs that double
# every four passes
proc eco_step_pass {pass mode} {
  set offsets {0 -2 -4 -1 -3 -5}
  set offset [lindex $offsets [expr {($pass - 1) % [llength $offsets]}]]
  set scale [expr {1 << min(($pass - 1) / 4, 4)}]
  # size, offset, maze iterations, violation cost, marker cost, fixed shape
  # cost, marker decay, rip-up mode, follow the guides
  drt::step_dr 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 8 0.95 $mode 0
  return [drt::detailed_route_num_drvs]
}

# the net of the pin that a DRT-1231 error names, or "" if none is found
proc eco_access_net {block message} {
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trim $word {.,;:()'"}]
    if {[string first / $word] < 0} {
      continue
    }
    foreach name [list $word [string map {\\ {}} $word]] {
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
        return [[$iterm getNet] getName]
      }
    }
  }
  return ""
}

proc eco_whole_route {block names} {
  eco_destroy_wires $block $names
  utl::info FLW 1123 "the whole block routed in single steps, with [llength $names] nets unrouted"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set report $::env(REPORTS_DIR)/6_eco_whole_drc.rpt
  set arguments [list -output_drc $report -verbose 1 -single_step_dr]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  file delete -force $report
  set lock [eco_route_lock]
  set start [clock seconds]
  # a pin without access point stops the router (DRT-1231): its net's wires
  # are destroyed as well, and the next session routes the whole block again
  set failed [catch {
    detailed_route {*}$arguments
    utl::info FLW 1132 "router set up in [expr {[clock seconds] - $start}] s"
    set violations -1
    for {set pass 1} {$pass <= $::eco_step_passes} {incr pass} {
      set mode [expr {$pass == 1 ? 3 : 0}]
      set pass_start [clock seconds]
      set violations [eco_step_pass $pass $mode]
      utl::info FLW 1133 "pass $pass (rip-up mode $mode): $violations violations, [expr {[clock seconds] - $pass_start}] s"
      if {$violations == 0} {
        break
      }
    }
    drt::step_end
  } message]
  close $lock
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set net [eco_access_net $block $message]
    if {$net eq "" || $net in $names} {
      utl::error FLW 1134 "the whole block's route stopped with DRT-1231 on no net that can be routed again: $message"
    }
    utl::warn FLW 1135 "the whole block's route stopped with DRT-1231 on $net: its wires go with the ECO's nets into the next session"
    global round fresh
    eco_write_state [concat $names [list $net]] $round $fresh
    exit 0
  }
  if {![file readable $report]} {
    utl::error FLW 1124 "no report of the whole block's route ($report)"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set reported [regexp -all -line {^\s*violation type:} $text]
  if {$violations != 0 || $reported > 0} {
    utl::error FLW 1125 "the whole block's route ended with $violations violations after $::eco_step_passes passes, $reported in its report ($report)"
  }
  if {![design_is_routed]} {
    utl::error FLW 1126 "nets left unrouted after the whole block's route"
  }
  utl::info FLW 1127 "the whole block routed with no violation in [expr {[clock seconds] - $start}] s"
  set ::eco_whole_routed 1
}

# after the whole block's route the held nets' wiring is the router's, so
# the check of held wiring gives way to one of the supply nets' wiring
proc eco_check_supplies {def before} {
  lassign [eco_def_read $def] head
  lassign [eco_def_read $before] old_head
  if {[eco_def_supplies $head] ne [eco_def_supplies $old_head]} {
    utl::error FLW 1128 "the supply nets' wiring in $def differs from $before"
  }
  utl::info FLW 1129 "the supply nets' wiring as in $before; held nets routed again by the whole block's route"
}

rename eco_check_held eco_check_held_rounds
proc eco_check_held {def before eco rerouted} {
  if {[info exists ::eco_whole_routed]} {
    return [eco_check_supplies $def $before]
  }
  return [eco_check_held_rounds $def $before $eco $rerouted]
}
