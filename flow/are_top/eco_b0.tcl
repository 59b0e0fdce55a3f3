source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# routed A0 top, timed on its extracted wires at the B0 budgets
eco_read_design $::env(ECO_ODB)
eco_read_parasitics 6_eco_before
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
eco_report_timing before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [eco_snapshot $block]
set fillers [eco_remove_fillers $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the cells between a link port and its register that serve that port
# alone, from the pin inwards, and the place of the register
proc chain_cells {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set cells {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    while {1} {
      set inst [[$net getFirstOutput] getInst]
      if {[[$inst getMaster] isSequential]} {
        break
      }
      lappend cells $inst
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      # through a gate, the input from a register, else the one net that
      # serves this gate alone (not the reset gating)
      if {[llength $inputs] > 1} {
        set registered [lmap input $inputs {
          if {![[[[$input getFirstOutput] getInst] getMaster] isSequential]} continue
          set input
        }]
        set private [lmap input $inputs {
          if {[llength [$input getITerms]] != 2} continue
          set input
        }]
        if {[llength $registered] == 1} {
          set inputs $registered
        } elseif {[llength $private] == 1} {
          set inputs $private
        }
      }
      set net [lindex $inputs 0]
      if {[llength $inputs] != 1 || [llength [$net getITerms]] != 2} {
        set inst [[$net getFirstOutput] getInst]
        break
      }
    }
  } else {
    while {1} {
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
      }]
      if {[llength $loads] != 1} {
        set inst [lindex $loads 0]
        break
      }
      set inst [lindex $loads 0]
      if {[[$inst getMaster] isSequential]} {
        break
      }
      lappend cells $inst
      set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
      }]
      if {[llength $outputs] != 1} {
        break
      }
      set net [lindex $outputs 0]
    }
  }
  return [list $cells [$inst getLocation]]
}

proc link_ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# the chains of every link port, traced once before any cell changes
set chains {}
foreach name [link_ports $block {lrx_* ltx_*}] {
  dict set chains $name [chain_cells $block $name]
}

# link transmit pins on M7 at four tracks, in the order of their registers,
# ending 8 um west of the centre, where the clock pins stand
set moved_ports [link_ports $block {ltx_valid ltx_data* ltx_credit}]
set order [lsort -integer -index 1 [lmap name $moved_ports {
  list $name [lindex [dict get $chains $name] 1 0]
}]]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set pitch [expr {4 * [$layer getPitch]}]
set track_origin 16
set end [expr {[$die xMax] / 2 - 8 * $dbu}]
set start [expr {$end - ([llength $order] - 1) * $pitch}]
set start [expr {$start - ($start - $track_origin) % [$layer getPitch]}]
set top_row 0
foreach row [$block getRows] {
  set top_row [expr {max($top_row, [lindex [$row getOrigin] 1])}]
}
set index 0
foreach entry $order {
  set name [lindex $entry 0]
  set x [expr {$start + $index * $pitch}]
  place_pin -pin_name $name -layer M7 -location [list [expr {$x / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}]] -pin_size {0.032 0.069} -force_to_die_boundary
  incr index

  # the port's own cells go evenly along the line from its register to
  # the pin, the one at the pin into the top row
  lassign [dict get $chains $name] cells anchor
  lassign $anchor anchor_x anchor_y
  set count [llength $cells]
  set position 0
  foreach inst $cells {
    dict set origins [$inst getName] [$inst getLocation]
    set width [[$inst getMaster] getWidth]
    if {$position == 0} {
      set cell_x [expr {$x - $width / 2}]
      set cell_y $top_row
    } else {
      set fraction [expr {double($count - $position) / $count}]
      set cell_x [expr {round($anchor_x + ($x - $anchor_x) * $fraction)}]
      set cell_y [expr {round($anchor_y + ($top_row - $anchor_y) * $fraction)}]
    }
    $inst setLocation $cell_x $cell_y
    incr position
  }
}
utl::info FLW 985 "[llength $order] link transmit pins placed on M7 from\
  [expr {$start / double($dbu)}] to [expr {($start + ($index - 1) * $pitch) / double($dbu)}] um"

# a moved gate keeps its side input (the reset gating of ltx_valid and of
# the ltx_credit register) on the old net through a buffer at the gate's
# old place. Moving that pin would route a core reset net again, and its
# new wire cost sc_out_valid 26 ps of setup in the first trial. The buffer
# is a BUFx6f because it drives about 160 um of wire to the moved gate
set side_buffers {}
foreach name $moved_ports {
  set cells [lindex [dict get $chains $name] 0]
  set chain_nets [list [[$block findBTerm $name] getNet]]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend chain_nets [$iterm getNet]
      }
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || $net in $chain_nets} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      lassign [dict get $origins [$inst getName]] x y
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L \
        -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_b0_side -net_name eco_b0_side_net
      set side_net [$iterm getNet]
      set buffer [[[$side_net getFirstOutput] getInst] getName]
      lappend side_buffers $buffer [$side_net getName]
      utl::info FLW 993 "[$inst getName]/[[$iterm getMTerm] getName] kept on [$net getName] through $buffer"
    }
  }
}

# the held wires that cover one of the given pin shapes, from the wire
# shapes binned by layer and micron
proc held_wires_over {rects shapes} {
  set over {}
  foreach rect $rects {
    lassign $rect left bottom right top
    foreach layer {M1 M2 M3} {
      for {set x [expr {$left / 1000}]} {$x <= $right / 1000} {incr x} {
        for {set y [expr {$bottom / 1000}]} {$y <= $top / 1000} {incr y} {
          if {![dict exists $shapes $layer,$x,$y]} {
            continue
          }
          foreach entry [dict get $shapes $layer,$x,$y] {
            lassign $entry x0 y0 x1 y1 net
            if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
              lappend over "$net on $layer"
            }
          }
        }
      }
    }
  }
  return [lsort -unique $over]
}

# legalize, then take every new or moved cell with a signal pin under a held
# wire on M1 to M3 to the nearest free sites where no pin is, and legalize
# again. Pin access ignores the wires of other nets, and a held net keeps
# its guides when a routing round releases it, so such a pin can keep its
# access point under the wire: on the sixth run the port buffer of
# ltx_data[133], under the M2 run of the scan net to scan_out[0], shorted
# in six rounds
proc legalize_clear_of_held_wires {block before} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  for {set pass 1} {1} {incr pass} {
    eco_legalize $block $before
    set changes [eco_changes $block $before]
    set cells [lmap name [concat [dict get $changes added] [dict get $changes resized] \
      [dict get $changes moved]] {$block findInst $name}]
    set margin 10000
    set left [[$block getDieArea] xMax]
    set bottom [[$block getDieArea] yMax]
    set right 0
    set top 0
    foreach inst $cells {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin] - $margin)}]
      set bottom [expr {min($bottom, [$box yMin] - $margin)}]
      set right [expr {max($right, [$box xMax] + $margin)}]
      set top [expr {max($top, [$box yMax] + $margin)}]
    }

    # held wire shapes around the changed cells
    set touched [dict create]
    foreach name [eco_touched_nets $block $before] {
      dict set touched $name 1
    }
    set shapes [dict create]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
      }
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape xMax] < $left || [$shape xMin] > $right
              || [$shape yMax] < $bottom || [$shape yMin] > $top} {
            continue
          }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$shape getTechLayer] getName]]
          }
          set entry [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
          foreach layer $layers {
            for {set x [expr {[$shape xMin] / 1000}]} {$x <= [$shape xMax] / 1000} {incr x} {
              for {set y [expr {[$shape yMin] / 1000}]} {$y <= [$shape yMax] / 1000} {incr y} {
                dict lappend shapes $layer,$x,$y $entry
              }
            }
          }
        }
      }
    }

    # changed cells with a signal pin under a held wire
    set covered {}
    foreach inst $cells {
      set rects {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK RESET SCAN}} {
          foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      set over [held_wires_over $rects $shapes]
      if {[llength $over]} {
        lappend covered $inst
        if {[llength $covered] <= 10} {
          puts "  [$inst getName] under [join $over {, }]"
        }
      }
    }
    utl::info FLW 994 "pass $pass: [llength $covered] of [llength $cells] changed cells with a pin under a held wire"
    if {![llength $covered]} {
      return
    }
    if {$pass == 6} {
      utl::error FLW 995 "[llength $covered] changed cells left with a pin under a held wire"
    }

    # rows around the changed cells, with the spans that cells and placement
    # blockages take, the covered cells left out
    set moving [dict create]
    foreach inst $covered {
      dict set moving [$inst getName] 1
    }
    set rows [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] > $bottom && [$box yMin] < $top && [$box xMax] > $left && [$box xMin] < $right} {
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
        set row_height [$box dy]
        set row_origin [expr {[$box yMin] % $row_height}]
      }
    }
    set taken [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
      if {![dict exists $moving [$inst getName]]} {
        lappend boxes [$inst getBBox]
      }
    }
    foreach blockage [$block getBlockages] {
      lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
      if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
      }
      set y [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]
      for {} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y]} {
          dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
      }
    }

    # each covered cell to the nearest free sites where none of its signal
    # pins is under a held wire, looked for within 8 rows and 40 sites, then
    # within 30 rows and 200 sites
    set moved 0
    foreach inst $covered {
      set master [$inst getMaster]
      set width [$master getWidth]
      set height [$master getHeight]
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lassign [$inst getLocation] cell_x cell_y
      foreach {row_reach site_reach} {8 40 30 200} {
        set candidates {}
        dict for {y row} $rows {
          lassign $row row_left row_right site orient
          if {abs($y - $cell_y) > $row_reach * $height} {
            continue
          }
          set base [expr {$row_left + ($cell_x - $row_left) / $site * $site}]
          for {set step -$site_reach} {$step <= $site_reach} {incr step} {
            set x [expr {$base + $step * $site}]
            if {$x >= $row_left && $x + $width <= $row_right} {
              lappend candidates [list [expr {abs($x - $cell_x) + abs($y - $cell_y)}] $x $y $orient]
            }
          }
        }
        set found 0
        foreach candidate [lsort -integer -index 0 $candidates] {
          lassign $candidate distance x y orient
          set free 1
          if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
              if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
                break
              }
            }
          }
          if {!$free} {
            continue
          }
          set rects [lmap pin $pins {
            lassign $pin pin_left pin_bottom pin_right pin_top
            if {$orient eq "MX"} {
              list [expr {$x + $pin_left}] [expr {$y + $height - $pin_top}] \
                [expr {$x + $pin_right}] [expr {$y + $height - $pin_bottom}]
            } else {
              list [expr {$x + $pin_left}] [expr {$y + $pin_bottom}] \
                [expr {$x + $pin_right}] [expr {$y + $pin_top}]
            }
          }]
          if {[llength [held_wires_over $rects $shapes]]} {
            continue
          }
          $inst setOrient $orient
          $inst setLocation $x $y
          dict lappend taken $y [list $x [expr {$x + $width}]]
          incr moved
          set found 1
          break
        }
        if {$found} {
          break
        }
      }
    }
    utl::info FLW 996 "$moved cells moved clear of held wires"
  }
}

legalize_clear_of_held_wires $block $before

# the extracted wires of the untouched nets, and a placement estimate of
# the touched ones. read_spef drops every estimate made before it, which
# left the touched nets at their pin capacitance in the first trial, so
# they are estimated one by one after it
proc read_touched_parasitics {spef touched} {
  eco_read_spef $spef
  foreach name $touched {
    est::estimate_parasitic_net [get_nets $name]
  }
  sta::delays_invalid
}

# the nets of the moved cells lose their wires
set touched [eco_touched_nets $block $before]
eco_destroy_wires $block $touched
set spef $::env(RESULTS_DIR)/6_eco_moved.spef
eco_filter_spef $::env(RESULTS_DIR)/6_eco_before.spef $spef $touched
read_touched_parasitics $spef $touched
eco_report_timing moved

# repair of the link paths alone: the cells of each port's own chain and
# the nets between them are free, while every other cell and net is held,
# the registers and their output nets too, and so is the clock tree
set free_cells {}
set free_nets {}
set scan_nets {}
foreach {buffer side_net} $side_buffers {
  dict set free_cells $buffer 1
  dict set free_nets $side_net 1
}
foreach name [dict keys $chains] {
  lassign [dict get $chains $name] cells
  set chain_net [[[$block findBTerm $name] getNet] getName]
  dict set free_nets $chain_net 1
  foreach inst $cells {
    dict set free_cells [$inst getName] 1
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set ends [lmap other [$net getITerms] {[$other getInst] getName}]
      if {[llength $ends] == 2 && [dict exists $free_cells [lindex $ends 0]]
          && [dict exists $free_cells [lindex $ends 1]]} {
        dict set free_nets [$net getName] 1
      }
    }
  }
  if {[llength $cells]} {
    set last [lindex $cells end]
    foreach iterm [$last getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [[$block findBTerm $name] getIoType] eq "INPUT"} {
        dict set free_nets [$net getName] 1
      }
    }
  }

  # the transmit registers' output nets also feed the next register's scan
  # input, whose hold changes with the new wire. They are free for hold
  # buffers, and the registers themselves stay held
  if {[llength $cells] && $name in $moved_ports} {
    foreach iterm [[lindex $cells end] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        dict set free_nets [$net getName] 1
        lappend scan_nets [$net getName]
      }
    }
  }
}

# hold at the scan inputs that the moved transmit registers feed, on their
# output nets or behind the top's own buffers there (a hold buffer of A0
# between a transmit register and the next register's SI). The resizer,
# sent to buffer a free net ahead of a held cell, finds no load that it may
# move and stops with RSZ-3009, so each such input short of the ECO's hold
# margin first gets hold buffers of its own at its register, one at a time
# and at most four
proc scan_inputs_behind {net free_cells} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
          }
          continue
        }
        if {[dict exists $free_cells [$inst getName]]
            || ![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set scan_buffers 0
foreach net_name [lsort -unique $scan_nets] {
  foreach iterm [scan_inputs_behind [$block findNet $net_name] $free_cells] {
    set inst [$iterm getInst]
    set pin "[$inst getName]/SI"
    lassign [$inst getLocation] x y
    for {set count 0} {$count < 4} {incr count} {
      set slack [get_property [get_pins $pin] slack_min]
      if {$slack >= $::env(ECO_HOLD_MARGIN)} {
        break
      }
      set input [[$iterm getNet] getName]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_b0_scan_hold -net_name eco_b0_scan_hold_net
      set output [$iterm getNet]
      dict set free_cells [[[$output getFirstOutput] getInst] getName] 1
      dict set free_nets [$output getName] 1
      foreach name [list $input [$output getName]] {
        est::estimate_parasitic_net [get_nets $name]
      }
      sta::delays_invalid
      incr scan_buffers
      utl::info FLW 1040 "$pin: hold [format %.2f $slack] ps, hold buffer [[[$output getFirstOutput] getInst] getName]"
    }
  }
}
utl::info FLW 1041 "$scan_buffers hold buffers at the scan inputs that the moved transmit registers feed"
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::info FLW 981 "[dict size $free_cells] cells and [dict size $free_nets] nets of the link paths free for repair"
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_clear_of_held_wires $block $before

# timing after repair
set touched [eco_touched_nets $block $before]
set spef $::env(RESULTS_DIR)/6_eco_repaired.spef
eco_filter_spef $::env(RESULTS_DIR)/6_eco_before.spef $spef $touched
read_touched_parasitics $spef $touched
eco_report_timing repaired
foreach corner $::env(CORNERS) {
  puts "eco link paths: $corner"
  report_checks -path_delay max -to [get_ports {ltx_* lrx_credit}] -scenes $corner -format end -group_path_count 3
  report_checks -path_delay max -from [get_ports {lrx_* ltx_credit}] -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -to [get_ports {ltx_* lrx_credit}] -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -from [get_ports {lrx_* ltx_credit}] -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -to [get_pins -quiet u_transmit/*/SI] -scenes $corner -format end -group_path_count 3
}
report_checks -path_delay max -to [get_ports {ltx_* lrx_credit}] -scenes [lindex $::env(CORNERS) 0] -fields {cap slew}

set changes [eco_report_changes $block $before]
set changed [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]]
  + [llength [dict get $changes moved]]}]
utl::info FLW 982 "$changed top cells added, resized or moved"
if {$changed > $::env(ECO_MAX_CHANGED)} {
  utl::error FLW 983 "$changed cells changed, more than $::env(ECO_MAX_CHANGED)"
}

foreach name [eco_touched_nets $block $before] {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    utl::error FLW 984 "clock net $name changed"
  }
}
eco_global_route $block $before 6_eco_groute $fillers
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
