# the top's timing model at one corner (CORNERS names it), from its final
# database, its extracted parasitics and its SDC without a driver on the clocks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set corner [lindex $::env(CORNERS) 0]
read_spef $::env(HANDOFF_DIR)/are_top_$corner.spef

# The port constraints give every input a driver, the clocks too, and the
# model would add the clock driver's delay to every arc. The clocks are left
# out of that command while the SDC is read.
rename set_driving_cell {}
proc set_driving_cell {args} {
  set inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] {
    if {$port ni $inputs} continue
    set port
  }]
  if {[llength $ports]} {
    ::sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# the model carries the tree's latency, and no source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model's clock tree paths take each lane as one register at its clock
# pin, and where a lane is the latest they give the arrival at that pin
# alone, below the minimum; handoff_clock_tree.tcl writes them again from
# flat timing.
write_timing_model -scene $corner $::env(HANDOFF_DIR)/are_top_$corner.lib
