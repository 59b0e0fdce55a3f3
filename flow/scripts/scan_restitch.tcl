# scan chains ordered again once the clock tree is built: each chain keeps its
# flops and its ports, and visits its flops leaf by leaf, so that a shift path
# joins two flops of one leaf net but for one path a leaf. Stitched by place
# alone, 1,303 of the top's hold misses at FF were scan inputs between flops of
# different branches (run record Top clock tree)
set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_trace.tcl]

# the scan input of the next flop, or the scan output port, behind a flop's
# QN through repeaters
proc next_in_chain {net} {
  foreach load [loads_of $net] {
    if {[string match *dbBTerm* $load]} {
      if {[string match scan_out* [$load getName]]} {
        return $load
      }
    } elseif {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      return $load
    }
  }
  return ""
}

# a net that lost its loads, and every repeater that drove only it
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![is_repeater $inst]} {
      continue
    }
    set input [[input_of $inst {A}] getNet]
    odb::dbInst_destroy $inst
    if {$input ne "NULL"} {
      remove_dead $input
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the member nearest a point, and the rest
proc take_nearest {members point} {
  set best 0
  set best_distance -1
  set index 0
  foreach inst $members {
    set value [distance [centre $inst] $point]
    if {$best_distance < 0 || $value < $best_distance} {
      set best $index
      set best_distance $value
    }
    incr index
  }
  return [list [lindex $members $best] [lreplace $members $best $best]]
}

set restitched 0
dict for {clock indices} $::env(SCAN_DOMAINS) {
  foreach index $indices {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    # the chain as it stands
    set head [next_in_chain [$in_port getNet]]
    if {$head eq "" || [string match *dbBTerm* $head]} {
      utl::error FLW 923 "scan chain $index has no flop behind scan_in\[$index\]"
    }
    set head_net [$head getNet]
    set flops {}
    set load $head
    while {![string match *dbBTerm* $load]} {
      set inst [$load getInst]
      lappend flops $inst
      if {[llength $flops] > 100000} {
        utl::error FLW 924 "scan chain $index does not reach scan_out\[$index\]"
      }
      set load [next_in_chain [[$inst findITerm QN] getNet]]
      if {$load eq ""} {
        utl::error FLW 924 "scan chain $index breaks after [$inst getName]"
      }
    }
    if {[$load getName] ne "scan_out\[$index\]"} {
      utl::error FLW 925 "scan chain $index ends on [$load getName]"
    }

    # what the last flop drives towards the port alone: the input of the
    # first repeater after the last net with other loads, or the port. A
    # repeater that also drives logic stays on the last flop, whose function
    # it carries; moving it put fab_max_norm[8] in place of fab_max_norm[26]
    # (run record Top closure)
    set tail $out_port
    set net [$out_port getNet]
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_repeater [$driver getInst]]} {
        break
      }
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        break
      }
      set tail [input_of [$driver getInst] {A}]
      set net [$tail getNet]
    }

    # leaves in turn, each the nearest to the last flop placed, and inside a
    # leaf the nearest flop next
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set point [centre [lindex $flops 0]]
    set order {}
    while {[dict size $leaves] > 0} {
      set best ""
      set best_distance -1
      dict for {leaf members} $leaves {
        lassign [take_nearest $members $point] nearest
        set value [distance [centre $nearest] $point]
        if {$best_distance < 0 || $value < $best_distance} {
          set best $leaf
          set best_distance $value
        }
      }
      set members [dict get $leaves $best]
      dict unset leaves $best
      while {[llength $members] > 0} {
        lassign [take_nearest $members $point] nearest members
        lappend order $nearest
        set point [centre $nearest]
      }
    }

    # a chain must not end on the first stage of a synchronizer
    set last [lindex $order end]
    if {[info exists ::env(SCAN_NOT_LAST)] && [string match $::env(SCAN_NOT_LAST) [$last getName]]} {
      set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }

    # stitched again: old scan-only nets and their repeaters go
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    set net $head_net
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net
    foreach name [lsort -unique $old_nets] {
      set old [$block findNet $name]
      if {$old ne "NULL"} {
        remove_dead $old
      }
    }
    utl::info FLW 926 "chain $index on $clock: [llength $order] flops over [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]] leaves"
    incr restitched
  }
}
