# clocks of the functional mode
set ::env(FLAT_MODE) func
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# core_clk targets; fab_clk has none
set insertion_limit 595.0
set skew_limit 100.0

# clock pins: every register's, and each macro's clock pins (the register
# file's write clock has no output arc, so it is no register to sta)
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set macro_names [lmap cell $macros {get_full_name $cell}]

# insertion of the rising edge at each pin, midway between the early and the
# late arrival, so that the constraints' 5% derates cancel; a first slack
# query makes sta find the arrivals
sta::worst_slack_cmd max
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        $paths finish
        error "unreadable clock tag at $name: [$path tag]"
      }
      dict lappend times $clock [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![dict size $times]} {
    lappend unclocked $name
  }
  dict for {clock values} $times {
    if {[llength $values] != 2} {
      error "$name has [llength $values] arrivals of $clock"
    }
    dict set arrivals $clock $name [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
}

# the group of a pin: its level, and whether it is a macro's
proc group {name} {
  set level top
  regexp {^(u_lane\d+)/} $name -> level
  if {[file dirname $name] in $::macro_names} {
    return "$level macros"
  }
  return "$level registers"
}

# count, least, most, mean and spread
proc statistics {values} {
  set sorted [lsort -real $values]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

set misses $parasitic_misses
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] clock pins reached by no clock: [lrange $unclocked 0 4]"
}
set report [open $out_dir/clock_$corner.pins w]
set figures [open $out_dir/clock_$corner.figures w]
foreach clock {core_clk fab_clk} {
  if {![dict exists $arrivals $clock]} {
    lappend misses "$clock reaches no clock pin"
    continue
  }
  set groups {}
  dict for {name time} [dict get $arrivals $clock] {
    dict lappend groups [group $name] $time
    puts $report [format "%s %8.2f %s" $clock $time $name]
  }
  puts "$clock at $corner (ps):"
  puts [format "  %-22s %6s %8s %8s %8s %8s" group pins min max mean skew]
  foreach name [lsort [dict keys $groups]] {
    puts [format "  %-22s %6d %8.2f %8.2f %8.2f %8.2f" $name {*}[statistics [dict get $groups $name]]]
  }
  lassign [statistics [dict values [dict get $arrivals $clock]]] count low high mean skew
  puts [format "  %-22s %6d %8.2f %8.2f %8.2f %8.2f" "every level" $count $low $high $mean $skew]
  puts $figures [format "%s_insertion_min_ps %.2f\n%s_insertion_max_ps %.2f\n%s_insertion_mean_ps %.2f\n%s_skew_ps %.2f" \
    $clock $low $clock $high $clock $mean $clock $skew]
  set sorted [lsort -real -stride 2 -index 1 [dict get $arrivals $clock]]
  puts "  earliest [lindex $sorted 0], latest [lindex $sorted end-1]"
  if {$clock eq "core_clk"} {
    if {$high > $insertion_limit} {
      lappend misses [format "core_clk insertion %.2f ps, over %.0f ps" $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "core_clk skew %.2f ps, over %.0f ps" $skew $skew_limit]
    }
  }
}
close $report
close $figures

if {[llength $misses]} {
  puts "flat clock $corner: FAIL"
  foreach miss $misses {
    puts "  $miss"
  }
  exit 1
}
puts "flat clock $corner: PASS"
