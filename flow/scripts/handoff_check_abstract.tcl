# reads the abstract back beside the final database that it was written
# from: its outline, and every pin with its direction, layer and place
read_db $::env(HANDOFF_ODB)
read_lef $::env(HANDOFF_DIR)/are_top.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] eq "are_top"} {
      lappend masters $master
    }
  }
}
if {[llength $masters] != 1} {
  error "the abstract gives [llength $masters] masters named are_top"
}
set master [lindex $masters 0]
if {![$master isBlock]} {
  lappend misses "are_top is of class [$master getType], not BLOCK"
}

# outline
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set lef_width [expr {[$master getWidth] / double($dbu)}]
set lef_height [expr {[$master getHeight] / double($dbu)}]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend misses "outline $lef_width x $lef_height um, the die $width x $height um"
}

# pins
proc boxes {shapes} {
  lsort [lmap shape $shapes {
    list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  }]
}
set terms {}
foreach bterm [$block getBTerms] {
  dict set terms [$bterm getName] $bterm
}
set pins {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] $mterm
}
foreach name [dict keys $terms] {
  if {![dict exists $pins $name]} {
    lappend misses "port $name has no pin in the abstract"
  }
}
set placed 0
dict for {name mterm} $pins {
  if {![dict exists $terms $name]} {
    lappend misses "pin $name is no port of the layout"
    continue
  }
  set bterm [dict get $terms $name]
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend misses "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    lappend drawn {*}[$bpin getBoxes]
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    lappend written {*}[$mpin getGeometry]
  }
  if {[boxes $drawn] ne [boxes $written]} {
    lappend misses "pin $name at [boxes $written], the port at [boxes $drawn]"
  } else {
    incr placed
  }
}

# supplies and blockages
set supplies {}
dict for {name mterm} $pins {
  if {[$mterm getSigType] in {POWER GROUND}} {
    set count 0
    foreach mpin [$mterm getMPins] {
      incr count [llength [$mpin getGeometry]]
    }
    lappend supplies "$name [$mterm getSigType] $count shapes"
  }
}
set blocked [lsort -unique [lmap shape [$master getObstructions] {[$shape getTechLayer] getName}]]

puts "abstract: $lef_width x $lef_height um, [dict size $pins] pins, $placed signal pins at their ports' places"
puts "supply pins: [join $supplies {, }]"
puts "obstructions on [join $blocked { }]"
if {[llength $misses]} {
  puts "abstract: FAIL"
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  if {[llength $misses] > 20} {
    puts "  and [expr {[llength $misses] - 20}] more"
  }
  exit 1
}
puts "abstract: read back"
