# port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a leaf of the second tree served registers 165 um apart, with 149 ps of
# clock slew at TT (run record Top first signoff): clock wires over 50 um get
# buffers, since the default bound of 151 um found none. That comes ahead of
# the balancing below, which takes up their delay
repair_clock_nets -max_wire_length 50
estimate_parasitics -placement

# leaves across the register files: in the seventh run a leaf buffer between
# two west register files served 30 registers in three of the gaps between
# them, and the 15 beyond the western file saw 91 ps of clock slew at TT
# (run record Top closure), their wire finding its way round a file whose
# upper layers carry the dense straps of its grid. A leaf's registers are
# grouped by the gap between macros that they stand in, within the macros'
# rows; the group around the leaf buffer, and the registers outside those
# rows, stay on it, and every other group gets a buffer of the same kind at
# its centre, fed from the leaf buffer's input, ahead of the balancing below
proc macro_gap {boxes margin location} {
  lassign $location x y
  set inside 0
  set west 0
  foreach box $boxes {
    if {$y >= [$box yMin] - $margin && $y <= [$box yMax]} {
      set inside 1
      if {$x >= [$box xMax]} {
        incr west
      }
    }
  }
  return [expr {$inside ? $west : "open"}]
}

# the tree builder's dummy loads (clkload*) drive nothing, and stay on the
# leaf buffer
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_leaves {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set added 0
  set moved 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } elseif {![dummy_load $inst]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set groups [dict create]
    foreach iterm $sinks {
      dict lappend groups [macro_gap $boxes $margin [[$iterm getInst] getLocation]] $iterm
    }
    set gaps [lsearch -all -inline -not -exact [dict keys $groups] open]
    set own [macro_gap $boxes $margin [$driver getLocation]]
    # registers outside the macros' rows reach any gap without crossing a
    # macro, and so does a driver there
    if {[llength $gaps] == 0 || ([llength $gaps] == 1 && $own in [list open [lindex $gaps 0]])} {
      continue
    }
    set largest [list apply {{groups a b} {
      expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
    }} $groups]
    if {$own eq "open"} {
      # a driver outside the rows keeps the registers there, or else the
      # largest group
      if {![dict exists $groups open]} {
        set own [lindex [lsort -command $largest $gaps] 0]
      }
    } elseif {$own ni $gaps} {
      # a driver in a gap with none of its registers (a repeater that
      # repair_clock_nets put on the way, in the eighth run 44 um west of its
      # 10 registers, with three register files between them) moves to the
      # centre of its largest group, which it keeps
      set own [lindex [lsort -command $largest $gaps] 0]
      $driver setLocation {*}[group_centre [dict get $groups $own]]
      incr moved
    }
    set input [[$driver findITerm A] getNet]
    foreach gap $gaps {
      if {$gap eq $own} {
        continue
      }
      set members [dict get $groups $gap]
      set name "clock_split_$added"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[group_centre $members]
      $buffer setPlacementStatus PLACED
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      incr added
    }
    incr split
  }
  utl::info FLW 958 "$split clock leaves across macros: $added leaf buffers added, $moved moved"
}
split_leaves [ord::get_db_block]
estimate_parasitics -placement

# the top's own tree, from the core_clk port down to every clock pin that no
# buffer or gate of the tree owns
set block [ord::get_db_block]
proc walk_tree {net node} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      dict lappend ::tree_children $node [$inst getName]
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        walk_tree [$output getNet] [$inst getName]
      }
    } else {
      dict lappend ::tree_sinks $node "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

proc read_tree {block} {
  set ::tree_children [dict create]
  set ::tree_sinks [dict create]
  walk_tree [[$block findBTerm core_clk] getNet] ""
  set ::tree_arrival [dict create]
  foreach name [concat {*}[dict values $::tree_sinks]] {
    dict set ::tree_arrival $name [get_property [get_pins $name] arrival_max_rise]
  }
}

# names as the timer prints them, without escapes
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc register_arrivals {} {
  set arrivals {}
  dict for {name arrival} $::tree_arrival {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend arrivals $arrival
    }
  }
  return [lsort -real $arrivals]
}

# the least extra delay that every sink below a node can take
proc tree_need {node} {
  set need ""
  if {[dict exists $::tree_sinks $node]} {
    foreach name [dict get $::tree_sinks $node] {
      set target [expr {[dict exists $::early_sinks [plain_name $name]] ? $::tree_target - $::early_offset : $::tree_target}]
      set value [expr {max(0.0, $target - [dict get $::tree_arrival $name])}]
      set need [expr {$need eq "" ? $value : min($need, $value)}]
    }
  }
  if {[dict exists $::tree_children $node]} {
    foreach child [dict get $::tree_children $node] {
      set value [tree_need $child]
      if {$value ne ""} {
        set need [expr {$need eq "" ? $value : min($need, $value)}]
      }
    }
  }
  dict set ::tree_needs $node $need
  return $need
}

proc insert_delay {block master inst count} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set location [$inst getLocation]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_$::delay_buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set net $output
    incr ::delay_buffers
  }
  $iterm connect $net
}

# the sinks that hang on a node's net beside its child nodes take a chain of
# their own where they need more than the node gives
proc delay_sinks {block master node own} {
  set need ""
  foreach name [dict get $::tree_sinks $node] {
    set target [expr {[dict exists $::early_sinks [plain_name $name]] ? $::tree_target - $::early_offset : $::tree_target}]
    set value [expr {max(0.0, $target - [dict get $::tree_arrival $name])}]
    set need [expr {$need eq "" ? $value : min($need, $value)}]
  }
  set extra [expr {$need - $own}]
  if {$extra < $::delay_step * 0.6} {
    return
  }
  set net [expr {$node eq "" ? [[$block findBTerm core_clk] getNet] : [[[$block findInst $node] findITerm [expr {[string match ICG* [[[$block findInst $node] getMaster] getName]] ? "GCLK" : "Y"}]] getNet]}]
  set first [[$block findInst [file dirname [lindex [dict get $::tree_sinks $node] 0]]] getLocation]
  set count [expr {int(round($extra / $::delay_step))}]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_$::delay_buffers"
    # the last buffer drives the sinks themselves: a BUFx2 there gave 72.7 ps
    # of clock slew at TT (run record Top closure)
    set buffer [odb::dbInst_create $block [expr {$index == $count - 1 ? $::leaf_master : $master}] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [lindex $first 0] [lindex $first 1]
    $buffer setPlacementStatus PLACED
    set input $output
    incr ::delay_buffers
  }
  foreach name [dict get $::tree_sinks $node] {
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    $iterm disconnect
    $iterm connect $input
  }
}

proc place_delays {block master node} {
  set own [expr {$node eq "" ? 0.0 : [dict get $::tree_needs $node]}]
  if {[dict exists $::tree_sinks $node] && [dict exists $::tree_children $node]} {
    delay_sinks $block $master $node $own
  }
  if {![dict exists $::tree_children $node]} {
    return
  }
  foreach child [dict get $::tree_children $node] {
    set need [dict get $::tree_needs $child]
    if {$need eq ""} {
      continue
    }
    set extra [expr {$need - $own}]
    if {$extra >= $::delay_step * 0.6} {
      insert_delay $block $master [$block findInst $child] [expr {int(round($extra / $::delay_step))}]
    }
    place_delays $block $master $child
  }
}

# registers that take an input port straight in, through buffers alone and
# at most four of them a port: their hold at FF counts from the mean arrival,
# and the link capture registers, clocked 46 ps after it, missed by 9.5 ps
# (run record Top first signoff), so they aim 30 ps earlier than the rest at
# SS, about 20 ps at FF; their setup paths hold a buffer or two
proc direct_captures {net found} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set found [direct_captures [[$inst findITerm Y] getNet] $found]
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found "[$inst getName]/CLK"
    } else {
      return [lappend found logic]
    }
  }
  return $found
}

set ::early_offset 30.0
set ::early_sinks [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" ||
      [regexp {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_)} [$bterm getName]]} {
    continue
  }
  set found [direct_captures [$bterm getNet] {}]
  if {"logic" ni $found && [llength $found] <= 4} {
    foreach name $found {
      dict set ::early_sinks [plain_name $name] 1
    }
  }
}

# balance: the tree builder left the top's registers at 340 to 480 ps at SS,
# the gated branches later than the free ones (run record Top closure). Each
# branch gets a chain of BUFx2 at its input until its sinks reach a common
# target, the 98th percentile of their arrivals at the first pass, and the
# registers that are later stay as they are
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::delay_buffers 0
set ::delay_step 16.0
read_tree $block
set arrivals [register_arrivals]
set ::tree_target [lindex $arrivals [expr {int(0.98 * [llength $arrivals])}]]
utl::info FLW 956 "[llength $arrivals] registers at [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps, target [format %.1f $::tree_target] ps, [dict size $::early_sinks] input capture registers [format %.0f $::early_offset] ps earlier"
for {set pass 0} {$pass < 3} {incr pass} {
  set ::tree_needs [dict create]
  tree_need ""
  place_delays $block $delay_master ""
  estimate_parasitics -placement
  read_tree $block
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 957 "pass $pass: $::delay_buffers delay buffers, registers at [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps, mean [format %.1f $mean] ps"
}

# lane branch: a buffer over the middle of the lanes' clock pins drives one
# for each pair of lanes, and that one a buffer over each lane's pin, tapped
# from the port's net ahead of the tree. The root and pair buffers stand 12
# um into the strip, since at the lanes' edge they sit at the mouths of the
# channels that the nets across the lanes use, and in the seventh run the
# routed wires of the two halves there came out 24 to 32 ps apart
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
set raised [expr {$above + round(12 * $dbu)}]
set root_net [add_buffer $block $buffer lane_clock_root $port_net $middle $raised]
foreach pair {{0 1} {2 3}} side {west east} {
  lassign $pair first second
  set x [expr {([lindex $pins $first 0] + [lindex $pins $second 0]) / 2}]
  set net [add_buffer $block $buffer lane_clock_$side $root_net $x $raised]
  foreach index $pair {
    set lane_net [add_buffer $block $buffer lane_clock_$index $net [lindex $pins $index 0] $above]
    [[lindex $lanes $index] findITerm core_clk] connect $lane_net
  }
}
estimate_parasitics -placement

# balance: a lane's registers see the arrival at its clock pin plus the
# internal latency that its slow timing view gives, midway between its
# earliest and latest register, and that sum is brought to the mean arrival
# at the top's own registers; buffers go ahead of the
# lanes' branch when the lanes are early, and ahead of the tree when late
proc lane_internal_latency {} {
  foreach path $::env(ADDITIONAL_LIBS) {
    if {[string match *are_lane_slow.lib $path]} {
      set handle [open $path]
      set text [read $handle]
      close $handle
      if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early] &&
          [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late]} {
        return [expr {($early + $late) / 2}]
      }
      utl::error FLW 953 "no min_clock_tree_path and max_clock_tree_path in $path"
    }
  }
  utl::error FLW 954 "no slow timing view of are_lane among ADDITIONAL_LIBS"
}

proc register_latency {} {
  read_tree [ord::get_db_block]
  set arrivals [register_arrivals]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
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

source [file join [file dirname [info script]] .. scripts scan_restitch.tcl]
estimate_parasitics -placement

# setup and hold at both corners; each scan input between registers of
# different branches needs a hold buffer, more than the default share of
# 20% of the cells allows
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose

# buffers added since the grid was built join the supplies
global_connect
