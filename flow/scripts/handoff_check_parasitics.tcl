# reads one level's hand-off netlist and its parasitics at one corner back
# (HANDOFF_LEVEL, CORNERS), and at the top also the constraints of one mode
# (HANDOFF_MODE), which must read without a warning
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set level $::env(HANDOFF_LEVEL)
set corner [lindex $::env(CORNERS) 0]
set view_dir $::env(HANDOFF_DIR)
set misses {}

# the text that a command prints; an error in it still stops the session,
# after the text
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    return -options $options $message
  }
  return $text
}
proc warnings {text} {
  regexp -all -inline -line {^\[?(?:WARNING|Warning).*$} $text
}

# physical views, the lane's own abstract only at the top
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {$level eq "are_top" || [file tail $lef] ne "are_lane.lef"} {
    read_lef $lef
  }
}
read_verilog $view_dir/$level.v
link_design $level

# parasitics
set spef $view_dir/${level}_$corner.spef
set text [capture { read_spef $spef }]
set found [warnings $text]
if {[llength $found]} {
  puts [join [lrange $found 0 4] \n]
  lappend misses "[llength $found] warnings reading $spef"
}
set text [capture { report_parasitic_annotation }]
if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "unreadable parasitic annotation report: [string range $text 0 200]"
}
set nets [llength [get_nets -hierarchical *]]
puts "$level $corner: [file size $spef] bytes, $nets nets; drivers without parasitics $bare, with part of them $partial"
if {$partial > 0} {
  lappend misses "$partial drivers with part of their loads without parasitics"
}

# drivers without parasitics that drive a load
if {$bare > 0} {
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set loaded {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [sta::find_pin $name]
      if {$driver eq "NULL"} {
        set driver [sta::find_port [sta::top_instance] $name]
        set net [expr {$driver eq "NULL" ? "NULL" : [get_nets -quiet -of_objects [get_ports $name]]}]
      } else {
        set net [$driver net]
      }
      if {$net ni {NULL {}} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
  }
  puts "drivers of a load without parasitics: [llength $loaded] [lrange $loaded 0 4]"
  if {[llength $loaded]} {
    lappend misses "[llength $loaded] drivers of a load without parasitics: [lrange $loaded 0 4]"
  }
}

# constraints of the mode
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne ""} {
  set sdc $view_dir/are_top_$::env(HANDOFF_MODE).sdc
  set text [capture { read_sdc $sdc }]
  set found [warnings $text]
  if {[llength $found]} {
    puts [join [lrange $found 0 4] \n]
    lappend misses "[llength $found] warnings reading $sdc"
  }
  set text [capture { check_setup -unconstrained_endpoints }]
  set free 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> free
  set figures {}
  foreach side {max min} {
    set worst [capture "report_worst_slack -$side -digits 1"]
    set total [capture "report_tns -$side -digits 1"]
    if {![regexp "worst slack $side (\\S+)" $worst -> worst] || ![regexp "tns $side (\\S+)" $total -> total]} {
      error "unreadable slack report: $worst $total"
    }
    lappend figures $worst $total
  }
  puts "$::env(HANDOFF_MODE) at $corner: setup WNS [lindex $figures 0] TNS [lindex $figures 1] ps,\
    hold WNS [lindex $figures 2] TNS [lindex $figures 3] ps, $free unconstrained endpoints"
}

if {[llength $misses]} {
  puts "parasitics: FAIL"
  foreach miss $misses {
    puts "  $miss"
  }
  exit 1
}
puts "parasitics: read back"
