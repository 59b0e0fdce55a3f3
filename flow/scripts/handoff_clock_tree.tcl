# clock tree latency of one level's timing model at one corner, measured in
# sta on the hand-off netlists and parasitics (the top flat through its
# lanes), then written into the model (HANDOFF_CLOCK_TREE=write) or held
# against it (check)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)
set model $::env(HANDOFF_CLOCK_MODEL)
set role $::env(HANDOFF_CLOCK_TREE)
if {$role ni {write check}} {
  error "HANDOFF_CLOCK_TREE is $role, not write or check"
}

proc need {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}
puts "clock tree $level $corner: $role [need $model]"

# kit cells in the flow's two Vt flavours, and the platform's macros
set kit_corners {slow SS typ TT fast FF}
if {![dict exists $kit_corners $corner]} {
  error "unknown corner $corner"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_[dict get $kit_corners $corner]_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt library at $corner, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty [need $lib_dir/fakeram_256x128.lib]
read_liberty [need $lib_dir/fakeregfile_128x64.lib]

# netlists, and parasitics: the top's first, then the lane's once for every
# instance, as the flat timing script reads them
read_verilog [need $view_dir/are_lane.v]
if {$level eq "are_top"} {
  read_verilog [need $view_dir/are_top.v]
}
link_design $level
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}
read_spef [need $view_dir/${level}_$corner.spef]
if {$level eq "are_top"} {
  set lanes [get_cells -filter "ref_name == are_lane" *]
  if {[llength $lanes] != 4} {
    error "are_top holds [llength $lanes] are_lane instances, not 4"
  }
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] [need $view_dir/are_lane_$corner.spef]
  }
}

# constraints as the models are written from them: no driver on the clocks,
# clocks propagated and no source latency. write_timing_model leaves the
# derates out of every arc (a model written with them is the same byte for
# byte as one written without), so they are taken out here too
rename set_driving_cell {}
proc set_driving_cell {args} {
  set inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] {
    if {$port ni $inputs} continue
    set port
  }]
  if {[llength $ports]} {
    ::sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_sdc [need $::env(HANDOFF_CLOCK_SDC)]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# sinks: every register's clock pin, and each macro's clock pins (the register
# file's write clock has no output arc, so it is no register to sta)
set sinks [all_registers -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_clock] && $pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

# latency of each clock edge at each sink, from the clock's edge at its port,
# least and most over the sinks
sta::worst_slack_cmd max
set figures {}
foreach pin $sinks {
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          $paths finish
          error "unreadable clock tag at [get_full_name $pin]: [$path tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set key [list $clock $edge $side]
        if {![dict exists $figures $key]
            || ($side eq "min" && $latency < [lindex [dict get $figures $key] 0])
            || ($side eq "max" && $latency > [lindex [dict get $figures $key] 0])} {
          dict set figures $key [list $latency [get_full_name $pin]]
        }
      }
      $paths finish
    }
  }
}
set clocks [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]]
if {![llength $clocks]} {
  error "no clock reaches a register of $level"
}
puts "[llength $sinks] sinks; latency from the clock pin without derates (ps):"
foreach clock $clocks {
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![dict exists $figures [list $clock $edge $side]]} {
        error "$clock $edge reaches no sink on the $side side"
      }
      lassign [dict get $figures [list $clock $edge $side]] latency pin
      puts [format "  %-8s %-4s %s %8.2f at %s" $clock $edge $side $latency $pin]
    }
  }
}

# the model's clock pin groups: the text span of each, and of each clock
# tree path group in it
proc closing {text open} {
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "group at $open is not closed"
}

proc pin_span {text clock} {
  if {![regexp -indices "pin\\(\"?$clock\"?\\)\\s*\\\{" $text span]} {
    return {}
  }
  set open [lindex $span 1]
  return [list [lindex $span 0] [closing $text $open]]
}

proc tree_values {group} {
  set values {}
  foreach edge {rise fall} {
    if {![regexp "cell_$edge\\(scalar\\)\\s*\\\{\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)" $group -> value]} {
      return {}
    }
    dict set values $edge $value
  }
  return $values
}

proc tree_groups {text start end} {
  set groups {}
  set index $start
  while {[regexp -indices -start $index {timing\s*\(\s*\)\s*\{} $text span] && [lindex $span 0] < $end} {
    set close [closing $text [lindex $span 1]]
    set group [string range $text [lindex $span 0] $close]
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $group -> side]} {
      dict set groups $side [list [lindex $span 0] $close]
    }
    set index [expr {$close + 1}]
  }
  return $groups
}

proc tree_group {side rise fall} {
  return [format "timing() \{\n        timing_sense : positive_unate;\n        timing_type : %s_clock_tree_path;\n        cell_rise(scalar) \{\n          values(\"%.5f\");\n        \}\n        cell_fall(scalar) \{\n          values(\"%.5f\");\n        \}\n      \}" $side $rise $fall]
}

set handle [open $model]
set text [read $handle]
close $handle

# write: each clock's groups replaced, or added where the model has none,
# later spans first so that earlier ones stay valid
if {$role eq "write"} {
  set spans {}
  foreach clock $clocks {
    set span [pin_span $text $clock]
    if {![llength $span]} {
      error "$model has no pin $clock"
    }
    lappend spans [list $clock {*}$span]
  }
  foreach entry [lsort -integer -decreasing -index 1 $spans] {
    lassign $entry clock start end
    set groups [tree_groups $text $start $end]
    foreach side {min max} {
      if {[dict exists $groups $side]} {
        set values [tree_values [string range $text {*}[dict get $groups $side]]]
        puts "  $clock ${side}_clock_tree_path as written by write_timing_model: rise [dict get $values rise], fall [dict get $values fall]"
      }
    }
    set replacements {}
    set added ""
    foreach side {min max} {
      set rise [lindex [dict get $figures [list $clock rise $side]] 0]
      set fall [lindex [dict get $figures [list $clock fall $side]] 0]
      set group [tree_group $side $rise $fall]
      if {[dict exists $groups $side]} {
        lappend replacements [list {*}[dict get $groups $side] $group]
      } else {
        append added "  $group\n    "
      }
    }
    if {$added ne ""} {
      lappend replacements [list $end [expr {$end - 1}] $added]
    }
    foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
      lassign $replacement first last group
      set text "[string range $text 0 [expr {$first - 1}]]$group[string range $text [expr {$last + 1}] end]"
    }
  }
  set source [expr {$level eq "are_top" ? "flat through the lanes" : "on the final layout"}]
  set note "clock tree paths: least and most clock arrival at the registers in sta $source, without derates, as the arcs"
  if {![regsub {comment\s*:\s*"[^"]*";} $text "comment                        : \"$note\";" text]} {
    error "no comment attribute in $model"
  }
  set handle [open $model.new w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $model.new $model
  puts "clock tree $level $corner: written into $model"
  exit 0
}

# check: both groups of every clock, max not below min, and each within 1 ps
# of the measured arrival
set misses {}
foreach clock $clocks {
  set span [pin_span $text $clock]
  if {![llength $span]} {
    lappend misses "$clock: no pin in the model"
    continue
  }
  set groups [tree_groups $text {*}$span]
  set model_values {}
  foreach side {min max} {
    if {![dict exists $groups $side]} {
      lappend misses "$clock: no ${side}_clock_tree_path"
      continue
    }
    set values [tree_values [string range $text {*}[dict get $groups $side]]]
    if {![llength $values]} {
      error "unreadable ${side}_clock_tree_path of $clock in $model"
    }
    dict set model_values $side $values
  }
  if {[dict size $model_values] != 2} {
    continue
  }
  foreach edge {rise fall} {
    set low [dict get $model_values min $edge]
    set high [dict get $model_values max $edge]
    puts [format "  %-8s %-4s model %8.2f to %8.2f, sta %8.2f to %8.2f" $clock $edge $low $high \
      [lindex [dict get $figures [list $clock $edge min]] 0] [lindex [dict get $figures [list $clock $edge max]] 0]]
    if {$high < $low} {
      lappend misses [format "%s %s: max_clock_tree_path %.2f below min_clock_tree_path %.2f ps" $clock $edge $high $low]
    }
    foreach side {min max} value [list $low $high] {
      set measured [lindex [dict get $figures [list $clock $edge $side]] 0]
      if {abs($value - $measured) > 1.0} {
        lappend misses [format "%s %s: %s_clock_tree_path %.2f ps, sta %.2f ps" $clock $edge $side $value $measured]
      }
    }
  }
}
if {[llength $misses]} {
  puts "clock tree $level $corner: FAIL"
  foreach miss $misses {
    puts "  $miss"
  }
  exit 1
}
puts "clock tree $level $corner: PASS"
