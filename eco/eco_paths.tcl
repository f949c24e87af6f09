# Worst paths through the ECO cells

# Read one corner's libraries, the final database and sign-off's parasitics
set ::clock_tree_built 1
set corner $::env(REPORT_CORNER)
set label [dict get {slow SS fast FF} $corner]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF_DIR)/$label.spef
set_propagated_clock [all_clocks]

# Writes the worst setup and hold path of a group of paths
proc report_worst {out label group args} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "no $check path $group"
        }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [format "%s %s %s: worst %.1f ps, %s -> %s" $label $group $check [get_property $path slack] $start $end]
    }
}

# The output register's data inputs, where the mute gates go
set out [open $::env(REPORT_FILE) w]
report_worst $out $label "into the output register" -to [get_pins -of_objects [get_cells u_output.out_data*] -filter "direction == input"]

# Paths through the ECO's cells, where there are any
set eco_cells [get_cells -quiet {eco_mute_* u_regs.mute_q*}]
if {[llength $eco_cells] > 0} {
    set eco_nets [get_nets -of_objects [get_pins -of_objects $eco_cells -filter "direction == output"]]
    puts "eco_paths: $label, [llength $eco_cells] ECO cells, [llength $eco_nets] nets they drive"
    report_worst $out $label "through the ECO cells" -through $eco_nets
    report_checks -through $eco_nets -path_delay max -format full_clock_expanded -digits 1
    report_checks -through $eco_nets -path_delay min -format full_clock_expanded -digits 1
}
close $out
