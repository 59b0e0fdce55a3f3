# chains stitched by location, each within one clock domain: SCAN_DOMAINS
# names each clock port with the chain indices that it owns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

source [file join [file dirname [info script]] scan_trace.tcl]

# the tie (and any buffer after it) that drove a scan output
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_DOMAINS) $root]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$root', which owns no scan chain"
  }
  dict lappend flops $root $inst
}

dict for {clock indices} $::env(SCAN_DOMAINS) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 921 "no scan flops on $clock"
  }
  set members [dict get $flops $clock]

  # columns of equal count from west to east, one a chain; inside a column,
  # bands of 5.4 um from north to south, walked east and west in turn
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]}]]
  set count [llength $by_x]
  set chains [llength $indices]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lrange $by_x $first $last]

    set keyed {}
    foreach item $column {
      lassign $item inst x y
      set row [expr {-($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

    # a chain must not end on the first stage of a synchronizer
    set tail [lindex $order end]
    if {[info exists ::env(SCAN_NOT_LAST)] && [string match $::env(SCAN_NOT_LAST) [$tail getName]]} {
      set order [lreplace $order end-1 end $tail [lindex $order end-1]]
    }

    set index [lindex $indices $chain]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $qn connect $net
      }
    }

    # the RTL ties scan_out low: hand the port to the last flop
    set out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out getNet]
    $out disconnect
    $out connect $net
    remove_dead_driver $tie_net
    utl::info FLW 922 "chain $index on $clock: [llength $order] flops"
  }
}
