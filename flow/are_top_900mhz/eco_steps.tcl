source [file join [file dirname [file normalize [info script]]] ../are_top/eco_steps.tcl]

# spacing to a supply shape is taken as a short with it: in the grade's
# first hold ECO the router left an M3 wire of u_link_rx/_0750_ 15 nm from a
# VSS via's M3 landing in each of seven rounds (run record 900 MHz top),
# where 1.0's step blocks only the shapes in shorts
rename eco_supply_obstructions eco_supply_obstructions_in_shorts
proc eco_supply_obstructions {block report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regsub -all {violation type: Metal Spacing} $text {violation type: Short} text]
  set copy [file rootname $report]_supply.rpt
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  if {$count} {
    utl::info FLW 1040 "$count spacing violations read as shorts for supply obstructions"
  }
  return [eco_supply_obstructions_in_shorts $block $copy]
}
