source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_steps.tcl]

# the ECO's database after its global route, with the nets to route, the
# changed cells and the fillers that it took out
read_db $::env(RESULTS_DIR)/6_eco_groute.odb
source $::env(RESULTS_DIR)/6_eco_groute.tcl
set block [ord::get_db_block]

eco_reroute $block $touched $::env(REPORTS_DIR)/6_eco_drc.rpt
eco_restore_fillers $block $fillers $changes
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
