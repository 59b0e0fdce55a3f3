read_db $::env(GATESIM_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(GATESIM_NETLIST)
