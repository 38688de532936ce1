# netlist of the edit stage, without cells that have no signal pins
read_db $::env(EDIT_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EDIT_NETLIST)
