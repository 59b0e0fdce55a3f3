# the placed level against its committed constraints, macros and grid; any
# miss ends the run with an error
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set misses {}
set block [ord::get_db_block]

# constraints as committed: no name may match nothing
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-[0-9]+\].*(not found|no valid objects)} $line]} {
    lappend misses "constraint matches nothing: $line"
  }
}

# endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts $messages
if {[string trim $messages] ne ""} {
  lappend misses "check_setup: [lindex [split [string trim $messages] "\n"] 0]"
}

# macros: placed and fixed, on the grid, inside the core, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend misses "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
set violations [check_placement -verbose]
if {$violations > 0} {
  lappend misses "check_placement: $violations violations"
}

# supplies: every supply pin on a net of its kind, and each grid in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open > 0} {
  lappend misses "$open supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend misses "check_power_grid $net: $message"
  }
}

foreach miss $misses {
  puts "MISS: $miss"
}
if {[llength $misses] > 0} {
  utl::error FLW 950 "[llength $misses] checks of the placed [$block getName] failed"
}
utl::info FLW 951 "placed [$block getName]: constraints, endpoints, macros and supplies hold"
