# the constraints of one mode (HANDOFF_MODE, from the files HANDOFF_SDC names)
# as the final layout resolves them, written out for a reader without the
# project. Every corner is loaded, so that each port budget counts from the
# register nearest the mean clock arrival at all of them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_DIR)/are_top_$corner.spef
}

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_DIR)/are_top_$::env(HANDOFF_MODE).sdc
