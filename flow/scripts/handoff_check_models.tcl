# reads the abstract and the timing models of every corner back, times them
# at the top of a wrapper that holds one are_top against a small SDC, and
# holds their clock tree paths and the lane's to sta on the layout
set view_dir $::env(HANDOFF_DIR)
read_lef $::env(TECH_LEF)
read_lef $view_dir/are_top.lef
set corners {slow typ fast}
set misses {}

# ports, from the hand-off netlist
proc netlist_ports {path} {
  set handle [open $path]
  set ports {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      lappend ports [list $name $direction $high $low]
    }
  }
  close $handle
  if {![llength $ports]} {
    error "no port declarations in $path"
  }
  return $ports
}
set ports [netlist_ports $view_dir/are_top.v]
set bits {}
foreach port $ports {
  lassign $port name direction high low
  if {$high eq ""} {
    dict set bits $name $direction
  } else {
    for {set index $low} {$index <= $high} {incr index} {
      dict set bits "$name\[$index\]" $direction
    }
  }
}

# the models, one corner each
define_corners {*}$corners
foreach corner $corners {
  set model $view_dir/are_top_$corner.lib
  read_liberty -corner $corner $model
  set handle [open $model]
  set header [read $handle 4000]
  close $handle
  regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature
  puts "model $corner: [file size $model] bytes, $voltage V, $temperature C"
}
set model_pins [get_lib_pins -quiet are_top/are_top/*]
if {![llength $model_pins]} {
  error "no cell are_top in the models"
}

# wrapper with the netlist's ports
set wrapper $::env(OBJECTS_DIR)/handoff_wrapper.v
set handle [open $wrapper w]
puts $handle "module handoff_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction high low
  puts $handle "  $direction [expr {$high eq {} ? {} : "\[$high:$low\] "}]$name;"
}
puts $handle "  are_top u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design handoff_wrapper

# every port of the netlist in the model and on the linked instance
set unlinked {}
dict for {bit direction} $bits {
  if {![llength [get_lib_pins -quiet "are_top/are_top/$bit"]] || ![llength [get_pins -quiet "u_block/$bit"]]} {
    lappend unlinked $bit
  }
}
if {[llength $unlinked]} {
  lappend misses "[llength $unlinked] ports of the netlist not in the model: [lrange $unlinked 0 4]"
}
puts "ports: [dict size $bits] in the netlist, [expr {[dict size $bits] - [llength $unlinked]}] of them in the model"

# small SDC: both clocks at the periods of the revision's constraints, and
# every data port at zero delay from the edge at the clock pin on both
# clocks, so that the model's arcs decide which clock times a port. The
# clocks are asynchronous, and the paths between them that the zero delays
# would make exist only in this SDC. The clocks are propagated, because an
# ideal clock takes the model's own clock tree latency off every arc from
# the clock.
set handle [open $::env(HANDOFF_MODEL_SDC)]
set constraints [read $handle]
close $handle
foreach clock {core_clk fab_clk} {
  if {![regexp "create_clock -name $clock -period (\\S+) " $constraints -> period] || ![string is double -strict $period]} {
    error "no period of $clock in $::env(HANDOFF_MODEL_SDC)"
  }
  create_clock -name $clock -period $period [get_ports $clock]
  puts "$clock: $period ps"
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group fab_clk
set data_inputs [all_inputs -no_clocks]
foreach clock {core_clk fab_clk} {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# worst slack of each interface, at every corner; every interface has a
# setup arc, and the resets have no hold check
proc worst {side direction ports corner} {
  set end [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $end $ports -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}
set groups {}
dict for {bit direction} $bits {
  if {$bit in {core_clk fab_clk}} {
    continue
  }
  if {[string match *_rst_n $bit]} {
    set prefix reset
  } else {
    regexp {^([a-z]+)_} $bit -> prefix
  }
  dict lappend groups "$prefix ${direction}s" $bit
}
puts [format "%-16s %6s  %-26s %-26s" interface ports "setup slack slow/typ/fast" "hold slack slow/typ/fast"]
dict for {group names} $groups {
  set direction [lindex [dict get $bits [lindex $names 0]] 0]
  set row {}
  foreach side {max min} {
    set figures {}
    foreach corner $corners {
      set slack [worst $side $direction [get_ports $names] $corner]
      if {$slack eq ""} {
        if {$side eq "max"} {
          lappend misses "$group: no setup path at $corner"
        }
        lappend figures -
      } else {
        lappend figures [format %.1f $slack]
      }
    }
    lappend row [join $figures /]
  }
  puts [format "%-16s %6d  %-26s %-26s" $group [llength $names] {*}$row]
}

# ports that no arc of the model reaches
set bare {}
dict for {bit direction} $bits {
  if {$bit in {core_clk fab_clk}} {
    continue
  }
  if {[worst max $direction [get_ports $bit] slow] eq "" && [worst min $direction [get_ports $bit] slow] eq ""} {
    lappend bare $bit
  }
}
puts "ports without an arc: [llength $bare] ([join $bare { }])"

# the corners' delays differ in the right order, as they would not if the
# views had been written in one session with several corners loaded
set overall {}
foreach corner $corners {
  lappend overall [worst max output [all_outputs] $corner]
}
puts "worst setup slack at the outputs, slow/typ/fast: [join $overall /]"
lassign $overall slow typ fast
if {"" in $overall || !($slow < $typ && $typ < $fast)} {
  lappend misses "setup slack not ordered slow < typ < fast: [join $overall /]"
}

# clock tree paths of the top's models and of the lane's views at every
# corner, against sta on the hand-off netlists and parasitics, the top flat
# through its lanes; each in an sta session of its own
set tree_script [file join [file dirname [file normalize [info script]]] handoff_clock_tree.tcl]
foreach corner $corners {
  foreach level {are_lane are_top} {
    set ::env(HANDOFF_CLOCK_TREE) check
    set ::env(HANDOFF_LEVEL) $level
    set ::env(HANDOFF_CORNER) $corner
    if {$level eq "are_top"} {
      set ::env(HANDOFF_CLOCK_SDC) $::env(HANDOFF_MODEL_SDC)
      set ::env(HANDOFF_CLOCK_MODEL) $view_dir/are_top_$corner.lib
    } else {
      set ::env(HANDOFF_CLOCK_SDC) $::env(HANDOFF_LANE_SDC)
      set ::env(HANDOFF_CLOCK_MODEL) $::env(LANE_VIEWS)/are_lane_$corner.lib
    }
    catch {exec $::env(OPENSTA_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $tree_script 2>@1} output
    puts $output
    if {![regexp -line "^clock tree $level $corner: (PASS|FAIL)$" $output -> verdict]} {
      lappend misses "clock tree $level $corner: no verdict from sta"
    } elseif {$verdict eq "FAIL"} {
      set lines [split $output \n]
      set start [lsearch -exact $lines "clock tree $level $corner: FAIL"]
      foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[string match "  *" $line]} {
          lappend misses "$level $corner [string trim $line]"
        }
      }
    }
  }
}

if {[llength $misses]} {
  puts "models: FAIL"
  foreach miss $misses {
    puts "  $miss"
  }
  exit 1
}
puts "models: read back"
