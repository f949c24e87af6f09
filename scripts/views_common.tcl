# Shared procedures of the views check

# Both sides drive their clock ports with this transition (ps). It is a point
# of the model's slew index, so no interpolation enters on the clock side.
set views_clock_transition 20.0

proc views_fail {message} {
    puts "FAIL views-check: $message"
    exit 1
}

proc views_require_file {args} {
    foreach file $args {
        if {![file readable $file] || [file size $file] == 0} {
            views_fail "no file $file"
        }
    }
}

# Returns the class that a timing role is compared in, or nothing. The
# scripts keep other roles under their own names, so an arc of another kind
# shows as one that the other side lacks.
proc views_arc_class {role} {
    switch -- $role {
        setup - recovery { return setup }
        hold - removal { return hold }
        "Reg Clk to Q" { return c2q }
        default { return "" }
    }
}

proc views_net_name {pin} {
    return [string map {[ _ ] {}} $pin]
}

proc views_ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc views_pin_slew {pin edge side} {
    return [views_ps [[lindex [$pin vertices] 0] slew $edge $side]]
}

# Returns the name of the port that a clock comes in on
proc views_clock_port {clock} {
    set sources [$clock sources]
    if {[llength $sources] != 1} {
        views_fail "clock [get_name $clock] has [llength $sources] sources, one expected"
    }
    return [get_name [lindex $sources 0]]
}

# Runs the clock and derate lines of the hand-off constraints on the test
# top. The model's delay arcs carry no derate and its checks do, so the top
# derates as the block was timed.
proc views_read_clocks {sdc} {
    set count 0
    foreach line [split [views_read_file $sdc] \n] {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_timing_derate) } $line]} {
            eval $line
            incr count
        }
    }
    if {![llength [all_clocks]]} {
        views_fail "$sdc creates no clock"
    }
    return $count
}

# Returns the load of each output in the hand-off constraints, {port fF ..}
proc views_read_loads {sdc} {
    set loads {}
    foreach line [split [views_read_file $sdc] \n] {
        if {[regexp {^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
            dict set loads $port $load
        } elseif {[regexp {^set_load} $line]} {
            views_fail "unparsed load in $sdc: $line"
        }
    }
    return $loads
}

# Returns the signal pins of the block's Liberty cell, {name direction bus ..}
proc views_liberty_pins {cell} {
    set pins {}
    set iter [$cell liberty_port_iterator]
    while {[$iter has_next]} {
        set port [$iter next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus] || [$port is_bundle]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                lappend pins [list [$member name] [get_property $member direction] [$port name]]
            }
            $members finish
        } else {
            lappend pins [list [$port name] [get_property $port direction] {}]
        }
    }
    $iter finish
    return $pins
}

proc views_read_file {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# Records a check at a block pin or port: the setup or hold time that the
# data at the pin must keep against the clock edge at the block's clock pin.
# reference is the data arrival at the pin or port itself. Arrivals are
# taken from the path, without the launch clock's cycle offset.
proc views_record_check {results_name pin edge path_end reference} {
    upvar 1 $results_name results
    set role [$path_end check_role]
    set class [views_arc_class $role]
    if {$class ni {setup hold}} {
        set key [list $pin [views_clock_port [$path_end target_clk]] [string map {" " _} $role] $edge]
        dict set results $key [views_ps [$path_end margin]]
        return
    }
    set delay [views_ps [expr {[[$path_end path] arrival] - $reference}]]
    set margin [views_ps [$path_end margin]]
    set latency [views_ps [$path_end target_clk_delay]]
    if {$class eq "setup"} {
        set value [expr {$delay + $margin - $latency}]
    } else {
        set value [expr {$latency + $margin - $delay}]
    }
    set key [list $pin [views_clock_port [$path_end target_clk]] $class $edge]
    if {![dict exists $results $key] || $value > [dict get $results $key]} {
        dict set results $key $value
    }
}

# Records the latest and earliest arrival at an output after each clock's
# edge at its port. An arrival that starts at a data port is recorded as a
# combinational arc, which the model has no class for.
proc views_record_arrivals {results_name pin output} {
    upvar 1 $results_name results
    set vertex [lindex [$output vertices] 0]
    foreach edge {rise fall} {
        foreach {side class} {max late min early} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set clock_name [lindex [split [$path tag]] 3]
                set clock [sta::find_clock $clock_name]
                if {$clock eq "NULL"} continue
                set arc_class $class
                set start [[$path start_path] pin]
                if {[$start is_top_level_port] && ![sta::is_clock_src $start]} {
                    set arc_class comb_$class
                }
                set value [expr {[views_ps [$path arrival]] - [views_ps [$clock time rise]]}]
                set key [list $pin [views_clock_port $clock] $arc_class $edge]
                if {![dict exists $results $key]
                    || ($side eq "max" && $value > [dict get $results $key])
                    || ($side eq "min" && $value < [dict get $results $key])} {
                    dict set results $key $value
                }
            }
            $paths finish
        }
    }
}

proc views_write_results {file results source} {
    set stream [open $file w]
    puts $stream "# $source"
    dict for {key value} $results {
        puts $stream [join [concat $key [format %.2f $value]] \t]
    }
    close $stream
    puts "views-check: wrote $file"
}

proc views_write_pins {file pins} {
    set stream [open $file w]
    foreach pin [lsort -index 0 $pins] {
        puts $stream [join $pin \t]
    }
    close $stream
}
