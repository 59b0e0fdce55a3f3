# Not part of the build or CI. Run from the repository's root, once the
# clip ECO has written its round-3 state (whole_nofill, whole_destroy_all) or the top is
# routed (whole_a0), as an ORFS run of its own:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/are_top/config.mk WORK_HOME=$PWD/build/flow \
#     NUM_CORES=7 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*' CORNERS="slow fast" \
#     run FLOW_VARIANT=clip RUN_SCRIPT=$PWD/flow/probes/whole_destroy_all.tcl RUN_LOG_NAME_STEM=probe_whole_destroy_all
# It writes no database. Its findings: run record Clipped-group count,
# section The ECO on the A0 with the strap fix and the tip rule.
# diagnostic: the clip ECO's whole-block route of round 3 with every signal net's wires destroyed
# and the guides kept, all passes (a detailed route of the whole die from the ECO's global route)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] ..]/are_top_clip/eco_steps.tcl
source $::env(RESULTS_DIR)/6_eco_groute.tcl
read_db $::env(RESULTS_DIR)/6_eco_groute.odb
set block [ord::get_db_block]
eco_rewire $block $::env(RESULTS_DIR)/6_eco_groute.def
set n 0
foreach inst [$block getInsts] { if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} { incr n } }
puts "PROBE fillers in database: $n"
set names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend names [$net getName]
  }
}
puts "PROBE [llength $names] nets' wires destroyed"
eco_destroy_wires $block $names
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -output_drc $::env(REPORTS_DIR)/probe_whole_destroy_all.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
puts "PROBE detailed_route $arguments"
detailed_route {*}$arguments
