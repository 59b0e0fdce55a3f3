cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# final databases of both levels
foreach name {top lane} {
  set path [setting FLAT_[string toupper $name]_ODB build/flow/results/asap7/are_$name/base/6_final.odb]
  if {![file readable $path]} {
    error "missing input: $path"
  }
  set odb($name) $path
}
set out_dir [setting FLAT_OUT build/flatsta]
file mkdir $out_dir
set limit 28.0

# Physical-only cells (fill, decap and tap cells) are not counted, as in the
# flow's final netlist. They have no function, and their Vt is the
# platform's first, so counting them would only thin the share.
proc physical {master} {
  foreach type {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
    if {[string match $type [$master getType]]} {
      return 1
    }
  }
  return 0
}

# cells of one block: {cells slvt physical macro_names}
proc census {block} {
  set cells 0
  set slvt 0
  set physical 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [$master getName]
    } elseif {[physical $master]} {
      incr physical
    } else {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [list $cells $slvt $physical $macros]
}

read_db $odb(top)
set top_block [ord::get_db_block]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $odb(lane)
set lane_block [[$lane_db getChip] getBlock]
foreach {name block} [list are_top $top_block are_lane $lane_block] {
  if {[$block getName] ne $name} {
    error "[$block getName] read where $name was expected"
  }
}

lassign [census $top_block] top_cells top_slvt top_physical top_macros
lassign [census $lane_block] lane_cells lane_slvt lane_physical lane_macros
set lanes [llength [lsearch -all $top_macros are_lane]]
if {$lanes != 4} {
  error "are_top holds $lanes are_lane instances, not 4"
}
set total_cells [expr {$top_cells + $lanes * $lane_cells}]
set total_slvt [expr {$top_slvt + $lanes * $lane_slvt}]

set misses {}
set figures [open $out_dir/vt.figures w]
puts "SLVT share of standard cells (fill, decap and tap cells not counted)"
puts [format "  %-18s %8s %8s %7s %9s" level cells slvt share "not counted"]
foreach {key name cells slvt physical} [list are_top are_top $top_cells $top_slvt $top_physical \
    are_lane are_lane $lane_cells $lane_slvt $lane_physical \
    total "top + $lanes lanes" $total_cells $total_slvt [expr {$top_physical + $lanes * $lane_physical}]] {
  if {$cells == 0} {
    error "$name has no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "  %-18s %8d %8d %6.2f%% %9d" $name $cells $slvt $share $physical]
  puts $figures [format "%s_slvt_pct %.2f" $key $share]
  if {$share > $limit} {
    lappend misses [format "%s %.2f%% SLVT, over %.0f%%" $name $share $limit]
  }
}
close $figures

if {[llength $misses]} {
  puts "flat vt: FAIL"
  foreach miss $misses {
    puts "  $miss"
  }
  exit 1
}
puts "flat vt: PASS"
