# Parasitics and timing of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires for the timing repair that follows. The database
# is not written here, because extraction drops the router's patches.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
write_timing_summary $::env(REPORTS_DIR)/5_2_route_timing.txt \
    "Timing after detailed routing, flow constraints, wires extracted"
