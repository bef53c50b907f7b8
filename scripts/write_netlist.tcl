# Writes the logic netlist of a ulm database for simulation
read_db $::env(ULM_NETLIST_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ULM_NETLIST_OUT)
