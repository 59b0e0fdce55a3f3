source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# routed A0 top, timed on its extracted wires against the built tree
eco_read_design $::env(ECO_ODB)
eco_read_parasitics 6_eco_before
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr {8 + $::env(ECO_LANE_HOLD_MARGIN)}] [get_pins u_lane*/core_clk]
eco_report_timing before

set block [ord::get_db_block]
set db [ord::get_db]
set before [eco_snapshot $block]
# the lanes, the register files and every clock-tree cell, which must stay
# as they are
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend kept [$inst getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend kept [$inst getName]
    }
  }
}
set fillers [eco_remove_fillers $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the cones of the changed registers, from the resynthesized netlist
source $::env(ECO_CONES)

# buffers and delay cells pass their input on; a net's root is the net
# ahead of them, so that two gates on buffered copies of one signal match
proc function_of {master} {
  if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function]} {
    return $master
  }
  return $function
}

proc is_buffer {inst} {
  set function [function_of [[$inst getMaster] getName]]
  return [expr {$function eq "BUF" || [string match HB* $function]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc root_of {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root $net
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} {
      set root [root_of $input]
    }
  }
  dict set roots $name $root
  return $root
}

# every combinational gate by its function and the roots of its inputs
set roots [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [is_buffer $inst]} {
    continue
  }
  set inputs {}
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } else {
      lappend inputs [[$iterm getMTerm] getName] [[root_of [$iterm getNet]] getName]
    }
  }
  if {$output ne "NULL" && [llength $inputs]} {
    dict set gates [list [function_of [$master getName]] {*}$inputs] $output
  }
}

# the database escapes the brackets of a name that is not a bus
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  return [$block findInst [db_name $name]]
}

# the net where a cone starts: a register's output, or the net behind a
# port's input buffer and the repeaters across the lanes, which keep their
# nets dont_touch
proc start_net {kind args} {
  global block
  if {$kind eq "port"} {
    set net [[$block findBTerm [lindex $args 0]] getNet]
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {[$net isDoNotTouch]} {
      utl::error FLW 1116 "port [lindex $args 0] reaches its loads on dont_touch net [$net getName]"
    }
    return $net
  }
  lassign $args name pin
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "cone start $name is not in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1102 "cone start $name/$pin has no net"
  }
  return $net
}

proc net_of {reference} {
  global mapped
  set kind [lindex $reference 0]
  if {$kind eq "start"} {
    return [start_net {*}[lrange $reference 1 end]]
  }
  set name [lindex $reference 1]
  if {![dict exists $mapped $name]} {
    utl::error FLW 1103 "cone net $name is used before its driver"
  }
  return [dict get $mapped $name]
}

proc scan_master {master} {
  global db
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    utl::error FLW 1104 "no scan twin for $master"
  }
  return [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
}

# new registers, each with a net of its own on QN
set mapped [dict create]
set unit_of [dict create]
set created {}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master
  if {[find_inst $name] ne "NULL"} {
    continue
  }
  set inst [odb::dbInst_create $block [scan_master $master] [db_name $name]]
  set net [odb::dbNet_create $block "clip_eco_qn_[llength $new_registers]"]
  [$inst findITerm QN] connect $net
  lappend created $inst
  lappend new_registers $inst
}

# the cones, driver first: a gate that the database already has on the
# same inputs is taken as it is, a buffer is a wire, the rest are copied
set reused 0
foreach cell $eco_cells {
  lassign $cell name master source pins
  set inputs {}
  set output {}
  foreach pin $pins {
    lassign $pin pin_name kind net_name
    if {$kind eq "output"} {
      if {$output ne ""} {
        utl::error FLW 1113 "cone cell $source has more than one output"
      }
      set output_pin $pin_name
      set output $net_name
    } else {
      lappend inputs $pin_name [net_of [lrange $pin 1 end]]
    }
  }
  set function [function_of $master]
  if {$function eq "BUF"} {
    dict set mapped $output [lindex $inputs 1]
    continue
  }
  set key [list $function]
  foreach {pin net} $inputs {
    lappend key $pin [[root_of $net] getName]
  }
  if {[dict exists $gates $key]} {
    dict set mapped $output [dict get $gates $key]
    incr reused
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block $output]
  [$inst findITerm $output_pin] connect $net
  dict set unit_of $name [lindex [split $source /] 0]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  dict set mapped $output $net
  dict set gates $key $net
  lappend created $inst
}
utl::info FLW 1105 "[llength $eco_cells] cone cells: [expr {[llength $created] - [llength $new_registers]}]\
  copied, $reused found in the database, the rest buffers taken as wires"

# each changed register onto its new cone; the old cone's nets are kept
# for the sweep
set old_nets {}
set rewired 0
foreach register $eco_registers {
  lassign $register name master data
  set inst [find_inst $name]
  set net [net_of $data]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL" && [[root_of $old] getName] eq [[root_of $net] getName]} {
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect $net
  incr rewired
}
utl::info FLW 1106 "[llength $new_registers] registers added, [expr {$rewired - [llength $new_registers]}]\
  existing registers moved onto new cones"

# sweep: gates, buffers and ties that drive nothing any more
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set removed_nets {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[has_load $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  lappend removed_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
utl::info FLW 1107 "[llength $removed] cells and [llength $removed_nets] nets swept"
set handle [open $::env(RESULTS_DIR)/6_eco_removed_nets.txt w]
puts $handle $removed_nets
close $handle

# the new flops: clock and scan enable from the nearest register of their
# unit on the same clock, which is ungated, and each group of eight joined
# into that register's chain behind it
proc scan_successor {net} {
  # the scan input or scan output port that the chain reaches from net,
  # through buffers and delay cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $net]
    }
    if {[is_buffer [$iterm getInst]]} {
      set found [scan_successor [[[$iterm getInst] findITerm Y] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list $bterm $net]
    }
  }
  return {}
}

set anchors {
  {u_scalar/clipped*} {u_scalar/nonfinite$_SDFFE_PP0P_}
  {u_run_control/status_word*} {u_run_control/status_word[16]$_DFFE_PP_}
  {u_ahb_regs/status_clipped_q*} {u_ahb_regs/status_nonfinite_q$_SDFFE_PP0P_}
}
foreach {pattern anchor_name} $anchors {
  set group [lmap inst $new_registers {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  set group [lmap pair [lsort -dictionary -index 0 [lmap inst $group {list [$inst getName] $inst}]] {
    lindex $pair 1
  }]
  set anchor [find_inst $anchor_name]
  if {![llength $group] || $anchor eq "NULL"} {
    utl::error FLW 1108 "no new flops for $pattern or no register $anchor_name"
  }
  set clock [[$anchor findITerm CLK] getNet]
  set enable [[$anchor findITerm SE] getNet]
  lassign [$anchor getLocation] x y
  foreach inst $group {
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $enable
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # anchor, new flops in bit order, then the anchor's old successor
  set found [scan_successor [[$anchor findITerm QN] getNet]]
  if {![llength $found]} {
    utl::error FLW 1109 "no scan successor of [$anchor getName]"
  }
  lassign $found successor chain_net
  $successor disconnect
  [[lindex $group 0] findITerm SI] connect $chain_net
  foreach previous [lrange $group 0 end-1] next [lrange $group 1 end] {
    [$next findITerm SI] connect [[$previous findITerm QN] getNet]
  }
  set last [[[lindex $group end] findITerm QN] getNet]
  $successor connect $last
  utl::info FLW 1110 "[llength $group] flops behind [$anchor getName] on [$clock getName],\
    ahead of [expr {[string match *ITerm* $successor] ? [[$successor getInst] getName] : [$successor getName]}]"
}

# the new gates inside their own unit, next to what they connect to there:
# at the mean place of the unit's cells on their nets, drivers first and
# then loads. In the first trials a mean over every neighbour put gates of
# the count between the scalar unit and run control, 70 um from both, where
# the router could not reach one pin in 30 rounds (run record Clipped-group
# count)
proc neighbours {inst} {
  global unit_of
  set unit [dict get $unit_of [$inst getName]]
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set name [$cell getName]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[dict exists $unit_of $name] ? [dict get $unit_of $name] eq $unit : [string match $unit/* $name]} {
        lappend places [$cell getLocation]
      }
    }
  }
  return $places
}

proc place_mean {inst} {
  set places [neighbours $inst]
  if {![llength $places]} {
    return 0
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  $inst setPlacementStatus PLACED
  return 1
}

foreach register $new_registers {
  dict set unit_of [$register getName] [lindex [split [$register getName] /] 0]
}
set gates_created [lmap inst $created {expr {$inst in $new_registers ? [continue] : $inst}}]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $gates_created {
    place_mean $inst
  }
  foreach inst [lreverse $gates_created] {
    place_mean $inst
  }
}
foreach inst $gates_created {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 1111 "[$inst getName] has no placed neighbour in [dict get $unit_of [$inst getName]]"
  }
}

# a free site either side of each copied gate: in the fourth trial the
# gates of run control's new compare, packed site to site beside the status
# word, left corner spacing and end-of-line markers there through 30
# routing rounds (run record Clipped-group count)
set_placement_padding -instances [get_cells clip_eco_cell_*] -left 1 -right 1
eco_legalize $block $before
eco_report_timing edited

# slew, setup and hold on the new logic and what it loads
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
unset_clock_uncertainty -hold [get_pins u_lane*/core_clk]
eco_legalize $block $before
set changes [eco_report_changes $block $before]

foreach kind {removed resized moved} {
  foreach name [dict get $changes $kind] {
    if {$name in $kept} {
      utl::error FLW 1114 "ECO $kind $name, a macro or clock-tree cell"
    }
  }
}
utl::info FLW 1115 "[llength $kept] macros and clock-tree cells kept"
eco_report_timing after

# held wires on M1, V1 and M2 over the new and moved cells short with their
# shapes, and the router, which holds them as special wires, reports none of
# it: the first trial's check found 50 such shorts after a clean round 8, and
# rerouting their nets round by round did not end within the ECO's ten
# rounds. Those nets are routed again from the start
proc cells_boxes {block names margin} {
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc nets_over {block boxes layers} {
  set tile [expr {2 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach box $boxes {
    lassign $box left bottom right top
    for {set x [expr {$left / $tile}]} {$x <= $right / $tile} {incr x} {
      for {set y [expr {$bottom / $tile}]} {$y <= $top / $tile} {incr y} {
        dict lappend buckets "$x,$y" $box
      }
    }
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $layers} {
          continue
        }
        set left [$shape xMin]
        set bottom [$shape yMin]
        set right [$shape xMax]
        set top [$shape yMax]
        for {set x [expr {$left / $tile}]} {!$hit && $x <= $right / $tile} {incr x} {
          for {set y [expr {$bottom / $tile}]} {!$hit && $y <= $top / $tile} {incr y} {
            if {![dict exists $buckets "$x,$y"]} {
              continue
            }
            foreach box [dict get $buckets "$x,$y"] {
              lassign $box box_left box_bottom box_right box_top
              if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

set placed [concat [dict get $changes added] [dict get $changes moved] [dict get $changes resized]]
set ::held_over [nets_over $block [cells_boxes $block $placed [expr {[$block getDbUnitsPerMicron] / 10}]] {M1 M2}]
utl::info FLW 1117 "[llength $::held_over] held nets run over the [llength $placed] new, moved and resized cells"

rename eco_touched_nets eco_touched_nets_by_pins
proc eco_touched_nets {block before} {
  return [lsort -unique [concat [eco_touched_nets_by_pins $block $before] $::held_over]]
}

eco_global_route $block $before 6_eco_groute $fillers
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
