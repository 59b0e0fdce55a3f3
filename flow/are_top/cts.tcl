# port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lane branch: a buffer over the middle of the lanes' clock pins drives one
# for each pair of lanes, tapped from the port's net ahead of the tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm core_clk] getNet]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
if {[llength $lanes] != 4} {
  utl::error FLW 952 "expected 4 are_lane, found [llength $lanes]"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the output net takes the buffer's name with _clk: a net named like an
# instance left the SPEF's name map with two entries for one name, and
# signoff's timing found those nets without parasitics
proc add_buffer {block master name input_net x y} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set pins [lmap lane $lanes {pin_centre [$lane findITerm core_clk]}]
set above [expr {[lindex $pins 0 1] + round(3 * $dbu)}]
set middle [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set root_net [add_buffer $block $buffer lane_clock_root $port_net $middle $above]
foreach pair {{0 1} {2 3}} side {west east} {
  lassign $pair first second
  set x [expr {([lindex $pins $first 0] + [lindex $pins $second 0]) / 2}]
  set net [add_buffer $block $buffer lane_clock_$side $root_net $x $above]
  foreach index $pair {
    [[lindex $lanes $index] findITerm core_clk] connect $net
  }
}
estimate_parasitics -placement

# balance: a lane's registers see the arrival at its clock pin plus the
# internal latency that its slow timing view gives, and that sum is brought
# to the mean arrival at the top's own registers; buffers go ahead of the
# lanes' branch when the lanes are early, and ahead of the tree when late
proc lane_internal_latency {} {
  foreach path $::env(ADDITIONAL_LIBS) {
    if {[string match *are_lane_slow.lib $path]} {
      set handle [open $path]
      set text [read $handle]
      close $handle
      if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
        return $value
      }
      utl::error FLW 953 "no max_clock_tree_path in $path"
    }
  }
  utl::error FLW 954 "no slow timing view of are_lane among ADDITIONAL_LIBS"
}

proc register_latency {} {
  set sum 0.0
  set count 0
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]/CLK
    }
  }
  foreach pin [get_pins $names] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc lane_latency {lanes internal} {
  set worst 0.0
  foreach lane $lanes {
    set arrival [get_property [get_pins [$lane getName]/core_clk] arrival_max_rise]
    set worst [expr {max($worst, $arrival + $internal)}]
  }
  return $worst
}

set internal [lane_internal_latency]
set stages 0
while {1} {
  set top [register_latency]
  set lane [lane_latency $lanes $internal]
  utl::info FLW 955 "top registers [format %.1f $top] ps, lane registers [format %.1f $lane] ps after $stages balancing buffers"
  if {abs($lane - $top) <= 15.0 || $stages >= 12} {
    break
  }
  # a new buffer ahead of the lanes' branch, or between the port and
  # every other load of its net
  if {$lane < $top} {
    set loads [list [[$block findInst lane_clock_root] findITerm A]]
  } else {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[[$iterm getInst] getName] ne "lane_clock_root"} {
        lappend loads $iterm
      }
    }
  }
  set first [[lindex $loads 0] getInst]
  set location [$first getLocation]
  set net [add_buffer $block $buffer "clock_balance_$stages" [[lindex $loads 0] getNet] \
    [lindex $location 0] [expr {[lindex $location 1] + round(1 * $dbu)}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr stages
  estimate_parasitics -placement
}

# the port budgets follow the balanced tree
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks core_clk -include_internal_latency

# setup and hold at both corners; each scan input between registers of
# different branches needs a hold buffer, more than the default share of
# 20% of the cells allows
repair_timing_helper -max_buffer_percent 40

# a leaf of the second tree served registers 165 um apart, with 149 ps of
# clock slew at TT (run record Top first signoff): clock wires over 50 um get
# buffers, since the default bound of 151 um found none
repair_clock_nets -max_wire_length 50
detailed_placement
check_placement -verbose

# buffers added since the grid was built join the supplies
global_connect
