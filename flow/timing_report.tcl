# Timing of a saved stage at the slow and fast corners

# Load the stage with both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Behind the clock tree, take the port budgets from the built tree
set placed [string match 3_* $::env(TIMING_STAGE)]
if {!$placed} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer M5
}
read_sdc $::env(TIMING_SDC)

# Estimate the wires from placement, or extract the routed ones
if {[info exists ::env(TIMING_EXTRACT)] && $::env(TIMING_EXTRACT)} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set wires "wires extracted"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
if {!$placed} {
    set_propagated_clock [all_clocks]
}
write_timing_summary $::env(TIMING_REPORT) "Timing of $::env(TIMING_STAGE) with [file tail $::env(TIMING_SDC)], $wires"

# List the worst core_clk setup paths at the slow corner
set out [open $::env(TIMING_REPORT) a]
puts $out ""
puts $out "Worst core_clk setup paths at the slow corner"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -path_group core_clk -scenes slow] {
    puts $out [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
