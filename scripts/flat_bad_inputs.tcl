cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set bad [setting FLAT_OUT build/flatsta]/bad
file mkdir $bad

# a copy of a text file with one edit
proc edit {from to pattern replacement} {
  set handle [open $from]
  set text [read $handle]
  close $handle
  if {![regsub $pattern $text $replacement text]} {
    error "$from has no match for $pattern"
  }
  set handle [open $to w]
  puts -nonewline $handle $text
  close $handle
}

# timing: core_clk at 900 ps
edit constraints/are_top.sdc $bad/are_top_900ps.sdc \
  {create_clock -name core_clk -period 1250 } {create_clock -name core_clk -period 900 }

# clock: 700 ps of source latency ahead of core_clk
edit constraints/are_top.sdc $bad/are_top_source_latency.sdc \
  {\nset_case_analysis} "\nset_clock_latency -source 700 \[get_clocks core_clk\]\nset_case_analysis"

# vt: every second LVT cell of the lane swapped for its SLVT twin
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db [setting FLAT_LANE_ODB build/flow/results/asap7/are_lane/base/6_final.odb]
set swapped 0
set count 0
foreach inst [[[$lane_db getChip] getBlock] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || ![string match *_ASAP7_75t_L $name] || [incr count] % 2} {
    continue
  }
  set twin [$lane_db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "vt: $swapped lane cells swapped to SLVT"
odb::write_db $lane_db $bad/are_lane_slvt.odb

# utilization: the top's die twice as wide
set top_db [odb::dbDatabase_create]
odb::read_db $top_db [setting FLAT_TOP_ODB build/flow/results/asap7/are_top/base/6_final.odb]
set block [[$top_db getChip] getBlock]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {2 * [$die xMax] - [$die xMin]}] [$die yMax]]
odb::write_db $top_db $bad/are_top_wide.odb
puts "utilization: die of $bad/are_top_wide.odb doubled in width"
