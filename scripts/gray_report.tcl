# Gray pointer report

source [file join [file dirname [info script]] stage_timing.tcl]

set delay_limit 800.0
set spread_limit 200.0
set lanes {0 1 2 3}

# Time the launch clock's insertion once the clocks have trees
if {[clock_trees_built]} {
    set_propagated_clock [all_clocks]
    set clocking "clocks propagated"
} else {
    set clocking "clocks ideal, as the stage has no clock tree"
}

# Returns the names of the clocks at a pin
proc clock_names {pin} {
    return [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

# Returns the pin of an instance with the given name
proc instance_pin {inst name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] eq $name} {
            return $pin
        }
    }
    error "[get_full_name $inst] has no pin $name"
}

# Trace every first synchronizer stage back to the register that launches it.
# A stage fed by logic, by a port or by more than one register is noted,
# since a Gray bit must come straight from its register.
set syncs {}
set faults {}
foreach flop [get_cells -hierarchical *stage1_q*] {
    if {![regexp {^(.*)\.stage1_q(?:\[(\d+)\])?} [get_full_name $flop] -> sync bit]} continue
    if {$bit eq ""} continue
    set data [instance_pin $flop D]
    set starts [get_fanin -to $data -startpoints_only]
    set sources {}
    foreach pin $starts {
        if {[get_property $pin is_register_clock]} {
            lappend sources $pin
        }
    }
    if {[llength $starts] != 1 || [llength $sources] != 1} {
        lappend faults "$sync bit $bit is fed by [llength $starts] startpoints, not one register"
        continue
    }
    set source [lindex $sources 0]
    dict set syncs $sync $bit [dict create data $data source [get_full_name [get_property $source instance]] \
        launch [clock_names $source] capture [clock_names [instance_pin $flop CLK]]]
}

# Keep the six-bit synchronizers as the Gray buses and name each by its clocks
set buses {}
dict for {sync bits} $syncs {
    set launch [lsort -unique [lmap {bit info} $bits { dict get $info launch }]]
    set capture [lsort -unique [lmap {bit info} $bits { dict get $info capture }]]
    if {[llength $launch] != 1 || [llength $capture] != 1} {
        lappend faults "$sync mixes launch clocks {$launch} or capture clocks {$capture}"
        continue
    }
    if {[dict size $bits] != 6 || [lsort -integer [dict keys $bits]] ne {0 1 2 3 4 5}} {
        puts "Skipping $sync: bits [lsort -integer [dict keys $bits]], not a six-bit pointer"
        continue
    }
    dict lappend buses [list $launch $capture] $sync
}

# Expect a write pointer into core_clk and a read pointer back, for each lane
set expected {}
foreach lane $lanes {
    lappend expected [list "lane $lane write" rx_clk$lane core_clk]
    lappend expected [list "lane $lane read" core_clk rx_clk$lane]
}

# Measure each bit from the launch clock's edge at its port, which the
# constraints put at time 0. The spread runs from the earliest early arrival
# to the latest late one.
set rows {}
set misses {}
foreach entry $expected {
    lassign $entry label launch capture
    if {![dict exists $buses [list $launch $capture]]} {
        lappend misses "$label: no six-bit synchronizer from $launch to $capture found"
        continue
    }
    set found [dict get $buses [list $launch $capture]]
    if {[llength $found] != 1} {
        lappend misses "$label: [llength $found] synchronizers from $launch to $capture ($found)"
        continue
    }
    set sync [lindex $found 0]
    set late {}
    set early {}
    set sources {}
    foreach bit {0 1 2 3 4 5} {
        set data [dict get $syncs $sync $bit data]
        lappend late [tcl::mathfunc::max [get_property $data arrival_max_rise] [get_property $data arrival_max_fall]]
        lappend early [tcl::mathfunc::min [get_property $data arrival_min_rise] [get_property $data arrival_min_fall]]
        lappend sources [dict get $syncs $sync $bit source]
    }
    set delay [tcl::mathfunc::max {*}$late]
    set spread [expr {$delay - [tcl::mathfunc::min {*}$early]}]
    set result pass
    if {$delay > $delay_limit} {
        set result fail
        lappend misses [format "%s: delay %.1f ps over %.0f" $label $delay $delay_limit]
    }
    if {$spread > $spread_limit} {
        set result fail
        lappend misses [format "%s: spread %.1f ps over %.0f" $label $spread $spread_limit]
    }
    regsub {\[\d+\].*$} [lindex $sources 0] {} source_name
    lappend rows [list $label $launch $capture $late $delay $spread $result "$source_name -> $sync"]
}

# Write the table and the verdict
set out [open $::env(REPORT_FILE) w]
puts $out "Gray pointer buses at the $report_corner corner ($corner_label): $report_source, $wires, $clocking"
puts $out "Delay is the late arrival at the first synchronizer stage from the launch clock's edge at its port;"
puts $out [format "spread runs from the earliest early to the latest late arrival of the six bits. Limits: delay %.0f ps, spread %.0f ps." \
    $delay_limit $spread_limit]
puts $out ""
puts $out [format "%-7s %-13s %-8s %-8s %7s %7s %7s %7s %7s %7s %7s %7s  %-6s %s" corner bus launch capture \
    "bit 0" "bit 1" "bit 2" "bit 3" "bit 4" "bit 5" delay spread result "registers -> synchronizer"]
foreach row $rows {
    lassign $row label launch capture late delay spread result path
    puts $out [format "%-7s %-13s %-8s %-8s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %-6s %s" \
        $corner_label $label $launch $capture {*}$late $delay $spread $result $path]
}
puts $out ""
foreach fault $faults {
    puts $out "Note: $fault"
}
foreach miss $misses {
    puts $out "FAIL $corner_label $miss"
}
if {[llength $misses] == 0 && [llength $rows] == [llength $expected]} {
    set verdict PASS
} else {
    set verdict FAIL
}
puts $out "Gray report $corner_label: $verdict, [llength $rows] of [llength $expected] buses measured, [llength $misses] misses"
close $out

# Show the table in the log too
set in [open $::env(REPORT_FILE)]
puts [read $in]
close $in
if {$verdict ne "PASS"} {
    exit 1
}
