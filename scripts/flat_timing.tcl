source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set stem $out_dir/timing_${mode}_${corner}
set misses $parasitic_misses

# every register clocked once, and no loop
set text [capture { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }]
if {[string trim $text] ne ""} {
  puts $text
  lappend misses "check_setup: [lindex [split [string trim $text] \n] 0]"
}

# every endpoint constrained; in shift, scan_en blocks some functional inputs
set text [capture { check_setup -verbose -unconstrained_endpoints }]
set listed 0
set free {}
foreach line [split $text \n] {
  if {[regexp {^  (\S+)$} $line -> pin]} {
    incr listed
    if {!($mode eq "shift" && [string match */D $pin])} {
      lappend free $pin
    }
  }
}
if {[string trim $text] ne ""} {
  puts $text
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] || $count != $listed} {
    error "unreadable check_setup report: [string range $text 0 200]"
  }
}
if {[llength $free]} {
  lappend misses "[llength $free] unconstrained endpoints: [lrange $free 0 4]"
}

# references of the port budgets
foreach clock {core_clk fab_clk} {
  puts [format "%s mean arrival %.2f ps at the top's registers, %.2f ps at every level" $clock \
    [top_registers_only { mean_clock_arrival $clock }] [mean_clock_arrival $clock]]
}

# one number from a report
proc figure {command pattern} {
  set text [capture $command]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    error "unreadable report of '$command': $text"
  }
  return $value
}

# worst and total slack of each check
set figures {}
foreach {check side} {setup max hold min} {
  set worst [figure "report_worst_slack -$side -digits 2" "worst slack $side (\\S+)"]
  set total [figure "report_tns -$side -digits 2" "tns $side (\\S+)"]
  dict set figures ${check}_wns_ps $worst
  dict set figures ${check}_tns_ps $total
  puts [format "%-5s WNS %9.2f ps  TNS %12.2f ps" $check $worst $total]
  if {$worst < 0.0 || $total < 0.0} {
    lappend misses "$check WNS $worst ps, TNS $total ps"
  }
}

# the level of a pin: the top, or a lane
proc level {name} {
  if {[string match u_lane*/* $name]} {
    return lane
  }
  return top
}

# startpoints and endpoints at each level
set points {}
foreach pin [concat [all_registers -clock_pins] [all_inputs]] {
  dict lappend points [level [get_full_name $pin]]_from $pin
}
foreach pin [sta::endpoints] {
  dict lappend points [level [get_full_name $pin]]_to $pin
}

# the worst path between each pair of levels, and the worst endpoints
puts "worst path between levels (ps):"
foreach {check side} {setup max hold min} {
  foreach from {top lane} {
    foreach to {top lane} {
      set ends [find_timing_paths -path_delay $side -from [dict get $points ${from}_from] \
        -to [dict get $points ${to}_to] -group_path_count 1 -sort_by_slack]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        puts [format "  %-5s %-4s to %-4s %9.2f  %s -> %s" $check $from $to [get_property $end slack] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      } else {
        puts [format "  %-5s %-4s to %-4s no path" $check $from $to]
      }
    }
  }
}
set table [open $stem.paths w]
foreach {check side} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $table [format "%-5s %9.2f  %-4s to %-4s %s -> %s" $check [get_property $end slack] [level $from] [level $to] $from $to]
  }
}
close $table
foreach {check side} {setup max hold min} {
  set text [capture {
    report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }]
  set handle [open $stem.$check.rpt w]
  puts $handle $text
  close $handle
}

set handle [open $stem.figures w]
dict for {name value} $figures {
  puts $handle "$name $value"
}
close $handle

if {[llength $misses]} {
  puts "flat timing $mode $corner: FAIL"
  foreach miss $misses {
    puts "  $miss"
  }
  exit 1
}
puts "flat timing $mode $corner: PASS"
