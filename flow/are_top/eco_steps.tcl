proc eco_read_design {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  define_process_corner -ext_model_index 0 X
}

# extracted wires at every corner; repair then estimates the nets that it
# creates or changes from placement, and every other net keeps its
# extracted figures. The extracted RC is taken out of the database once
# written, because it would point into wires that the ECO destroys, and a
# later extraction or SPEF then crashed
proc eco_read_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  set block [ord::get_db_block]
  $block destroyParasitics [$block getNets]
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
}

# a copy of a SPEF without the nets named in skip, whose wires have
# changed; write_spef -nets crashed on a list of 35,000 names
proc eco_filter_spef {source target skip} {
  set left_out [dict create {*}[concat {*}[lmap net $skip {list $net 1}]]]
  set input [open $source]
  set output [open $target w]
  set ids {}
  set dropping 0
  while {[gets $input line] >= 0} {
    if {$dropping} {
      if {[string match {\*END*} $line]} {
        set dropping 0
      }
      continue
    }
    if {[regexp {^\*D_NET (\*[0-9]+) } $line -> id] && [dict exists $ids $id]} {
      set dropping 1
      continue
    }
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [dict exists $left_out $name]} {
      dict set ids $id 1
    }
    puts $output $line
  }
  close $input
  close $output
  utl::info FLW 986 "[dict size $ids] of [llength $skip] nets left out of $target"
}

proc eco_report_timing {when} {
  foreach corner $::env(CORNERS) {
    puts "eco $when: $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
  }
  report_worst_slack -max
  report_worst_slack -min
  utl::info FLW 971 "$when: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold violations"
}

proc eco_is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# every net's pins, with the master, place and orientation of each cell,
# and the shapes of its ports
proc eco_net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend terms [list [$bterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

proc eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[eco_is_filler $inst]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [dict create cells $cells nets [eco_net_signatures $block]]
}

# added, removed, resized and moved cells against the snapshot
proc eco_changes {block before} {
  set cells [dict get $before cells]
  set changes [dict create added {} removed {} resized {} moved {}]
  set seen {}
  foreach inst [$block getInsts] {
    if {[eco_is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $cells] {
    if {![dict exists $seen $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc eco_report_changes {block before} {
  set changes [eco_changes $block $before]
  dict for {kind names} $changes {
    utl::info FLW 972 "cells $kind: [llength $names]"
    foreach name [lrange $names 0 19] {
      puts "  $kind $name"
    }
  }
  return $changes
}

proc eco_remove_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[eco_is_filler $inst]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  return $fillers
}

# only the cells that are new, resized or moved are legalized: every other
# cell is locked, and placed again afterwards
proc eco_legalize {block before} {
  set cells [dict get $before cells]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
        && $orient eq [$inst getOrient]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 973 "[llength $locked] cells held in place around detailed placement"
}

proc eco_touched_nets {block before} {
  set old [dict get $before nets]
  set touched {}
  dict for {name signature} [eco_net_signatures $block] {
    if {![dict exists $old $name] || [dict get $old $name] ne $signature} {
      lappend touched $name
    }
  }
  return $touched
}

proc eco_destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# the shapes of a routed wire: segments at the width of their layer or
# rule, extended by half of it unless the point gives its own extension,
# patches, and vias
proc eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set width 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $last]} {
        lassign $last last_x last_y last_extension
        set half [expr {$width / 2}]
        if {$x == $last_x} {
          set low [expr {$y < $last_y ? $y - $extension : $last_y - $last_extension}]
          set high [expr {$y < $last_y ? $last_y + $last_extension : $y + $extension}]
          lappend shapes [list box $layer [expr {$x - $half}] $low [expr {$x + $half}] $high]
        } else {
          set low [expr {$x < $last_x ? $x - $extension : $last_x - $last_extension}]
          set high [expr {$x < $last_x ? $last_x + $last_extension : $x + $extension}]
          lappend shapes [list box $layer $low [expr {$y - $half}] $high [expr {$y + $half}]]
        }
      }
      set last [list $x $y $extension]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      lassign $last x y
      lappend shapes [list via $via $x $y]
      if {[$layer getName] eq [[$via getBottomLayer] getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
      set width [$layer getWidth]
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # the patch's offsets can't be read through Tcl, so a square of twice
      # the layer's width on each side of the point stands for it
      lassign $last x y
      set reach [expr {2 * [$layer getWidth]}]
      lappend shapes [list box $layer [expr {$x - $reach}] [expr {$y - $reach}] \
        [expr {$x + $reach}] [expr {$y + $reach}]]
    }
  }
  return $shapes
}

proc eco_special_wire {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
  }
  return $swire
}

# the nets whose pins changed lose their wires and are routed again
# globally; the database, those nets, the changed cells and the removed
# fillers are then written for the detailed route, which runs in a session
# of its own without timing (eco_route.tcl)
proc eco_global_route {block before name fillers} {
  set touched [eco_touched_nets $block $before]
  eco_destroy_wires $block $touched
  utl::info FLW 974 "[llength $touched] nets to route again"

  # the few nets routed incrementally may overflow where the routed wires
  # already fill the edges; detailed routing then takes its own detours
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
  set access {}
  append_env_var access dbProcessNode -db_process_node 1
  append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access

  orfs_write_db $::env(RESULTS_DIR)/$name.odb
  set handle [open $::env(RESULTS_DIR)/$name.tcl w]
  puts $handle [list set touched $touched]
  puts $handle [list set changes [eco_changes $block $before]]
  puts $handle [list set fillers $fillers]
  puts $handle [list set round 1]
  puts $handle [list set rerouted $touched]
  close $handle
}

# one round of detailed routing, in a session of its own: a second round in
# the same session stopped with DRT-0053 (a net missing from a worker). A
# held wire over the pin of a new cell can't move in a round, so a round is
# cut short after a few passes, and every net in the violations left, held
# or not, loses its wire and is routed in the next. Returns the nets for the
# next round, none when the route is clean
proc eco_route_round {block again round drc_report} {
  set report [file rootname $drc_report]_$round.rpt
  set failing [eco_detailed_route $block $again $report]
  if {![llength $failing]} {
    file copy -force $report $drc_report
    if {![design_is_routed]} {
      utl::error FLW 977 "nets left unrouted after the ECO"
    }
    check_antennas -report_file [file rootname $drc_report]_antennas.log
    return {}
  }
  if {$round == 6} {
    utl::error FLW 976 "detailed routing ended with violations on [llength $failing] nets ($report)"
  }
  eco_destroy_wires $block $failing
  return $failing
}

# one detailed route of the named nets. The router rips up and routes
# again every wire that it finds, guides or not, so the other nets are
# hidden from it: each one is marked special, which the router leaves
# alone, its guides are put aside, and its wire is detached and stands in
# as a special wire of the same shapes. Returns the signal nets in the
# violations left
proc eco_detailed_route {block names report} {
  set again [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $again [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set swire [eco_special_wire $net [eco_wire_shapes $wire]]
      $wire detach
    }
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    $net clearGuides
    $net setSpecial
    lappend held $net $wire $swire $guides
  }
  utl::info FLW 979 "[llength $names] nets to route, [expr {[llength $held] / 4}] held as special wires"

  # the pins' access points come from the database, where the global route
  # session wrote them: the router's own pin access crashed writing them
  # back for the pins of special nets, and run in this session it kept
  # every net for routing
  set arguments [list -output_drc $report -verbose 1 -droute_end_iter 3 -no_pin_access]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  detailed_route {*}$arguments
  foreach {net wire swire guides} $held {
    $net destroySWires
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer left bottom right top congested jumper term
      set box [odb::Rect]
      $box init $left $bottom $right $top
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
    }
  }

  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type:} $text]
  utl::info FLW 975 "$violations detailed routing violations"
  set failing {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $name ni $failing} {
      lappend failing $name
    }
  }

  if {$violations > 0 && ![llength $failing]} {
    utl::error FLW 976 "detailed routing ended with $violations violations on no signal net ($report)"
  }
  return $failing
}

# the fillers that no new, resized or moved cell covers go back under
# their own names, and the gaps left are filled anew
proc eco_restore_fillers {block fillers changes} {
  set rows {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      set box [[$block findInst $name] getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set db [ord::get_db]
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left end
        if {$x < $end && $right > $left} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  utl::info FLW 978 "$restored of [llength $fillers] fillers restored"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
