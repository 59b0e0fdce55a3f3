# placed timing at the flow's corner, the worst paths with their depth, the
# global-route congestion and the layout picture of the placed level
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# size
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "placed cells $cells, flops $flops, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%, cell area [format %.0f $area] um2"
report_design_area

# timing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# worst endpoints: start, end, slack and logic depth
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
proc report_paths {title clock_sources args} {
  puts "$title"
  puts [format "%-10s %-5s  %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set pins [lreverse [[$path_end path] pins]]
    set from_register [expr {[get_full_name [lindex $pins 0]] in $clock_sources}]
    set start [get_full_name [lindex $pins [expr {$from_register ? 2 : 0}]]]
    set outputs 0
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr outputs
      }
    }
    set depth [expr {$outputs - $from_register}]
    puts [format "%-10.1f %-5d  %-60s %s" [expr {[$path_end slack] * 1e12}] $depth $start [get_full_name [$path_end pin]]]
  }
}
report_paths "worst endpoints" $clock_sources -group_path_count 30
report_paths "worst endpoints from registers" $clock_sources -group_path_count 30 -from [all_registers]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# congestion at global route, on this session's copy only
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -allow_congestion -verbose

# picture: cells, macros and pins, without the grid, at 0.1 um a pixel so
# that every cell is drawn
if {[env_var_exists_and_non_empty PICTURE]} {
  set script [file join $::env(OBJECTS_DIR) placed_picture.tcl]
  set handle [open $script w]
  puts $handle {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::fit
  }
  puts $handle "save_image -resolution 0.1 $::env(PICTURE)"
  close $handle
  gui::show "source $script" false
}
