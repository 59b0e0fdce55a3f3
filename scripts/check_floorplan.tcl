# holds a placed level and its flow settings to the floorplan and scan
# targets; exits with an error on any miss, and when it cannot read its inputs
source [file join [pwd] flow/scripts/scan_trace.tcl]

set misses {}
proc check {name ok detail} {
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "MISS  $name: $detail"
    lappend ::misses "$name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc limit {level key} {
  set path signoff/$level.limits.toml
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key = \"(\[^\"\]+)\"" $text -> value]} {
    error "$path has no $key"
  }
  return $value
}

# area of the standard cells and of the macros of one block; filler and
# decap cells of a routed block are left out
proc areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc instances_of {block master_name {pattern *}} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# the edge of the die that a pin lies on
proc pin_edge {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  }
  return inside
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  utl::error FLW 960 "no placed database to check: [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {CHECK_ODB unset}}]"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts "$level: die [format %.2f $die_width] x [format %.2f $die_height] um"

# routing layers: the flow's top layer is the limits', no signal pin lies
# above it, and the supply pins are on the limits' supply layer
set tech [ord::get_db_tech]
set top_layer [limit $level top_layer]
set supply_layer [limit $level top_supply_layer]
check routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "flow routes to $::env(MAX_ROUTING_LAYER), limits allow $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] eq $supply_layer} {
          dict set supply_pins [$bterm getName] 1
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
check pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $top_layer [lrange $high 0 4]"
check supply_pins [expr {[dict exists $supply_pins VDD] && [dict exists $supply_pins VSS]}] "VDD and VSS pins on $supply_layer: [dict keys $supply_pins]"

# the repeater rows in the lane channels and the cells they may hold: the
# repeaters of the nets across the lanes and the rows' taps
set repeater_bands {}
foreach row [$block getRows] {
  if {[string match CHANNEL_* [$row getName]]} {
    lappend repeater_bands [$row getBBox]
  }
}
proc in_repeater_row {inst} {
  if {![string match *_repeater [$inst getName]] && ![string match CHANNEL_TAP_* [$inst getName]]} {
    return 0
  }
  set box [$inst getBBox]
  foreach row $::repeater_bands {
    if {[$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] && [$box yMin] == [$row yMin]} {
      return 1
    }
  }
  return 0
}

# keep-outs: no cell inside a macro's halo, but for the repeater rows
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2] && ![in_repeater_row $inst]} {
      incr intruders
    }
  }
}
check macro_halos [expr {$intruders == 0}] "$intruders cells inside the [microns $halo_x] x [microns $halo_y] um halos of [llength $macros] macros"

lassign [areas $block] cell_area macro_area
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

if {$level eq "are_lane"} {
  # lane: the frozen top outline leaves it about 70% of its core, from 54%
  # at the trial floorplan
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  check utilization [expr {$utilization >= 65.0 && $utilization <= 75.0}] "[format %.1f $utilization]% of the core ([format %.0f $cell_area] um2 cells, [format %.0f $macro_area] um2 macros)"

  # srams along the south edge, in two mirrored pairs facing a channel
  set rams [instances_of $block fakeram_256x128]
  set orients [lmap ram $rams {$ram getOrient}]
  check sram_orientation [expr {$orients eq {MY R0 MY R0}}] "[lmap ram $rams {$ram getName}] are $orients"
  set south [lmap ram $rams {microns [expr {[[$ram getBBox] yMin] - [$core yMin]}]}]
  check sram_row [expr {[tcl::mathfunc::max {*}$south] <= 0.3}] "srams [join $south {, }] um above the core's south edge"
  set boxes [lmap ram $rams {$ram getBBox}]
  set channels [list [microns [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]] \
                     [microns [expr {[[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax]}]]]
  set backs [microns [expr {[[lindex $boxes 2] xMin] - [[lindex $boxes 1] xMax]}]]
  check sram_channels [expr {[lindex $channels 0] >= 8.0 && [lindex $channels 1] >= 8.0 && $backs >= 0.0}] "pin channels $channels um, pairs $backs um apart"

  # pins: every signal on the north edge, the clock at its centre
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_edge $bterm $die] ne "north"} {
      lappend misplaced [$bterm getName]
    }
  }
  check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off the north edge [lrange $misplaced 0 4]"
  set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  check clock_pin [expr {$clock_offset <= 2.0}] "core_clk [format %.2f $clock_offset] um from the centre of the north edge"
} else {
  # top: all cells and macros of every level over the die, 52% at RTL
  # freeze; the placed top lacks its clock tree and hold buffers, so two
  # points either side
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(LANE_ODB)
  lassign [areas [[$lane_db getChip] getBlock]] lane_cells lane_macros
  set lanes [instances_of $block are_lane]
  set lane_outline [expr {[llength $lanes] * [microns [[[lindex $lanes 0] getMaster] getWidth]] * [microns [[[lindex $lanes 0] getMaster] getHeight]]}]
  set flat [expr {$cell_area + $macro_area - $lane_outline + [llength $lanes] * ($lane_cells + $lane_macros)}]
  set die_area [expr {$die_width * $die_height}]
  set utilization [expr {100.0 * $flat / $die_area}]
  check utilization [expr {$utilization >= 50.0 && $utilization <= 54.0}] "[format %.1f $utilization]% of the die ([format %.0f $flat] um2 of cells and macros at every level)"
  check outline [expr {abs($die_width / $die_height - 2.0) < 0.01}] "[format %.2f [expr {$die_width / $die_height}]]:1"

  # lanes: R0 along the south edge, lane 0 west, equal channels of 12 um at most
  set orients [lsort -unique [lmap lane $lanes {$lane getOrient}]]
  set xs [lmap lane $lanes {[$lane getBBox] xMin}]
  check lane_orientation [expr {$orients eq "R0" && $xs eq [lsort -integer $xs]}] "[lmap lane $lanes {$lane getName}] are $orients, west to east in name order"
  set south [lsort -unique [lmap lane $lanes {microns [expr {[[$lane getBBox] yMin] - [$core yMin]}]}]]
  check lane_row [expr {[llength $south] == 1 && $south >= 2.5 && $south <= 6.0}] "lanes $south um above the core's south edge, over the band of the south pins' cells"
  set channels {}
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    lappend channels [microns [expr {[[[lindex $lanes $index] getBBox] xMin] - [[[lindex $lanes [expr {$index - 1}]] getBBox] xMax]}]]
  }
  check lane_channels [expr {[tcl::mathfunc::max {*}$channels] <= 12.0 && [tcl::mathfunc::min {*}$channels] > 0.0}] "channels $channels um"

  # the channels stay plain but for their repeater rows
  set strip_bottom [[[lindex $lanes 0] getBBox] yMax]
  set busy 0
  set repeaters 0
  foreach inst $cells {
    if {[in_repeater_row $inst]} {
      incr repeaters
      continue
    }
    for {set index 1} {$index < [llength $lanes]} {incr index} {
      set x1 [[[lindex $lanes [expr {$index - 1}]] getBBox] xMax]
      set x2 [[[lindex $lanes $index] getBBox] xMin]
      if {[overlaps [$inst getBBox] $x1 [[[lindex $lanes 0] getBBox] yMin] $x2 $strip_bottom]} {
        incr busy
      }
    }
  }
  # the band under the lanes holds no register and no clock gate
  set band_registers {}
  foreach inst $cells {
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && [[$inst getBBox] yMax] <= [[[lindex $lanes 0] getBBox] yMin]} {
      lappend band_registers [$inst getName]
    }
  }
  check band_registers [expr {[llength $band_registers] == 0}] "[llength $band_registers] registers and clock gates under the lanes [lrange $band_registers 0 2]"
  check plain_channels [expr {$busy == 0}] "$busy cells in the lane channels outside their repeater rows, $repeaters repeaters and taps in them"
  check strip_height [expr {[microns [expr {[$core yMax] - $strip_bottom}]] >= 45.0}] "north strip [format %.2f [microns [expr {[$core yMax] - $strip_bottom}]]] um"

  # register files: mirrored pairs against the north edge, the receive
  # buffer at the east end and the staging buffer at the west end
  foreach {pattern side} {*rx_rf* east *stage_rf* west} {
    set rfs [instances_of $block fakeregfile_128x64 $pattern]
    set orients [lmap rf $rfs {$rf getOrient}]
    set tops [lmap rf $rfs {microns [expr {[$core yMax] - [[$rf getBBox] yMax]}]}]
    set centre [expr {([[[lindex $rfs 0] getBBox] xMin] + [[[lindex $rfs end] getBBox] xMax]) / 2.0 / [$die xMax]}]
    set at_end [expr {$side eq "east" ? $centre > 0.8 : $centre < 0.2}]
    check register_files_$side [expr {$orients eq {MY R0 MY R0} && [tcl::mathfunc::max {*}$tops] <= 0.3 && $at_end}] "$pattern are $orients, [join $tops {, }] um below the north edge, at [format %.0f [expr {100 * $centre}]]% of the width"
  }

  # fence: the transmit registers in the strip at 40 to 55% of the width,
  # give or take the 2 um that legalization may move them after the placer
  set left [expr {[$die xMin] + 0.40 * [$die dx] - 2 * $dbu}]
  set right [expr {[$die xMin] + 0.55 * [$die dx] + 2 * $dbu}]
  set members 0
  set outside {}
  foreach inst $cells {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $::env(TRANSMIT_FENCE) {
      if {[string match $pattern [$inst getName]]} {
        incr members
        set box [$inst getBBox]
        if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $strip_bottom} {
          lappend outside [$inst getName]
        }
        break
      }
    }
  }
  check transmit_fence [expr {$members > 0 && [llength $outside] == 0}] "$members transmit registers, [llength $outside] outside 40 to 55% of the width [lrange $outside 0 2]"

  # pins: link east and streams west within the strip, scalar and AHB south,
  # clocks at the north centre, scan and resets on the north east half, and
  # no pin on the north west half
  set expected {lrx_* east ltx_* east gin_* west gout_* west sc_* south ahb_* south core_clk north fab_clk north scan_* north core_rst_n north fab_rst_n north}
  set misplaced {}
  set west_north {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm $die]
    set want ""
    foreach {pattern side} $expected {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$edge ne $want || ($edge in {east west} && $y < $strip_bottom)} {
      lappend misplaced $name
    }
    if {$edge eq "north" && $x < $middle - round(4 * $dbu)} {
      lappend west_north $name
    }
    if {$name in {core_clk fab_clk} && abs($x - $middle) > round(4 * $dbu)} {
      lappend misplaced $name
    }
  }
  check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
  check north_west_free [expr {[llength $west_north] == 0}] "[llength $west_north] pins on the west half of the north edge [lrange $west_north 0 4]"
}

# scan: each chain runs from scan_in to scan_out in one clock domain, holds
# 1,500 flops at most and does not end on a synchronizer's first stage;
# every scan flop lies on one chain and shifts on scan_en
set on_chain {}
set chains 0
dict for {clock indices} $::env(SCAN_DOMAINS) {
  foreach index $indices {
    incr chains
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {1} {
      set next ""
      foreach load [loads_of $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$index\]"} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$ended || $next eq "" || [dict exists $on_chain [$next getName]]} {
        break
      }
      dict set on_chain [$next getName] $index
      dict set clocks [clock_root [$next findITerm CLK]] 1
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set last_name [expr {$last eq "" ? "none" : [$last getName]}]
    set bad_end [expr {[info exists ::env(SCAN_NOT_LAST)] && [string match $::env(SCAN_NOT_LAST) $last_name]}]
    check chain_$index [expr {$ended && $length > 0 && $length <= 1500 && [dict keys $clocks] eq $clock && !$bad_end}] \
      "$length flops on [dict keys $clocks], [expr {$ended ? {reaches} : {does not reach}}] scan_out, ends on $last_name"
  }
}
set scan_flops 0
set off_chain {}
set free_enable {}
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
  if {[source_port [$inst findITerm SE]] ne "scan_en"} {
    lappend free_enable [$inst getName]
  }
}
check scan_flops [expr {[llength $off_chain] == 0 && [llength $free_enable] == 0}] "$scan_flops scan flops on $chains chains, [llength $off_chain] off every chain [lrange $off_chain 0 2], [llength $free_enable] with SE not on scan_en"

if {[llength $misses] > 0} {
  utl::error FLW 961 "$level misses [llength $misses] floorplan and scan targets"
}
utl::info FLW 962 "$level meets its floorplan and scan targets"
