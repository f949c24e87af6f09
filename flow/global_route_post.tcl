# Timing after global routing

source [file join [file dirname [info script]] timing_summary.tcl]
write_timing_summary $::env(REPORTS_DIR)/5_1_grt_timing.txt \
    "Timing after global routing and repair, flow constraints, wires from the global routes"
