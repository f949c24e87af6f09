# Clock tree report

source [file join [file dirname [info script]] stage_timing.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 25.0

set_propagated_clock [all_clocks]

# Cut the enable checks of the clock gates for the skew. A gate sits inside
# the tree, so its clock pin is no sink and would count the tree below it.
set clock_gates [get_cells -quiet -hierarchical -filter "is_clock_gate == true" *]
if {[llength $clock_gates] > 0} {
    set_disable_timing -from CLK -to ENA $clock_gates
    set_disable_timing -from CLK -to SE $clock_gates
}

# Returns the latest late latency of the rising edge over the register and
# macro clock pins of a clock
proc insertion_delay {clock} {
    with_output_to_variable text { report_clock_latency -clock $clock -digits 3 }
    set section ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line]} {
            set section $line
        } elseif {$section eq "rise -> rise" && [regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
            return $late
        }
    }
    error "no rising latency of $clock in:\n$text"
}

# Returns the skew of a clock at its setup or hold checks, with common path
# pessimism removed and the clock uncertainty taken out again, and the two
# clock pins that give it
proc clock_skew {clock check} {
    with_output_to_variable text { report_clock_skew -$check -clock $clock -digits 3 }
    set uncertainty ""
    set total ""
    set source ""
    set target ""
    foreach line [split $text "\n"] {
        regexp {^\s*-?[0-9.]+\s+source latency\s+(\S+)} $line -> source
        regexp {^\s*-?[0-9.]+\s+target latency\s+(\S+)} $line -> target
        regexp {^\s*(-?[0-9.]+)\s+clock uncertainty$} $line -> uncertainty
        regexp "^\\s*(-?\[0-9.\]+)\\s+$check skew$" $line -> total
    }
    if {$uncertainty eq "" || $total eq ""} {
        error "no $check skew of $clock in:\n$text"
    }
    return [list [expr {$total - $uncertainty}] $source $target]
}

# Returns the mean latency, midway between early and late, at the flops of a
# clock, macros and clock gates left out
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "$clock reaches no flop"
    }
    return [expr {$sum / $count}]
}

# Returns the clock gate that drives a pin, straight or through buffers and
# inverters, or nothing
proc gate_above {pin} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            return [get_full_name $cell]
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return ""
        }
        set pin $inputs
    }
    return ""
}

# Collect the clock pins of the macros by clock, each with whether a clock
# gate drives it. They are sinks of the trees like the flops, and those of
# the write ports, which launch nothing, are missing from the registers.
set macro_pins {}
set macro_gates {}
set macros [concat [get_cells -quiet -hierarchical -filter "is_macro == true" *] \
    [get_cells -quiet -hierarchical -filter "is_memory == true" *]]
foreach macro $macros {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set name [get_full_name $pin]
        set gate [gate_above $pin]
        if {$gate ne ""} {
            dict set macro_gates $gate 1
        }
        foreach clock [get_property $pin clocks] {
            dict set macro_pins [get_name $clock] $name [expr {$gate ne ""}]
        }
    }
}

# Measure every clock of the block
set misses {}
set rows {}
set macro_rows {}
set expected {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach name $expected {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        lappend misses "$name: no such clock"
        continue
    }
    puts "Measuring $name"
    set unbuffered [llength [unbuffered_sinks $clock]]
    if {$unbuffered > 0} {
        lappend misses "$name: no clock tree, its port drives $unbuffered clock pins straight"
    }
    set sinks [lmap pin [all_registers -clock $clock -clock_pins] { get_full_name $pin }]
    if {[dict exists $macro_pins $name]} {
        set sinks [lsort -unique [concat $sinks [dict keys [dict get $macro_pins $name]]]]
    }
    set sinks [llength $sinks]
    set insertion [insertion_delay $clock]
    if {[dict exists $macro_pins $name]} {
        foreach pin [dict keys [dict get $macro_pins $name]] {
            set insertion [expr {max($insertion, [get_property [get_pins $pin] arrival_max_rise])}]
        }
    }
    lassign [clock_skew $clock setup] setup_skew setup_source setup_target
    lassign [clock_skew $clock hold] hold_skew hold_source hold_target
    set mean [mean_arrival $clock]
    set result pass
    if {$insertion > $insertion_limit} {
        set result fail
        lappend misses [format "%s: insertion delay %.1f ps over %.0f" $name $insertion $insertion_limit]
    }
    foreach check {setup hold} skew [list $setup_skew $hold_skew] \
        source [list $setup_source $hold_source] target [list $setup_target $hold_target] {
        if {abs($skew) > $skew_limit} {
            set result fail
            lappend misses [format "%s: %s skew %.1f ps over %.0f, from %s to %s" \
                $name $check $skew $skew_limit $source $target]
        }
    }

    # Hold every macro clock pin, gated or not, within the skew limit of the
    # register mean, whether or not a path joins it to a register
    if {[dict exists $macro_pins $name]} {
        dict for {pin is_gated} [dict get $macro_pins $name] {
            set arrival [expr {([get_property [get_pins $pin] arrival_min_rise] \
                + [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
            set pin_result pass
            if {abs($arrival - $mean) > $skew_limit} {
                set result fail
                set pin_result fail
                lappend misses [format "%s: %s macro clock pin %s %.1f ps from the register mean, over %.0f" \
                    $name [expr {$is_gated ? "gated" : "free"}] $pin [expr {$arrival - $mean}] $skew_limit]
            }
            lappend macro_rows [list $name $pin [expr {$is_gated ? "gated" : "free"}] $arrival \
                [expr {$arrival - $mean}] $pin_result]
        }
    }
    dict set rows $name [list $sinks $insertion $setup_skew $hold_skew $mean $result]
}

# Hold axi_clk to the mean arrival of core_clk
set offset ""
if {[dict exists $rows axi_clk] && [dict exists $rows core_clk]} {
    set offset [expr {[lindex [dict get $rows axi_clk] 4] - [lindex [dict get $rows core_clk] 4]}]
    if {abs($offset) > $offset_limit} {
        lappend misses [format "axi_clk: mean arrival %.1f ps from core_clk's, over %.0f" $offset $offset_limit]
        dict set rows axi_clk [lreplace [dict get $rows axi_clk] 5 5 fail]
    }
}

# Count the macro clock gates where the design gives their number
if {[info exists ::env(MBRC_MACRO_GATES)] && $::env(MBRC_MACRO_GATES) ne ""
    && [dict size $macro_gates] != $::env(MBRC_MACRO_GATES)} {
    lappend misses "[dict size $macro_gates] macro clock gates drive macro clock pins, MBRC_MACRO_GATES expects $::env(MBRC_MACRO_GATES)"
}

# Returns the flop clock pins below a clock gate, through buffers and
# inverters, with the number of those cells and of the flop clock pins on
# the gate's own output
proc tree_below {gate} {
    set flops {}
    set cells 0
    set straight 0
    set outputs [get_pins -of_objects $gate -filter "direction == output"]
    for {set level 0} {[llength $outputs] > 0 && $level < 40} {incr level} {
        set next {}
        foreach output $outputs {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property $load is_register_clock]} {
                    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
                        lappend flops $load
                        if {$level == 0} {
                            incr straight
                        }
                    }
                    continue
                }
                set cell_outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
                if {[llength $cell_outputs] == 1
                    && [llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 1} {
                    incr cells
                    lappend next $cell_outputs
                }
            }
        }
        set outputs $next
    }
    return [list $flops $cells $straight]
}

# Nested clock gates: gates behind another gate that clock flops, such as
# the held words' gates behind the pipes' datapath gates. Each must drive a
# tree of its own, and its flops must lie within the skew limit of their
# clock's mean like the macro clock pins.
set nested_rows {}
foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == true" *] {
    set clock_pin {}
    foreach pin [get_pins -quiet -of_objects $gate -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pin $pin
        }
    }
    if {[llength $clock_pin] != 1 || [gate_above $clock_pin] eq ""} continue
    lassign [tree_below $gate] flops cells straight
    if {[llength $flops] == 0} continue
    set gate_name [get_full_name $gate]
    set clock_names [lsort -unique [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
    if {[llength $clock_names] != 1 || ![dict exists $rows [lindex $clock_names 0]]} {
        lappend misses "nested clock gate $gate_name: clocked by '$clock_names', not one measured clock"
        continue
    }
    set name [lindex $clock_names 0]
    set mean [lindex [dict get $rows $name] 4]
    set earliest ""
    set latest ""
    foreach pin $flops {
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    set gate_result pass
    if {$straight > 0} {
        set gate_result fail
        lappend misses "$name: nested clock gate $gate_name drives $straight of its [llength $flops] flop clock pins straight, with no tree"
    }
    set farthest [expr {abs($earliest - $mean) > abs($latest - $mean) ? $earliest : $latest}]
    if {abs($farthest - $mean) > $skew_limit} {
        set gate_result fail
        lappend misses [format "%s: nested clock gate %s has a flop %.1f ps from the register mean, over %.0f" \
            $name $gate_name [expr {$farthest - $mean}] $skew_limit]
    }
    if {$gate_result eq "fail"} {
        dict set rows $name [lreplace [dict get $rows $name] 5 5 fail]
    }
    lappend nested_rows [list $name $gate_name [llength $flops] $cells $straight \
        [expr {$earliest - $mean}] [expr {$latest - $mean}] $gate_result]
}
set nested_expected [expr {[info exists ::env(MBRC_NESTED_GATES)] ? $::env(MBRC_NESTED_GATES) : ""}]
if {$nested_expected ne "" && [llength $nested_rows] != $nested_expected} {
    lappend misses "[llength $nested_rows] nested clock gates clock flops, MBRC_NESTED_GATES expects $nested_expected"
}

# Write the table and the verdict
set out [open $::env(REPORT_FILE) w]
puts $out "Clock trees at the $report_corner corner ($corner_label): $report_source, $wires, clocks propagated"
puts $out "Insertion is the latest late latency at a register or macro clock pin. Skew is taken between registers and macros"
puts $out "joined by a path, clock gates left out, with derates and common path pessimism removal, less the clock uncertainty."
puts $out "The mean is over the flops. Sinks count the flops and the macro clock pins, each of which must lie within the"
puts $out "skew limit of its clock's mean, gated or free, midway between its early and late arrival."
puts $out [format "Limits: insertion %.0f ps, skew %.0f ps, axi_clk mean within %.0f ps of core_clk's." \
    $insertion_limit $skew_limit $offset_limit]
puts $out ""
puts $out [format "%-7s %-9s %7s %10s %11s %10s %10s %10s  %s" corner clock sinks insertion "setup skew" "hold skew" \
    "mean" "offset" result]
dict for {name row} $rows {
    lassign $row sinks insertion setup_skew hold_skew mean result
    set shown [expr {$name eq "axi_clk" && $offset ne "" ? [format "%.1f" $offset] : "-"}]
    puts $out [format "%-7s %-9s %7d %10.1f %11.1f %10.1f %10.1f %10s  %s" $corner_label $name $sinks $insertion \
        $setup_skew $hold_skew $mean $shown $result]
}
puts $out ""
puts $out [format "%-7s %-9s %-36s %6s %10s %10s  %s" corner clock "macro clock pin" kind arrival "from mean" result]
foreach row $macro_rows {
    lassign $row name pin kind arrival offset pin_result
    puts $out [format "%-7s %-9s %-36s %6s %10.1f %10.1f  %s" $corner_label $name $pin $kind $arrival $offset $pin_result]
}
if {$nested_expected ne "" || [llength $nested_rows] > 0} {
    puts $out ""
    puts $out "Nested clock gates: the flops below each, the buffers and inverters between, the flops on the gate's"
    puts $out "own output, and the earliest and latest flop from the clock's mean."
    puts $out [format "%-7s %-9s %-36s %6s %6s %8s %9s %9s  %s" corner clock "nested clock gate" flops cells straight \
        earliest latest result]
    foreach row $nested_rows {
        lassign $row name gate_name flops cells straight earliest latest gate_result
        puts $out [format "%-7s %-9s %-36s %6d %6d %8d %9.1f %9.1f  %s" $corner_label $name $gate_name $flops $cells \
            $straight $earliest $latest $gate_result]
    }
}
puts $out ""
foreach miss $misses {
    puts $out "FAIL $corner_label $miss"
}
set verdict [expr {[llength $misses] == 0 && [dict size $rows] == [llength $expected] ? "PASS" : "FAIL"}]
puts $out "Clock report $corner_label: $verdict, [dict size $rows] of [llength $expected] clocks measured, [llength $misses] misses"
close $out

# Show the table in the log too
set in [open $::env(REPORT_FILE)]
puts [read $in]
close $in
if {$verdict ne "PASS"} {
    exit 1
}
