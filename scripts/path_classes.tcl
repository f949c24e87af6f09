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
set coefficient_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == true" *] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects \
        [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"]
    set macro_loads 0
    set coefficient_loads 0
    foreach load $loads {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            incr macro_loads
            if {[get_property $cell ref_name] eq "fakeram7_64x256"} {
                incr coefficient_loads
            }
        }
    }
    if {$coefficient_loads > 0 && $coefficient_loads == [llength $loads]} {
        lappend coefficient_gates [get_full_name $gate]
    } elseif {$macro_loads > 0 && $macro_loads == [llength $loads]} {
        lappend macro_gates [get_full_name $gate]
    }
}
if {[llength $macro_gates] > 0} {
    set classes [linsert $classes [expr {[lsearch $classes "macro input"] + 1}] "macro clock gate enable"]
    puts "path classes: the macro clock gates are [join $macro_gates {, }]"
}

# Returns 1 if a clock gate drives a pin, straight or through buffers and
# inverters
proc behind_gate {pin} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            return 1
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return 0
        }
        set pin $inputs
    }
    return 0
}

# The second low-power revision's paths, each class only where the design
# has its cells: the coefficient RAM clock gates, the held words' gates
# (by name, or any gate behind another gate), the held words' skip flags
# and the delay lines' reuse compare (the word held from read A and the
# copy of read B's half)
set nested_gates {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == true" *] {
    set clock_pin {}
    foreach pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pin $pin
        }
    }
    if {[llength $clock_pin] == 1 && ([behind_gate $clock_pin] || [regexp {\.u_held_[ab]_gate\.} [get_full_name $gate]])
        && [get_full_name $gate] ni $coefficient_gates && [get_full_name $gate] ni $macro_gates} {
        lappend nested_gates [get_full_name $gate]
    }
}
set skip_flags [get_cells -quiet -hierarchical {*.held_valid_[ab]_* *.held_index_* *.skip_[ab]_q* *.trigger_skip_[ab]_q*}]
set reuse_registers [get_cells -quiet -hierarchical {*.last_addr_q* *.last_valid_q* *.held_addr_q* *.held_valid_q*
    *.copy_addr_q* *.copy_valid_q* *.copy_sample_q* *.copy_a_q*}]
set revision_classes {}
if {[llength $coefficient_gates] > 0} {
    lappend revision_classes "coefficient RAM gate enable"
    puts "path classes: the coefficient RAM clock gates are [join $coefficient_gates {, }]"
}
if {[llength $nested_gates] > 0} {
    lappend revision_classes "held-word gate enable"
    puts "path classes: the nested clock gates are [join $nested_gates {, }]"
}
if {[llength $skip_flags] > 0} {
    lappend revision_classes "skip flag"
    puts "path classes: [llength $skip_flags] skip flag registers"
}
if {[llength $reuse_registers] > 0} {
    lappend revision_classes "delay-line reuse compare"
    puts "path classes: [llength $reuse_registers] last-read registers of the delay lines"
}
if {[llength $revision_classes] > 0} {
    set after [expr {[lsearch $classes "macro clock gate enable"] >= 0 ? "macro clock gate enable" : "macro input"}]
    set classes [linsert $classes [expr {[lsearch $classes $after] + 1}] {*}$revision_classes]
}

# Classes that must hold an endpoint of each check, where the design has
# them; a class without cells is a miss as well
set required_classes [expr {[info exists ::env(PATH_REQUIRED_CLASSES)] ? [split $::env(PATH_REQUIRED_CLASSES) ,] : {}}]
set misses {}
foreach class $required_classes {
    if {$class ni $classes} {
        lappend misses "required class '$class' has no cells in this design"
    }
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
    if {[string match */ENA $end_name]} {
        set gate [get_full_name [get_cells -of_objects [get_pins $end_name]]]
        if {$gate in $::macro_gates} {
            return "macro clock gate enable"
        }
        if {$gate in $::coefficient_gates} {
            return "coefficient RAM gate enable"
        }
        if {$gate in $::nested_gates} {
            return "held-word gate enable"
        }
    }
    set skip_pattern {\.(held_(valid|index)_[ab]|(trigger_)?skip_[ab])_q}
    if {[llength $::skip_flags] > 0 && ([regexp $skip_pattern $start_name] || [regexp $skip_pattern $end_name])} {
        return "skip flag"
    }
    set reuse_pattern {\.(last_(addr|valid)|held_(addr|valid)|copy_(addr|valid|sample|a))_q}
    if {[llength $::reuse_registers] > 0 && ([regexp $reuse_pattern $start_name] || [regexp $reuse_pattern $end_name])} {
        return "delay-line reuse compare"
    }
    set start_cell [get_property [get_cells -of_objects [get_pins $start_name]] ref_name]
    set end_cell [get_property [get_cells -of_objects [get_pins $end_name]] ref_name]
    if {[string match fake* $start_cell]} {
        return "macro read"
    }
    if {[string match fake* $end_cell]} {
        return "macro input"
    }
    if {[string match *coefficient_q* $start_name] || [regexp {\.held_[ab]_q} $start_name]} {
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
    foreach class $::required_classes {
        if {$class in $classes && ![dict exists $count $class]} {
            lappend ::misses "required class '$class' has no $check endpoint"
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
if {[llength $required_classes] > 0} {
    puts $out ""
    foreach miss $misses {
        puts $out "FAIL $corner_label path classes: $miss"
        puts "FAIL $corner_label path classes: $miss"
    }
    set verdict [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
    puts $out "Path classes $corner_label: $verdict, required [join $required_classes {, }]"
}
close $out
puts "Wrote $::env(REPORT_FILE)"
if {[llength $misses] > 0} {
    exit 1
}
