# Timing of a saved stage at the slow and fast corners

# Load the stage with both corners and estimate its wires
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(TIMING_REPORT) w]
puts $out "Timing of $::env(TIMING_STAGE) with $::env(TIMING_SDC), wires estimated from placement"
puts $out ""
puts $out [format "%-7s %-6s %-22s %10s %12s %10s" corner check group "WNS (ps)" "TNS (ps)" endpoints]

# Returns {group {slack ..}} for every endpoint of one corner and check
proc endpoint_slacks {corner delay} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -format end -digits 2 -no_line_splits
    }
    set slacks {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^(?:max_delay|min_delay)/(?:setup|hold) group (.+)$} [string trim $line] -> group]} continue
        if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict lappend slacks $group $slack
        }
    }
    return $slacks
}

# Summarize each path group at both corners
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        dict for {group slacks} [endpoint_slacks $corner $delay] {
            set worst [tcl::mathfunc::min {*}$slacks]
            set total 0.0
            foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
            puts $out [format "%-7s %-6s %-22s %10.1f %12.1f %10d" $corner $check $group $worst $total [llength $slacks]]
        }
    }
}

# List the worst core_clk setup paths at the slow corner
puts $out ""
puts $out "Worst core_clk setup paths at the slow corner"
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -path_group core_clk -scenes slow] {
    puts $out [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts "Wrote $::env(TIMING_REPORT)"
