# Worst paths through the ECO cells

# Read one corner's libraries, the ECO database and sign-off's parasitics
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

# Collect the ECO's cells and their output nets
set eco_cells [get_cells {eco_mute_* u_regs.mute_q*}]
set eco_nets [get_nets -of_objects [get_pins -of_objects $eco_cells -filter "direction == output"]]
puts "eco_paths: $label, [llength $eco_cells] ECO cells, [llength $eco_nets] nets they drive"

# Report the worst setup and hold path through them
set out [open $::env(REPORT_FILE) w]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $eco_nets -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $check path through the ECO cells"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s %s worst %.1f ps: %s -> %s" $label $check $slack $start $end]
}
close $out
report_checks -through $eco_nets -path_delay max -format full_clock_expanded -digits 1
report_checks -through $eco_nets -path_delay min -format full_clock_expanded -digits 1
