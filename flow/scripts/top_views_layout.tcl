read_db $::env(HANDOFF_ODB)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/are_top.lef

# parasitics; the platform's rules hold a single process corner, so one
# extraction is written for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typ fast} {
  write_spef $::env(HANDOFF_DIR)/are_top_$corner.spef
}
