# the 1.0 top's tree (cts.tcl of are_top) for the grade, with four changes
# (run record 900 MHz top): the first two from the grade's development top,
# where the core_clk skew through the hierarchy came out at 102.9 ps at SS
# against 100, the third from the clock-pin slew of the routed tops after
# them, and the fourth from the hold misses at the lanes' inputs that the
# hold ECO found on the routed top (lane_hold.tcl beside this file)

# 1. a register far from its leaf. The tree builder hung
# u_scalar/u_divide/low_borrow_q (x = 266 um) on a leaf buffer at x = 388
# um, and its repair then put three buffers on that wire: the register came
# out at 417.0 ps, 21 ps after every other register of the top. Ahead of
# 1.0's steps, a register more than 60 um from its leaf buffer, counted
# through the repair's buffers, moves to the nearest leaf buffer of the
# same tree (the same clock net at the root, so a gated register stays
# behind its gate) where that one is at most 12 um away, and a repair
# buffer left without a load goes. The bound keeps the new leaf's net to a
# short stub more: in the run at commit 4f6f5ce, without it, a register of
# u_clipped_out moved 18 um onto clkbuf_leaf_0_core_clk_regs, whose net
# already ran 32 um west, and six clock pins on it came to up to 71.5 ps of clock
# slew at TT against 60 (59.1 ps without the move; run record 900 MHz top)
proc leaf_of {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(wire|max_length)[0-9]+$} [$driver getName]]} {
      return [list $driver $chain]
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc rehang_far_registers {block limit_um near_um} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lassign [leaf_of $clock] leaf chain
    if {$leaf eq "" || ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf getName] -> root]} {
      continue
    }
    set distance [manhattan $inst $leaf]
    if {$distance <= $limit_um * $dbu} {
      continue
    }
    set nearest $leaf
    set best $distance
    foreach other [dict get $leaves $root] {
      set value [manhattan $inst $other]
      if {$value < $best} {
        set nearest $other
        set best $value
      }
    }
    if {$best > $near_um * $dbu} {
      continue
    }
    $clock disconnect
    $clock connect [[$nearest findITerm Y] getNet]
    utl::info FLW 1050 "[$inst getName]: [$leaf getName] [format %.1f [expr {double($distance) / $dbu}]] um away through [llength $chain] repair buffers, now on [$nearest getName] [format %.1f [expr {double($best) / $dbu}]] um away"
    incr moved
    # the repair's buffers nearest the register first
    foreach buffer [lreverse $chain] {
      set output [[$buffer findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1} {
        break
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  utl::info FLW 1051 "$moved registers more than $limit_um um from their leaf buffer moved to a leaf within $near_um um, $removed repair buffers left without a load removed"
}
rehang_far_registers [ord::get_db_block] 60 12

# 3. a leaf net's span. At the grade's period the clock-pin slew limit is
# 60 ps at TT, and the leaves that 1.0's clustering builds (a diameter of
# 40 um, which the tree builder's leaves overrun) came out of routing at up
# to 67.7 ps: in the routed trial of the 12 um bound (run record 900 MHz
# top) the four leaves over 55 ps each spread their registers over 68 to
# 81 um (half-perimeter of the registers' box), and every leaf under 48 ps
# over less. A leaf's registers whose box is wider than 40 um are cut in
# two along the box's longer side, at the widest gap between neighbouring
# registers in the middle half, and again until each part fits. The part
# nearest the leaf buffer stays on it, and the buffer moves to that part's
# centre; every other part gets a buffer of the leaf's kind at its centre,
# fed from the leaf buffer's input, ahead of 1.0's steps, whose balancing
# takes up the new buffers' delay
proc span_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc span_parts {iterms limit} {
  lassign [span_box $iterms] x0 y0 x1 y1
  set count [llength $iterms]
  if {$count < 2 || ($x1 - $x0) + ($y1 - $y0) <= $limit} {
    return [list $iterms]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set keyed [lmap iterm $iterms {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]
  set keyed [lsort -integer -index 0 $keyed]
  set first [expr {max(1, $count / 4)}]
  set last [expr {min($count - 1, max($first, (3 * $count) / 4))}]
  set cut $first
  set widest -1
  for {set index $first} {$index <= $last} {incr index} {
    set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low [lmap item [lrange $keyed 0 [expr {$cut - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $keyed $cut end] {lindex $item 1}]
  return [concat [span_parts $low $limit] [span_parts $high $limit]]
}

proc span_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc bound_leaf_spans {block limit_um} {
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set split 0
  set added 0
  foreach net $nets {
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        # only the tree builder's dummy loads, which drive nothing, may
        # stand beside the registers of a leaf
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set leaf 0
          }
        }
      }
    }
    if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set parts [span_parts $sinks $limit]
    if {[llength $parts] < 2} {
      continue
    }
    lassign [span_box $sinks] x0 y0 x1 y1
    set own ""
    set best ""
    lassign [$driver getLocation] dx dy
    foreach part $parts {
      lassign [span_centre $part] cx cy
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set own $part
      }
    }
    set input [[$driver findITerm A] getNet]
    set sizes {}
    foreach part $parts {
      lappend sizes [llength $part]
      if {$part eq $own} {
        $driver setLocation {*}[span_centre $part]
        continue
      }
      set name "clock_span_$added"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[span_centre $part]
      $buffer setPlacementStatus PLACED
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $output
      }
      incr added
    }
    utl::info FLW 1054 "[$net getName]: [llength $sinks] registers over [format %.1f [expr {double(($x1 - $x0) + ($y1 - $y0)) / $dbu}]] um cut into parts of [join $sizes {, }]"
    incr split
  }
  utl::info FLW 1055 "$split clock leaves wider than $limit_um um cut: $added leaf buffers added"
}
bound_leaf_spans [ord::get_db_block] 40

# 2. the lanes against the top's registers. 1.0 brings the lanes' estimated
# register arrival to within 15 ps of the mean of the top's registers, both
# on placement parasitics. On the routed layouts the top's registers came
# out 28 ps earlier than that estimate in release 1.0 (389.3 to 360.9 ps)
# and 27 ps in the grade's development top (382.5 to 355.1 ps), the lanes'
# registers 10 and 7 ps earlier (378.3 to 368.0, 387.5 to 380.9 ps, the
# mean of the four lanes), so the lanes came out 18 and 21 ps later than the
# estimate said, relative to the top. The grade aims the lanes' estimate 20
# ps earlier than the top's mean, to within 8 ps, about half of a balancing
# buffer's delay
#
# 4. the tree's repair keeps FLOW_LANE_HOLD_MARGIN more hold at the lanes'
# inputs than elsewhere (lane_hold.tcl beside this file)
set ::lane_drift 20.0
set ::lane_tolerance 8.0
set handle [open [file join [file dirname [file normalize [info script]]] ../are_top/cts.tcl]]
set text [read $handle]
close $handle
foreach {old new} {
  {if {abs($lane - $top) <= 15.0 || $stages >= 12}}
  {if {abs($lane - ($top - $::lane_drift)) <= $::lane_tolerance || $stages >= 12}}
  {if {$lane < $top}}
  {if {$lane < $top - $::lane_drift}}
  {repair_timing_helper -max_buffer_percent 40}
  "source \[file join \[file dirname \[file normalize \[info script\]\]\] lane_hold.tcl\]
repair_timing_helper -max_buffer_percent 40
source \[file join \[file dirname \[file normalize \[info script\]\]\] lane_hold.tcl\]"
} {
  set count 0
  set at [string first $old $text]
  while {$at >= 0} {
    incr count
    set at [string first $old $text [expr {$at + 1}]]
  }
  if {$count != 1} {
    utl::error FLW 1052 "are_top cts.tcl: '$old' found $count times, not once"
  }
  set text [string map [list $old $new] $text]
}
utl::info FLW 1053 "lanes aimed [format %.0f $::lane_drift] ps before the top's registers, within [format %.0f $::lane_tolerance] ps"
eval $text
