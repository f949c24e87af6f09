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
# clock. Macros and clock gates are no sinks of the tree and stay out.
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

# Measure every clock of the block
set misses {}
set rows {}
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
    set sinks [llength [all_registers -clock $clock -clock_pins]]
    set insertion [insertion_delay $clock]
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

# Write the table and the verdict
set out [open $::env(REPORT_FILE) w]
puts $out "Clock trees at the $report_corner corner ($corner_label): $report_source, $wires, clocks propagated"
puts $out "Insertion is the latest late latency at a register or macro clock pin. Skew is taken between registers and macros"
puts $out "joined by a path, clock gates left out, with derates and common path pessimism removal, less the clock uncertainty."
puts $out "The mean is over the flops."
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
