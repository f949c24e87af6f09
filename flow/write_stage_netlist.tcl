# Netlist of a saved stage without the tap cells, for equivalence
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(NETLIST_FILE)
