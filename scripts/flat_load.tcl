cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

# inputs
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set out_dir [setting FLAT_OUT build/flatsta]
file mkdir $out_dir
set top_results [setting FLAT_TOP_RESULTS build/flow/results/asap7/are_top/base]
set lane_results [setting FLAT_LANE_RESULTS build/flow/results/asap7/are_lane/base]
set top_netlist [need [setting FLAT_TOP_NETLIST $top_results/6_final.v]]
set lane_netlist [need [setting FLAT_LANE_NETLIST $lane_results/6_final.v]]
set top_spef [setting FLAT_TOP_SPEF $top_results/6_final.spef]
set lane_spef [need [setting FLAT_LANE_SPEF $lane_results/6_final.spef]]
set sdc_files {func constraints/are_top.sdc shift constraints/are_top_shift.sdc}
if {![dict exists $sdc_files $mode]} {
  error "unknown mode $mode"
}
set sdc [need [setting FLAT_SDC [dict get $sdc_files $mode]]]
puts "flat are_top: corner $corner, mode $mode"
puts "  top $top_netlist [expr {$top_spef eq {} ? {(no spef)} : $top_spef}]"
puts "  lane $lane_netlist $lane_spef"
puts "  sdc $sdc"

# kit cells in the flow's two Vt flavours, and the platform's macros, whose
# views are typical only
set kit_corners {slow SS fast FF}
if {![dict exists $kit_corners $corner]} {
  error "unknown corner $corner"
}
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_[dict get $kit_corners $corner]_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt library at $corner, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries [need $lib_dir/fakeram_256x128.lib] [need $lib_dir/fakeregfile_128x64.lib]

# The condition on the clock gates' falling-only arc is taken out of a copy
# of the library, as sign-off does. With scan_en held at 1 it disables the
# default arc, so a gate passes no rising edge and every gated register goes
# untimed in shift.
file mkdir $out_dir/liberty
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set fixed [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$fixed} {
      error "no clock gate arc to correct in $library"
    }
    set library $out_dir/liberty/[file tail $library]
    set handle [open $library.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $library.[pid] $library
  }
  read_liberty $library
}

# netlists of both levels
read_verilog $lane_netlist
read_verilog $top_netlist
link_design are_top
set lanes [lsort [lmap cell [get_cells -filter "ref_name == are_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  error "are_top holds [llength $lanes] are_lane instances, not 4"
}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}

# the text that a command prints; an error in it still stops the session
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# parasitics: the top's first, then the lane's once for every instance. Read
# after a lane's, the top's SPEF would replace the lane's part of every net
# that crosses the boundary, and the annotation report would show it as partial
set parasitic_misses {}
set spefs {}
if {$top_spef eq ""} {
  lappend parasitic_misses "no parasitics at the top"
} else {
  lappend spefs [need $top_spef] {}
}
foreach lane $lanes {
  lappend spefs $lane_spef $lane
}
foreach {spef path} $spefs {
  set text [capture {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }]
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} {
    set source [expr {$path eq "" ? $spef : "$spef for $path"}]
    puts "[llength $warnings] warnings reading $source, the first:"
    puts [join [lrange $warnings 0 4] \n]
    lappend parasitic_misses "[llength $warnings] warnings reading $source"
  }
}

# every driver with a load is annotated, whole
set text [capture { report_parasitic_annotation -report_unannotated }]
set section ""
set bare 0
set partial {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partially unannotated"} {
      lappend partial $name
    } elseif {$section eq "unannotated"} {
      set driver [sta::find_pin $name]
      if {$driver eq "NULL"} {
        error "unreadable driver $name in the parasitic annotation report"
      }
      set net [$driver net]
      if {$net eq "NULL" && [$driver term] ne "NULL"} {
        set net [[$driver term] net]
      }
      if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        incr bare
        lappend parasitic_misses "$name drives a net without parasitics"
      }
    }
  }
}
if {![info exists counts] || [dict size $counts] != 2 || [llength $partial] != [dict get $counts "partially unannotated"]} {
  error "unreadable parasitic annotation report: [string range $text 0 200]"
}
if {[llength $partial]} {
  lappend parasitic_misses "[llength $partial] drivers with part of their loads without parasitics: [lrange $partial 0 4]"
}
puts "parasitics: [dict get $counts unannotated] drivers without them ([expr {[dict get $counts unannotated] - $bare}] drive no load), [llength $partial] with part of their loads"

# constraints of the mode on the built tree. They are read with the registers
# inside the lanes and the macros hidden, so that the port budgets count from
# the mean arrival at the top's own registers, as in the top's sign-off, which
# sees the lanes and the macros as cells without a clock tree.
proc top_registers_only {script} {
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set kept {}
    foreach object [::sta::all_registers_flat {*}$args] {
      set inst [expr {[sta::object_type $object] eq "Pin" ? [$object instance] : $object}]
      if {![string match u_lane*/* [get_full_name $inst]] && ![string match fake* [[$inst cell] name]]} {
        lappend kept $object
      }
    }
    return $kept
  }
  set failed [catch {uplevel 1 $script} message options]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
  return -options $options $message
}
set ::clock_tree_built 1
top_registers_only {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
