# the last routing round: in the grade's run at commit 2bf8418 the router's
# checker found 23, 10, 5, 5 and 3 markers in its five checks, fewer each
# time, and the ECO stopped after round 10, and with 20 rounds the ECO of
# the run at 4f6f5ce ended clean after round 19 (run record 900 MHz top).
# make allows 60 sessions (mk/eco.mk)
set ::eco_last_round 30

proc eco_read_design {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  define_process_corner -ext_model_index 0 X

  # the routed wires as read; extraction re-encodes them without the
  # router's patches, so the nets that the ECO leaves alone are written back
  # from here and checked against it at the end
  write_def $::env(RESULTS_DIR)/6_eco_before.def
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

# a DEF as the text before its NETS section, each net's entry by name, and
# the text from END NETS on. Names are keyed without their escapes, as the
# router's reports and the database give them differently
proc eco_def_read {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < $start} {
    utl::error FLW 1010 "no NETS section in $path"
  }
  set body [string range $text [string first "\n" $text [expr {$start + 1}]] [expr {$end - 1}]]
  set entries [dict create]
  foreach entry [lrange [split [string map [list "\n    - " \x01] $body] \x01] 1 end] {
    regexp {^(\S+)} $entry -> name
    dict set entries [eco_key $name] "    - $entry"
  }
  return [list [string range $text 0 $start] $entries [string range $text $end end]]
}

proc eco_def_write {path def} {
  lassign $def head entries tail
  set handle [open $path w]
  puts -nonewline $handle "${head}NETS [dict size $entries] ;"
  foreach entry [dict values $entries] {
    puts -nonewline $handle "\n$entry"
  }
  puts -nonewline $handle $tail
  close $handle
}

proc eco_def_unrouted {entry} {
  set routed [string first "\n      + ROUTED" $entry]
  if {$routed < 0} {
    return $entry
  }
  return "[string range $entry 0 [expr {$routed - 1}]] ;"
}

proc eco_key {name} {
  return [string map {\\ {}} $name]
}

# every net's guides, a line a net, for the routing rounds
proc eco_write_guides {block path} {
  set handle [open $path w]
  foreach net [$block getNets] {
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    if {[llength $guides]} {
      puts $handle [list [eco_key [$net getName]] $guides]
    }
  }
  close $handle
}

proc eco_read_guides {block path names} {
  set wanted [dict create {*}[concat {*}[lmap name $names {list [eco_key $name] 1}]]]
  set nets [dict create]
  foreach net [$block getNets] {
    set key [eco_key [$net getName]]
    if {[dict exists $wanted $key]} {
      dict set nets $key $net
    }
  }
  set tech [ord::get_db_tech]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign $line key guides
    if {![dict exists $nets $key]} {
      continue
    }
    set net [dict get $nets $key]
    foreach guide $guides {
      lassign $guide layer via_layer left bottom right top congested jumper term
      set box [odb::Rect]
      $box init $left $bottom $right $top
      set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
      set made [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
    }
    dict unset nets $key
  }
  close $handle
  if {[dict size $nets]} {
    utl::error FLW 1011 "no guides for [dict size $nets] nets to route: [lrange [dict keys $nets] 0 9]"
  }
}

# the nets whose pins changed lose their wires and are routed again
# globally. The ECO's DEF is then written with every other net's entry as
# the routed database had it, since extraction in this session re-encoded
# the wires and dropped the router's patches. The database, the guides,
# those nets, the changed cells and the removed fillers go beside it for
# the routing rounds (eco_route.tcl)
proc eco_global_route {block before name fillers} {
  set touched [eco_touched_nets $block $before]
  eco_destroy_wires $block $touched
  utl::info FLW 974 "[llength $touched] nets to route again"

  # the few nets routed incrementally may overflow where the routed wires
  # already fill the edges; detailed routing then takes its own detours
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
  eco_write_guides $block $::env(RESULTS_DIR)/$name.guides

  set path $::env(RESULTS_DIR)/$name.def
  write_def $path
  set eco [eco_def_read $path]
  set entries [lindex $eco 1]
  set original [lindex [eco_def_read $::env(RESULTS_DIR)/6_eco_before.def] 1]
  set again [dict create {*}[concat {*}[lmap net $touched {list [eco_key $net] 1}]]]
  foreach key [dict keys $entries] {
    if {![dict exists $again $key] && [dict exists $original $key]} {
      dict set entries $key [dict get $original $key]
    }
  }
  eco_def_write $path [lreplace $eco 1 1 $entries]
  orfs_write_db $::env(RESULTS_DIR)/$name.odb

  set handle [open $::env(RESULTS_DIR)/$name.tcl w]
  puts $handle [list set touched $touched]
  puts $handle [list set changes [eco_changes $block $before]]
  puts $handle [list set fillers $fillers]
  puts $handle [list set round 1]
  puts $handle [list set rerouted $touched]
  puts $handle [list set held_again {}]
  puts $handle [list set fresh $touched]
  puts $handle [list set obstructions {}]
  close $handle
}

# one round of detailed routing, in a scratch session read from the ECO's
# DEF: a second round in one session stopped with DRT-0053 (a net missing
# from a worker). A held wire over the pin of a new cell can't move in a
# round, so a round is cut short after a few passes. The routed nets' entries
# of the scratch DEF replace theirs in the ECO's DEF, and every net in the
# violations left, held or not, loses its wire there and is routed in the
# next round. Returns those nets, none when the route is clean
proc eco_route_round {block again round drc_report {obstructions {}}} {
  set path $::env(RESULTS_DIR)/6_eco_groute.def
  set eco [eco_def_read $path]
  set report [file rootname $drc_report]_$round.rpt
  set scratch $::env(RESULTS_DIR)/6_eco_scratch_$round.def
  set failing [eco_detailed_route $block $again $report [lindex $eco 1] $obstructions]
  write_def $scratch

  lassign [eco_def_read $scratch] scratch_head routed
  set entries [lindex $eco 1]
  foreach name $again {
    set key [eco_key $name]
    if {![dict exists $routed $key]} {
      utl::error FLW 1012 "net $name missing from $scratch"
    }
    dict set entries $key [dict get $routed $key]
  }
  foreach name $failing {
    set key [eco_key $name]
    dict set entries $key [eco_def_unrouted [dict get $entries $key]]
  }
  # vias that the router made for the routed nets
  set head [lindex $eco 0]
  set vias [string range $scratch_head [string first "\nVIAS " $scratch_head] \
    [expr {[string first "\nEND VIAS" $scratch_head] - 1}]]
  set head [string replace $head [string first "\nVIAS " $head] \
    [expr {[string first "\nEND VIAS" $head] - 1}] $vias]
  eco_def_write $path [list $head $entries [lindex $eco 2]]
  if {![llength $failing]} {
    file copy -force $report $drc_report
    return {}
  }
  # the session's state (eco_route.tcl) keeps them for later rounds
  upvar #0 obstructions kept refused refused
  set added [eco_supply_obstructions $block $report]
  if {[llength $added]} {
    set kept [lsort -unique [concat $kept $added]]
    utl::info FLW 1037 "[llength $added] obstructions over supply shapes in shorts added,\
      [llength $kept] in all"
  }
  set added [eco_own_obstructions $block $report]
  if {[llength $added]} {
    set kept [lsort -unique [concat $kept $added]]
    utl::info FLW 1043 "[llength $added] obstructions over a routed net's own repeated violations added,\
      [llength $kept] in all"
  }
  # an obstruction that a routed net runs into stands where the net must
  # end: it is dropped, and a marker there later sends every net in it
  set dropped [eco_obstruction_shorts $report $kept]
  if {[llength $dropped]} {
    set kept [lmap item $kept {
      if {$item in $dropped} {
        continue
      }
      set item
    }]
    set refused [lsort -unique [concat $refused $dropped]]
    utl::info FLW 1039 "[llength $dropped] obstructions in shorts dropped, [llength $kept] left"
  }
  if {$round == $::eco_last_round} {
    utl::error FLW 976 "detailed routing ended with violations on [llength $failing] nets ($report)"
  }
  return $failing
}

# a violation of one routed net with itself that comes back at the same
# box as in the round before: in the A0 hold ECO of the AHB reset change's
# run the router put two V5 cuts of u_staging/_0027_ 24 nm apart, under the
# VDD strap on M6 over u_staging, in each of rounds 3 to 10. The box grown
# by its layer's spacing and width becomes an obstruction in the scratch
# sessions of later rounds, so the router puts the cuts elsewhere. A cut
# layer gives no spacing or width here, so its box grows by three times its
# longer side, which takes in the cuts on both sides of the gap. Returns
# the obstructions as {layer left bottom right top} in database units
proc eco_own_obstructions {block report} {
  if {![regexp {^(.*_)([0-9]+)\.rpt$} $report -> stem round]} {
    return {}
  }
  set before ${stem}[expr {$round - 1}].rpt
  if {![file readable $before]} {
    return {}
  }
  set earlier [eco_report_own $before]
  set scale [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set found {}
  foreach marker [eco_report_own $report] {
    if {$marker ni $earlier} {
      continue
    }
    lassign $marker name layer left bottom right top
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      continue
    }
    set grow [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
    if {$grow == 0} {
      set grow [expr {3 * round(max($right - $left, $top - $bottom) * $scale)}]
    }
    lappend found [list $layer [expr {round($left * $scale) - $grow}] [expr {round($bottom * $scale) - $grow}] \
      [expr {round($right * $scale) + $grow}] [expr {round($top * $scale) + $grow}]]
    utl::info FLW 1044 "violation of $name alone on $layer at [lrange $marker 2 end] again as in the round before"
  }
  return $found
}

# the violations in a router's report whose only source is one signal net,
# each as that source, its layer and its box as written
proc eco_report_own {report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set sources ""
  foreach line $lines {
    if {[regexp {^\s*violation type:} $line]} {
      set sources ""
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> left bottom right top layer]} {
      continue
    }
    set items [lsort -unique [regexp -all -inline {\S+} $sources]]
    if {[llength $items] != 1 || ![regexp {^net:(\S+)$} [lindex $items 0] -> name] || $name in {VDD VSS}} {
      continue
    }
    lappend found [list $name $layer $left $bottom $right $top]
  }
  return $found
}

# the same, with the source as a short's list of sources
proc eco_report_own_sources {report} {
  return [lmap marker [eco_report_own $report] {lreplace $marker 0 0 [list net:[lindex $marker 0]]}]
}

# shorts and spacing violations between a routed net and a supply's shape:
# in the release run's A0 ECO the router put an M3 wire of a hold buffer's
# net on the track beside a supply via's M3 landing at the die's east edge,
# 3 nm into it, in each of six rounds (run record Top eighth run), and in
# the run of the AHB reset change it left two nets of u_staging within the
# spacing of VDD on M3 and M6 in each of ten rounds (run record AHB slave in
# a fabric reset), and in the first hold ECO with the tip spacing rule it
# left one net's M3 wire 21 nm from the 34 nm edge of a VSS via landing at
# (292.935, 148.483) um, in each of rounds 3 to 12 (end-of-line spacing,
# run record Faults beyond signoff's windows). The supply's shape on that layer
# that the short touches, grown by the layer's spacing, becomes an
# obstruction in the scratch sessions of later rounds, where the router
# keeps its wires off it; a short with no such shape takes the short's own
# box grown by the layer's spacing and width. Returns the obstructions as
# {layer left bottom right top} in database units
proc eco_supply_obstructions {block report} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set scale [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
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
    if {$type ni {Short "Metal Spacing" Lef58SpacingEndOfLine} || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> left bottom right top layer]} {
      continue
    }
    set supply "NULL"
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        set supply $net
      }
    }
    set tech_layer [$tech findLayer $layer]
    if {$supply eq "NULL" || $tech_layer eq "NULL"} {
      continue
    }
    lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $scale)}}] left bottom right top
    set space [$tech_layer getSpacing]
    set box [list [expr {$left - $space - [$tech_layer getWidth]}] [expr {$bottom - $space - [$tech_layer getWidth]}] \
      [expr {$right + $space + [$tech_layer getWidth]}] [expr {$top + $space + [$tech_layer getWidth]}]]
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $tech_layer ||
            [$shape xMax] < $left || $right < [$shape xMin] || [$shape yMax] < $bottom || $top < [$shape yMin]} {
          continue
        }
        set box [list [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] \
          [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]]
      }
    }
    utl::info FLW 1038 "short with [$supply getName] on $layer: obstruction at $box"
    lappend found [list $layer {*}$box]
  }
  return $found
}

# the obstructions that the router's report finds in a short: in the
# release run's A0 ECO a hold buffer's net ended its M3 wire 4 nm into the
# obstruction over its own earlier corner spacing marker, in each of four
# rounds (run record Top eighth run)
proc eco_obstruction_shorts {report obstructions} {
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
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
    if {$type ne "Short" || ![string match *obstruction:* $sources] ||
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

# the exact shapes of a routed net from its wire and its DEF entry: the
# wire's paths give segments and vias, and the entry the router's patches,
# which the wire's Tcl interface doesn't give
proc eco_special_wire {net entry} {
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set tech [ord::get_db_tech]
  set patches [regexp -all -inline \
    {(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry]
  foreach {match layer x y left bottom right top} $patches {
    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $left}] [expr {$y + $bottom}] \
      [expr {$x + $right}] [expr {$y + $top}] NONE
  }
  if {[llength $patches] / 8 != [regexp -all { RECT } $entry]} {
    utl::error FLW 1013 "unread patch in the entry of [$net getName]"
  }
}

# one detailed route of the named nets. The router rips up and routes
# again every wire that it finds, guides or not, so every other net is
# marked special, which the router leaves alone, and its wire is replaced by
# special wires of the same shapes. Returns the signal nets in the
# violations left
proc eco_detailed_route {block names report entries {obstructions {}}} {
  set again [dict create {*}[concat {*}[lmap name $names {list [eco_key $name] 1}]]]
  set nets [dict create]
  set held 0
  foreach net [$block getNets] {
    set key [eco_key [$net getName]]
    if {[$net isSpecial]} {
      continue
    }
    dict set nets $key $net
    if {[dict exists $again $key]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      eco_special_wire $net [dict get $entries $key]
      odb::dbWire_destroy $wire
      incr held
    }
    $net setSpecial
  }
  eco_read_guides $block $::env(RESULTS_DIR)/6_eco_groute.guides $names
  utl::info FLW 979 "[llength $names] nets to route, $held held as special wires"

  # a database read from a DEF has no routing layers, and a net of the first
  # trial took M8
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  # obstructions over earlier corner spacing markers, in this session only
  set tech [ord::get_db_tech]
  set blocked {}
  foreach item $obstructions {
    lassign $item layer left bottom right top
    if {[eco_near_pins $block $names $layer [list $left $bottom $right $top]]} {
      continue
    }
    lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top]
  }
  if {[llength $obstructions]} {
    utl::info FLW 1034 "[llength $blocked] of [llength $obstructions] obstructions over corner spacing markers"
  }
  set arguments [list -output_drc $report -verbose 1 -droute_end_iter 3]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  detailed_route {*}$arguments
  foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
  }

  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type:} $text]
  utl::info FLW 975 "$violations detailed routing violations"
  set failing {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set key [eco_key $name]
    if {[dict exists $nets $key]} {
      set name [[dict get $nets $key] getName]
      if {$name ni $failing} {
        lappend failing $name
      }
    }
  }
  if {$violations > 0 && ![llength $failing]} {
    utl::error FLW 976 "detailed routing ended with $violations violations on no signal net ($report)"
  }
  return [concat $failing [eco_held_beside_repeats $block $failing $report]]
}

# a net's wire encoded anew from the routing of its DEF entry, as the DEF
# reader would; vias that the database lacks are made from their DEF
# definition, which the router writes as rectangles
proc eco_encode_wire {block net entry via_text} {
  set routed [string first "+ ROUTED " $entry]
  if {$routed < 0} {
    return
  }
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$routed + 9}] end]]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $tokens]
  set index 0
  set x 0
  set y 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq ";"} {
      break
    }
    if {$token eq "NEW"} {
      incr index
      continue
    }
    set layer [$tech findLayer $token]
    if {$layer eq "NULL"} {
      utl::error FLW 1018 "unread routing of [$net getName] at $token"
    }
    incr index
    set layer_rule NULL
    if {[lindex $tokens $index] eq "TAPER"} {
      incr index
    } elseif {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $layer]
    }
    set started 0
    while {$index < $count && [lindex $tokens $index] ni {NEW ;}} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] point_x point_y extension close
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        if {!$started} {
          if {$layer_rule eq "NULL"} {
            $encoder newPath $layer ROUTED
          } else {
            $encoder newPath $layer ROUTED $layer_rule
          }
          set started 1
        }
        if {$extension eq ")"} {
          $encoder addPoint $x $y
          incr index 4
        } else {
          $encoder addPoint $x $y $extension
          incr index 5
        }
      } elseif {$token eq "RECT"} {
        $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        incr index 7
      } else {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            set via [eco_create_via $block $token $via_text]
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

proc eco_create_via {block name via_text} {
  set tech [ord::get_db_tech]
  set pattern "\n    - [string map {\\ \\\\ [ \\[ ] \\] . \\. * \\* + \\+ $ \\$} $name] (\[^;\]*);"
  if {![regexp $pattern $via_text -> definition] || [string match {*VIARULE*} $definition]} {
    utl::error FLW 1019 "via $name is neither in the database nor defined by rectangles"
  }
  set via [odb::dbVia_create $block $name]
  foreach {match layer left bottom right top} [regexp -all -inline \
      {\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $definition] {
    odb::dbBox_create $via [$tech findLayer $layer] $left $bottom $right $top
  }
  return $via
}

# every signal net's wire in the ECO's database encoded anew from its entry
# in the ECO's DEF
proc eco_rewire {block path} {
  lassign [eco_def_read $path] head entries
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set key [eco_key [$net getName]]
    if {![dict exists $entries $key]} {
      utl::error FLW 1020 "net [$net getName] missing from $path"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    eco_encode_wire $block $net [dict get $entries $key] $head
    incr rewired
  }
  utl::info FLW 1021 "$rewired nets wired from $path"
}

# the wiring of each supply net in the text before a DEF's NETS section;
# its connections are left out, since the routed database lists them cell
# by cell where every cell is connected, and the DEF read back gives *
proc eco_def_supplies {head} {
  set start [string first "\nSPECIALNETS " $head]
  set end [string first "\nEND SPECIALNETS" $head]
  if {$start < 0 || $end < $start} {
    utl::error FLW 1014 "no SPECIALNETS section"
  }
  set body [string range $head [string first "\n" $head [expr {$start + 1}]] [expr {$end - 1}]]
  set supplies [dict create]
  foreach entry [lrange [split [string map [list "\n    - " \x01] $body] \x01] 1 end] {
    regexp {^(\S+)} $entry -> name
    dict set supplies $name [string range $entry [string first "\n      + ROUTED" $entry] end]
  }
  return $supplies
}

# every net that the ECO did not route keeps exactly its entry of the routed
# database, wires, vias and patches, the supply nets keep their wiring, and
# every routed net has its entry of the ECO's DEF
# a net's DEF entry with its connections sorted: repair that touches a
# cell can write a net's connections in another order while the net and
# its wiring stay as they were, as three held nets of the grade's ECO in
# the run of the AHB reset change showed
proc eco_entry_sorted {entry} {
  set at [string first " + " $entry]
  if {$at < 0} {
    return $entry
  }
  set head [string range $entry 0 [expr {$at - 1}]]
  regexp {^\s*-\s+(\S+)} $head -> name
  set connections [lsort [regexp -all -inline {\( [^()]* \)} $head]]
  return [list $name $connections [string range $entry $at end]]
}

proc eco_check_held {def before eco rerouted} {
  lassign [eco_def_read $def] head entries
  lassign [eco_def_read $before] old_head old_entries
  if {[eco_def_supplies $head] ne [eco_def_supplies $old_head]} {
    utl::error FLW 1015 "the supply nets' wiring in $def differs from $before"
  }
  set again [dict create {*}[concat {*}[lmap name $rerouted {list [eco_key $name] 1}]]]
  set held 0
  set differing {}
  dict for {key entry} $old_entries {
    if {[dict exists $again $key]} {
      continue
    }
    incr held
    if {![dict exists $entries $key] || [eco_entry_sorted [dict get $entries $key]] ne [eco_entry_sorted $entry]} {
      lappend differing $key
    }
  }
  if {[llength $differing]} {
    utl::error FLW 1016 "[llength $differing] of $held held nets differ from $before: [lrange $differing 0 9]"
  }
  set routed [lindex [eco_def_read $eco] 1]
  dict for {key entry} $entries {
    if {[dict exists $again $key] && [eco_entry_sorted [dict get $routed $key]] ne [eco_entry_sorted $entry]} {
      lappend differing $key
    }
  }
  if {[llength $differing]} {
    utl::error FLW 1022 "[llength $differing] routed nets differ from $eco: [lrange $differing 0 9]"
  }
  utl::info FLW 1017 "$held held nets and the supply nets' wiring as in $before,\
    [dict size $again] routed nets as in $eco"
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

# the box of a net's wire, or nothing for a net without one
proc eco_wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set box {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $box]} {
        set box $corners
        continue
      }
      lassign $box left bottom right top
      lassign $corners shape_left shape_bottom shape_right shape_top
      set box [list [expr {min($left, $shape_left)}] [expr {min($bottom, $shape_bottom)}] \
        [expr {max($right, $shape_right)}] [expr {max($top, $shape_top)}]]
    }
  }
  return $box
}

# boxes grown by margin and joined wherever they overlap
proc eco_merge_boxes {boxes margin} {
  set merged [lmap box $boxes {
    lassign $box left bottom right top
    list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
  }]
  set joined 1
  while {$joined} {
    set joined 0
    set result {}
    foreach box $merged {
      lassign $box left bottom right top
      set index 0
      foreach other $result {
        lassign $other other_left other_bottom other_right other_top
        if {$left <= $other_right && $other_left <= $right && $bottom <= $other_top && $other_bottom <= $top} {
          lset result $index [list [expr {min($left, $other_left)}] [expr {min($bottom, $other_bottom)}] \
            [expr {max($right, $other_right)}] [expr {max($top, $other_top)}]]
          set joined 1
          break
        }
        incr index
      }
      if {$index == [llength $result]} {
        lappend result $box
      }
    }
    set merged $result
  }
  return $merged
}

# a window cut along the checker's tile lines into pieces of at most
# tiles x tiles tiles
proc eco_window_pieces {block window tiles} {
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] origin_x count step_x
  lassign [$grid getGridPatternY 0] origin_y count step_y
  lassign $window left bottom right top
  set pieces {}
  set size_x [expr {7 * $step_x * $tiles}]
  set size_y [expr {7 * $step_y * $tiles}]
  for {set x $left} {$x < $right} {set x $next_x} {
    set next_x [expr {min($right, $origin_x + (($x - $origin_x) / $size_x + 1) * $size_x)}]
    for {set y $bottom} {$y < $top} {set y $next_y} {
      set next_y [expr {min($top, $origin_y + (($y - $origin_y) / $size_y + 1) * $size_y)}]
      lappend pieces [list $x $y $next_x $next_y]
    }
  }
  return $pieces
}

# the markers of the router's checker in each window, as a dict from the
# marker's text to its box in database units. The checker holds 55 to
# 110 MB for every tile of a call until the call ends, and the B0 ECO's
# window of 870 tiles took the read-back past 28 GB, so each window is
# checked in pieces of at most 36 tiles, a call each
proc eco_drc_markers {block windows report} {
  set scale [$block getDbUnitsPerMicron]
  set markers [dict create]
  set pieces {}
  foreach window $windows {
    lappend pieces {*}[eco_window_pieces $block $window 6]
  }
  utl::info FLW 1031 "[llength $windows] windows checked in [llength $pieces] pieces"
  set index 0
  foreach piece $pieces {
    set path $report.[incr index]
    drt::check_drc -box $piece -output_file $path -marker_name eco_check
    set handle [open $path]
    set text [read $handle]
    close $handle
    set found [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = \( *(\S+), *(\S+)\) - \( *(\S+), *(\S+)\) on Layer (\S+)$} $text]
    if {[llength $found] / 8 != [regexp -all -line {^violation type:} $text]} {
      utl::error FLW 1023 "unread marker in $path"
    }
    foreach {match type sources left bottom right top layer} $found {
      set box [lmap value [list $left $bottom $right $top] {expr {round($value * $scale)}}]
      dict set markers [list $type [lsort [regexp -all -inline {\S+} $sources]] $layer $box] $box
    }
    file delete $path
  }
  set category [$block findMarkerCategory eco_check]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  return $markers
}

# the router's checker on the routed nets' windows, which also sees the
# spacing between routed and held wires that the router in a round does
# not. The checker works in tiles of seven gcells and reports false
# markers at their edges, so a marker counts only if a second check, with
# the gcell grid shifted by half a tile, finds it as well. Writes the
# markers that count and returns them
proc eco_check_routing {block names report} {
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1026 "routed net $name not found"
    }
    set box [eco_wire_box $net]
    if {[llength $box]} {
      lappend boxes $box
    }
  }
  set scale [$block getDbUnitsPerMicron]
  set windows [eco_merge_boxes $boxes $scale]
  set first [eco_drc_markers $block $windows $report]

  set grid [$block getGCellGrid]
  set patterns_x {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend patterns_x [$grid getGridPatternX $index]
  }
  set patterns_y {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lappend patterns_y [$grid getGridPatternY $index]
  }
  $grid resetGrid
  foreach pattern $patterns_x {
    lassign $pattern origin count step
    $grid addGridPatternX [expr {$origin + 7 * $step / 2}] $count $step
  }
  foreach pattern $patterns_y {
    lassign $pattern origin count step
    $grid addGridPatternY [expr {$origin + 7 * $step / 2}] $count $step
  }
  set second [eco_drc_markers $block [eco_merge_boxes [dict values $first] $scale] $report]
  $grid resetGrid
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }

  set markers [dict filter $first script {key box} {dict exists $second $key}]
  set handle [open $report w]
  dict for {key box} $markers {
    lassign $key type sources layer
    puts $handle "$type on $layer at [lmap value $box {expr {double($value) / $scale}}]: $sources"
  }
  close $handle
  utl::info FLW 1024 "[dict size $markers] markers of the router's checker around\
    [llength $names] routed nets in [llength $windows] windows\
    ([dict size $first] found, [expr {[dict size $first] - [dict size $markers]}] only at a tile's edge)"
  set handle [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $handle] -> peak
  close $handle
  utl::info FLW 1030 "peak memory [expr {$peak / 1024}] MB after the router's checker"
  return [dict keys $markers]
}

# the signal nets in the markers; a marker on none of them stops the ECO
proc eco_marker_nets {block markers} {
  set signal [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signal [eco_key [$net getName]] [$net getName]
    }
  }
  set nets {}
  foreach marker $markers {
    lassign $marker type sources layer box
    set found 0
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set key [eco_key $name]
      if {![dict exists $signal $key]} {
        continue
      }
      set found 1
      if {[dict get $signal $key] ni $nets} {
        lappend nets [dict get $signal $key]
      }
    }
    if {!$found} {
      utl::error FLW 1025 "marker $type on $layer at $box has no signal net to route again: $sources"
    }
  }
  return $nets
}

# whether a box on a layer comes within a spacing and a pitch of M2 and M3
# (54 nm) of a pin of the named nets on that layer or next to it, where the
# router drops its vias
proc eco_near_pins {block names layer box} {
  set reach [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  lassign $box left bottom right top
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set pin_layer [$shape getTechLayer]
          if {$pin_layer ne "NULL" && abs([$pin_layer getRoutingLevel] - $level) <= 1} {
            lappend pins [$iterm getBBox]
            break
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {abs([[$shape getTechLayer] getRoutingLevel] - $level) <= 1} {
            lappend pins $shape
          }
        }
      }
    }
    foreach pin $pins {
      if {[$pin xMin] - $reach < $right && $left < [$pin xMax] + $reach
          && [$pin yMin] - $reach < $top && $bottom < [$pin yMax] + $reach} {
        return 1
      }
    }
  }
  return 0
}

# the held wire's shape on a layer whose edge faces a marker's gap across
# the track, as its side (1 above or right of the gap, -1 below or left)
# and its width, or 0 0 if none of the named nets has one there
proc eco_held_edge {block names layer box vertical} {
  lassign $box left bottom right top
  if {$vertical} {
    lassign [list $left $right $bottom $top] low high start end
  } else {
    lassign [list $bottom $top $left $right] low high start end
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          if {[[$shape getTechLayer] getName] eq $layer} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $layer} {
            set offset_x [expr {[$shape xMin] - [$origin xMin]}]
            set offset_y [expr {[$shape yMin] - [$origin yMin]}]
            lappend shapes [list [expr {[$via_box xMin] + $offset_x}] [expr {[$via_box yMin] + $offset_y}] \
              [expr {[$via_box xMax] + $offset_x}] [expr {[$via_box yMax] + $offset_y}]]
          }
        }
      }
    }
    foreach shape $shapes {
      lassign $shape shape_left shape_bottom shape_right shape_top
      if {$vertical} {
        lassign [list $shape_left $shape_right $shape_bottom $shape_top] shape_low shape_high shape_start shape_end
      } else {
        lassign [list $shape_bottom $shape_top $shape_left $shape_right] shape_low shape_high shape_start shape_end
      }
      if {$shape_start > $end + 10 || $shape_end < $start - 10} {
        continue
      }
      if {abs($shape_low - $high) <= 1} {
        return [list 1 [expr {$shape_high - $shape_low}]]
      }
      if {abs($shape_high - $low) <= 1} {
        return [list -1 [expr {$shape_high - $shape_low}]]
      }
    }
  }
  return {0 0}
}

# the nets to route again for the markers, and the obstructions that they
# add. A corner spacing marker with a routed net in it sends only that net,
# and its gap, the held wire's end beside it and the gap beyond, grown by
# 4 nm, become an obstruction on its layer in the scratch sessions of later
# rounds. The router keeps plain spacing to it, which keeps the routed line
# end off both corners of the held wire, and the held wire stays as it is.
# The router has no setting that applies the 20 nm corner rule of M2 and M3
# to special or fixed shapes (its options set passes, layers and pin
# access), and growing every held wire by the 2 nm between the rules would
# close the track beside it. Other markers, and those whose obstruction
# would come near a pin of their routed nets or over one that a routed net
# ran into (refused), send every signal net in them
proc eco_marker_obstructions {block markers rerouted {refused {}}} {
  set routed [dict create {*}[concat {*}[lmap name $rerouted {list [eco_key $name] 1}]]]
  set tech [ord::get_db_tech]
  set scale [$block getDbUnitsPerMicron]
  set margin [expr {round(0.004 * $scale)}]
  set again {}
  set obstructions {}
  foreach marker $markers {
    lassign $marker type sources layer box
    set nets [eco_marker_nets $block [list $marker]]
    set own {}
    set held {}
    foreach name $nets {
      if {[dict exists $routed [eco_key $name]]} {
        lappend own $name
      } else {
        lappend held $name
      }
    }
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    lassign [eco_held_edge $block $held $layer $box $vertical] side width
    lassign $box left bottom right top
    set gap [expr {$vertical ? $right - $left : $top - $bottom}]
    set beyond [expr {$side == 0 ? 0 : $width + $gap}]
    set grown [list [expr {$left - $margin - ($vertical && $side < 0 ? $beyond : 0)}] \
      [expr {$bottom - $margin - (!$vertical && $side < 0 ? $beyond : 0)}] \
      [expr {$right + $margin + ($vertical && $side > 0 ? $beyond : 0)}] \
      [expr {$top + $margin + (!$vertical && $side > 0 ? $beyond : 0)}]]
    set overlaps 0
    foreach item $refused {
      lassign $item item_layer item_left item_bottom item_right item_top
      if {$item_layer eq $layer && $item_left <= [lindex $grown 2] && [lindex $grown 0] <= $item_right &&
          $item_bottom <= [lindex $grown 3] && [lindex $grown 1] <= $item_top} {
        set overlaps 1
      }
    }
    if {$type eq "Corner Spacing" && [llength $own] && !$overlaps && ![eco_near_pins $block $own $layer $grown]} {
      lappend obstructions [list $layer {*}$grown]
      set nets $own
    } else {
      utl::info FLW 1035 "$type on $layer at $box sends every net in it: $nets"
    }
    foreach name $nets {
      if {$name ni $again} {
        lappend again $name
      }
    }
  }
  return [list $again $obstructions]
}

# a short between the nets routed in a round, or a violation of one routed
# net alone, that comes back at the same box in the next round takes the
# held nets beside it into the round after:
# in the grade's release run at commit 4c92e12 the router put the input and
# the output of a new hold buffer (hold15226, u_scalar/_0039_ and
# net15218) into one M2 short at the buffer's pins in each of rounds 3 to
# 10, with every wire around them held, and the ECO stopped (run record 900
# MHz top), and in the A0 hold ECO of the AHB reset change's run the router
# put two V5 cuts of u_staging/_0027_ 64 nm apart, an M5 jog between two M6
# tracks under the VDD strap, in each of rounds 3 to 10, moving one track
# along each time an obstruction blocked the last place (run record AHB
# slave in a fabric reset). The held nets with a wire or via within 0.5 um of the short, on
# its layer or the ones next to it, lose their wires and are routed with
# them, as a held net in a marker already is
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
    if {$marker in $earlier} {
      lappend repeated $marker
    }
  }
  if {![llength $repeated]} {
    return {}
  }
  set tech [ord::get_db_tech]
  set scale [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $scale)}]
  set windows {}
  foreach marker $repeated {
    lassign $marker sources layer left bottom right top
    # a cut layer has no routing level of its own: it takes the metal below
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
      set tech_layer [$tech_layer getLowerLayer]
    }
    lappend windows [list [$tech_layer getRoutingLevel] \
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
    utl::info FLW 1041 "violation at [lrange $marker 1 end] of [lindex $marker 0] again as in the round before"
  }
  utl::info FLW 1042 "[llength $added] held nets within 0.5 um of it routed with them in the next round: [lrange $added 0 19]"
  return $added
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
