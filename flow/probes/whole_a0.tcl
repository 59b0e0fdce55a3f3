# Not part of the build or CI. Run from the repository's root, once the
# clip ECO has written its round-3 state (whole_nofill) or the top is routed
# (whole_a0), as an ORFS run of its own:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/are_top/config.mk WORK_HOME=$PWD/build/flow \
#     NUM_CORES=6 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*' CORNERS="slow fast" \
#     run FLOW_VARIANT=probe RUN_SCRIPT=$PWD/flow/probes/whole_a0.tcl RUN_LOG_NAME_STEM=probe_whole_a0
# It writes no database. Its findings: run record Clipped-group count,
# section The ECO on the A0 with the strap fix and the tip rule.
# diagnostic: the whole-block route's first pass on A0's routed top as the flow wrote it (no DEF round trip)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] ..]/are_top_clip/eco_steps.tcl
read_db $::env(WORK_HOME)/results/asap7/are_top/base/5_route.odb
set block [ord::get_db_block]
set names {}
foreach name {u_scalar/net6559 u_scalar/net7684 clknet_leaf_39_core_clk_regs u_ahb_regs/net6473 net4574 u_run_control/net14877 {u_scalar/issue_a\[1\]} u_scalar/_0020_ {lane_sos_sum\[47\]} u_scalar/_1101_ u_scalar/_0866_} {
  if {[$block findNet $name] ne "NULL"} { lappend names $name }
}
puts "PROBE [llength $names] nets unrouted"
eco_destroy_wires $block $names
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set arguments [list -output_drc $::env(REPORTS_DIR)/probe_whole_a0.rpt -verbose 1 -droute_end_iter 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
puts "PROBE detailed_route $arguments"
detailed_route {*}$arguments
