# Worst paths by class

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source [file join [file dirname [info script]] stage_timing.tcl]

set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set list_length 20
set path_limit 50000
set classes {scan port crossing "macro read" "macro input" "coefficient fan-out" multiplier "register logic"}

# Cells of a metal-only fix, whose paths form a class of their own
set fix_cells [expr {[info exists ::env(FIX_CELLS)] ? $::env(FIX_CELLS) : ""}]
if {[llength $fix_cells] > 0} {
    set classes [linsert $classes 0 "spare fix"]
    puts "path classes: the fix's cells are [join $fix_cells {, }]"
}

# Clock gates whose gated clock drives macro clock pins alone, whose enable
# paths form a class of their own
set macro_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == true" *] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects \
        [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"]
    set macro_loads 0
    foreach load $loads {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            incr macro_loads
        }
    }
    if {$macro_loads > 0 && $macro_loads == [llength $loads]} {
        lappend macro_gates [get_full_name $gate]
    }
}
if {[llength $macro_gates] > 0} {
    set classes [linsert $classes [expr {[lsearch $classes "macro input"] + 1}] "macro clock gate enable"]
    puts "path classes: the macro clock gates are [join $macro_gates {, }]"
}
set class_width [tcl::mathfunc::max 20 {*}[lmap class $classes { string length $class }]]

# Returns 1 if a path starts or ends at a fix cell, or ends at a pin that a
# fix cell drives
proc fix_path {start_name end_name} {
    global fix_cells
    set names [list [get_name [get_cells -of_objects [get_pins $end_name]]]]
    if {[llength [get_pins -quiet $start_name]] > 0} {
        lappend names [get_name [get_cells -of_objects [get_pins $start_name]]]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $end_name]] -filter "direction == output"] {
        lappend names [get_name [get_cells -of_objects $driver]]
    }
    foreach name $names {
        foreach pattern $fix_cells {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

# Returns the class of a path, by its start and end and the mode
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[llength [get_ports -quiet $start_name]] > 0}]
    set end_port [expr {[llength [get_ports -quiet $end_name]] > 0}]

    if {[llength $::fix_cells] > 0 && !$end_port && [fix_path $start_name $end_name]} {
        return "spare fix"
    }

    if {[string match scan_* $start_name] || [string match scan_* $end_name]
        || [string match */SI $end_name] || [string match */SE $end_name]} {
        return scan
    }
    if {$start_port || $end_port} {
        return port
    }
    if {[regexp {\.(stage1_q|catch_q)} $end_name]} {
        return crossing
    }
    if {[string match */ENA $end_name]
        && [get_full_name [get_cells -of_objects [get_pins $end_name]]] in $::macro_gates} {
        return "macro clock gate enable"
    }
    set start_cell [get_property [get_cells -of_objects [get_pins $start_name]] ref_name]
    set end_cell [get_property [get_cells -of_objects [get_pins $end_name]] ref_name]
    if {[string match fake* $start_cell]} {
        return "macro read"
    }
    if {[string match fake* $end_cell]} {
        return "macro input"
    }
    if {[string match *coefficient_q* $start_name]} {
        return "coefficient fan-out"
    }
    if {[string match *u_mult* $start_name] || [string match *u_mult* $end_name]} {
        return multiplier
    }
    return "register logic"
}

# Writes the worst endpoints of one check and the worst path of each class
proc report_check {out check} {
    global list_length path_limit classes class_width
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $check paths to report"
    }
    puts $out ""
    puts $out "Worst $list_length $check endpoints"
    puts $out [format "%9s  %-*s  %s" "slack ps" $class_width class "startpoint -> endpoint"]
    set worst [dict create]
    set count [dict create]
    set index 0
    foreach path $paths {
        set slack [get_property $path slack]
        set class [path_class $path]
        if {$index < $list_length} {
            puts $out [format "%9.1f  %-*s  %s -> %s" $slack $class_width $class \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        incr index
        dict incr count $class
        if {![dict exists $worst $class]} {
            dict set worst $class [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    puts $out ""
    puts $out "Worst $check path of each class ($index endpoints)"
    puts $out [format "%-*s  %9s  %9s  %s" $class_width class endpoints "slack ps" endpoint]
    foreach class $classes {
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] slack endpoint
            puts $out [format "%-*s  %9d  %9.1f  %s" $class_width $class [dict get $count $class] $slack $endpoint]
        } else {
            puts $out [format "%-*s  %9d  %9s" $class_width $class 0 -]
        }
    }
}

# Write both checks at this corner
set out [open $::env(REPORT_FILE) w]
puts $out "Worst paths by class: $report_source, $mode, $report_corner corner ($corner_label), $wires"
report_check $out setup
report_check $out hold
close $out
puts "Wrote $::env(REPORT_FILE)"
