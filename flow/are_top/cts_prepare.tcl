# the platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 with its 19
set_wire_rc -clock -layer M5

# each register-file clock pin hangs alone on the clock gate in its wrapper,
# which the tree builder skips, so the gate is sized up as in the lane
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    replace_cell [[$driver getInst] getName] ICGx5_ASAP7_75t_L
  }
}

# a gate whose registers are spread over the strip gets a tree of its own
# three levels deep, which put those registers 296 ps after the nearest ones
# (run record Top clock tree). Such a gate is copied once for each local
# group of its registers, each copy placed at its group's centre, so that
# every gated net is short and the main tree balances the copies as
# ordinary sinks. A group holds 40 registers at most and spans 40 um at
# most: two read-select registers of the clipped output, 125 um from their
# gate, were reached through a chain of four buffers and clocked 95 ps after
# the mean (run record Top closure)
set group_size 40
set group_span [expr {40 * [$block getDbUnitsPerMicron]}]
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }

  # groups by k-means on the registers' places, seeded along the longer side
  set points {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set groups [expr {max(int(ceil([llength $sinks] / double($group_size))), int(ceil($span / double($group_span))))}]
  set groups [expr {min($groups, [llength $sinks])}]
  if {$groups < 2} {
    continue
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set centres {}
  for {set group 0} {$group < $groups} {incr group} {
    set index [lindex $order [expr {int(($group + 0.5) * [llength $points] / $groups)}]]
    lappend centres [lindex $points $index]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $groups {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance -1
      set group 0
      foreach centre $centres {
        set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
        incr group
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres [lmap group_members $members centre $centres {
      if {[llength $group_members] == 0} {
        set centre
      } else {
        set sum_x 0
        set sum_y 0
        foreach member $group_members {
          incr sum_x [lindex $points $member 0]
          incr sum_y [lindex $points $member 1]
        }
        list [expr {$sum_x / [llength $group_members]}] [expr {$sum_y / [llength $group_members]}]
      }
    }]
  }

  # the first group stays on the gate, every other one gets a copy
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  set group 0
  foreach group_members $members centre $centres {
    if {$group == 0 || [llength $group_members] == 0} {
      if {$group == 0} {
        $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [lindex $centre 1]
      }
      incr group
      continue
    }
    set name "[$inst getName]_copy$group"
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [dict get $inputs $pin]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$group"]
    [$copy findITerm GCLK] connect $net
    foreach member $group_members {
      set iterm [lindex $sinks $member]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [lindex $centre 1]
    $copy setPlacementStatus PLACED
    incr copies
    incr group
  }
}
utl::info FLW 950 "$copies clock gate copies for local groups of $group_size registers and 40 um"
detailed_placement

# the tree builder puts the lanes on one branch with the clock gates and
# balances the gates to the lanes' internal latency, which put the gated
# registers 304 ps after the others (run record Top clock tree). The lanes'
# clock pins are taken off the net here and get a branch of their own after
# the tree is built (cts.tcl)
set clock_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] ne $clock_net} {
      utl::error FLW 951 "[$inst getName]/core_clk is not on the core_clk port's net"
    }
    $iterm disconnect
  }
}
