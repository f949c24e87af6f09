# Timing summary of the loaded design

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

# Writes WNS and TNS per path group at both corners, the clock latency and
# skew per clock, and the cell count and utilization
proc write_timing_summary {file title} {
    set out [open $file w]
    puts $out $title
    puts $out ""
    puts $out [format "%-7s %-6s %-22s %10s %12s %10s" corner check group "WNS (ps)" "TNS (ps)" endpoints]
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

    # Clock latency and skew, derates included, skew with CRPR
    foreach corner {slow fast} {
        puts $out ""
        puts $out "Clock latency and skew at the $corner corner"
        with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
        puts $out $text
        with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
        puts $out $text
    }

    # Cells and utilization
    set block [ord::get_db_block]
    set cells 0
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
    }
    puts $out ""
    puts $out "Instances without fill, decap and taps: $cells"
    with_output_to_variable text { report_design_area }
    puts $out [string trim $text]
    close $out
    puts "Wrote $file"
}
