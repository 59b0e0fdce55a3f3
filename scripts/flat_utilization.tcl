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
set target 52.0
set tolerance 1.0

# a speed grade keeps 1.0's outline, where upsizing raises the figure: it is
# reported with its rise over the target that set the outline, and the die
# must be that outline
set frozen [setting FLAT_UTILIZATION_FROZEN 0]
set frozen_die {414.72 207.36}

# fill and decap cells only fill what is left, so they are not counted; tap
# cells are
proc filler {master} {
  return [string match CORE_SPACER [$master getType]]
}

# areas of one block in um2: {cells taps fill macros lane_instances lane_outline}
proc areas {block} {
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set cells 0.0
  set taps 0.0
  set fill 0.0
  set macros 0.0
  set lanes 0
  set outline 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale}]
    if {[$master getName] eq "are_lane"} {
      incr lanes
      set outline [expr {$outline + $area}]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[filler $master]} {
      set fill [expr {$fill + $area}]
    } else {
      set cells [expr {$cells + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
      }
    }
  }
  return [list $cells $taps $fill $macros $lanes $outline]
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

lassign [areas $top_block] top_cells top_taps top_fill top_macros lanes lane_outline
lassign [areas $lane_block] lane_cells lane_taps lane_fill lane_macros
if {$lanes != 4} {
  error "are_top holds $lanes are_lane instances, not 4"
}
set die [$top_block getDieArea]
set dbu [$top_block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set die_area [expr {$die_width * $die_height}]
set flat [expr {$top_cells + $top_macros + $lanes * ($lane_cells + $lane_macros)}]
set utilization [expr {100.0 * $flat / $die_area}]

puts "area of cells and macros at every level (um2; fill and decap cells not counted, tap cells counted)"
puts [format "  %-20s %10s %10s %10s %12s" level cells "of it taps" macros "fill, decap"]
puts [format "  %-20s %10.1f %10.1f %10.1f %12.1f" are_top $top_cells $top_taps $top_macros $top_fill]
puts [format "  %-20s %10.1f %10.1f %10.1f %12.1f" are_lane $lane_cells $lane_taps $lane_macros $lane_fill]
puts [format "  %-20s %10.1f %10.1f %10.1f" "$lanes lanes" [expr {$lanes * $lane_cells}] [expr {$lanes * $lane_taps}] [expr {$lanes * $lane_macros}]]
puts [format "  flat %.1f um2 on a die of %.2f x %.2f um (%.1f um2): %.2f%%, target %.0f%% within %.0f point" \
  $flat $die_width $die_height $die_area $utilization $target $tolerance]
puts [format "  the lanes' outlines take %.1f um2 (%.1f%% of the die), which this figure does not count" \
  $lane_outline [expr {100.0 * $lane_outline / $die_area}]]

set figures [open $out_dir/utilization.figures w]
puts $figures [format "flat_area_um2 %.1f\ndie_area_um2 %.1f\nutilization_pct %.2f" $flat $die_area $utilization]
close $figures

if {$frozen} {
  lassign $frozen_die width height
  if {abs($die_width - $width) > 0.005 || abs($die_height - $height) > 0.005} {
    puts [format "flat utilization: FAIL\n  the die is %.2f x %.2f um, not the frozen %.2f x %.2f um" \
      $die_width $die_height $width $height]
    exit 1
  }
  puts [format "flat utilization: PASS\n  %.2f%% at the frozen outline, %+.2f points from the %.0f%% that set it" \
    $utilization [expr {$utilization - $target}] $target]
  exit 0
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "flat utilization: FAIL\n  %.2f%% is more than %.0f point from %.0f%%" $utilization $tolerance $target]
  exit 1
}
puts "flat utilization: PASS"
