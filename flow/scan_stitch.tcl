# Scan chain stitching

# The flow sources this file inside a procedure, so the procedures below
# share these as globals
global block strip_height
set block [ord::get_db_block]
set strip_height [ord::microns_to_dbu 10.0]

# Returns the clock port that drives a clock pin, through buffers, inverters
# and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops by clock domain
set domains [dict create core_clk {} axi_clk {} rx_clk0 {} rx_clk1 {} rx_clk2 {} rx_clk3 {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend domains $port $inst
}

# Returns the flops in snake order through horizontal strips
proc snake_order {insts} {
    global strip_height
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {$y / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Returns the net on a flop's output, made if the output is open
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Wires one chain from its scan input port through the flops to its output port
proc stitch_chain {chain flops} {
    global block
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    # Move scan_out off its tie cell onto the last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach driver $drivers { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $old_net
        }
    }
    puts "Scan chain $chain: [llength $flops] flops"
}

# Returns the number of clock gates between a clock pin and its port
proc clock_gate_depth {iterm} {
    set gates 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return $gates }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return $gates }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} { incr gates }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        if {$input eq "NULL"} { return $gates }
        set net [$input getNet]
    }
    return $gates
}

# Moves the chain's ends off flops behind nested clock gates, whose clock
# arrives behind the other port registers', by swapping each such end with
# the nearest flop of the chain behind one gate at most
proc ends_off_nested {flops} {
    set count [llength $flops]
    foreach end [list 0 [expr {$count - 1}]] {
        if {[clock_gate_depth [[lindex $flops $end] findITerm CLK]] < 2} continue
        set step [expr {$end == 0 ? 1 : -1}]
        for {set index [expr {$end + $step}]} {$index >= 0 && $index < $count} {incr index $step} {
            if {[clock_gate_depth [[lindex $flops $index] findITerm CLK]] < 2} {
                set flop [lindex $flops $end]
                lset flops $end [lindex $flops $index]
                lset flops $index $flop
                break
            }
        }
    }
    return $flops
}

# Stitch the core chains, cut into eight balanced pieces. With nested clock
# gates (MBRC_NESTED_GATES, set for the second low-power revision only), no
# chain starts or ends on a flop behind them.
set core_flops [snake_order [dict get $domains core_clk]]
set count [llength $core_flops]
set nested_gates [expr {[info exists ::env(MBRC_NESTED_GATES)] && $::env(MBRC_NESTED_GATES) ne ""}]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    set flops [lrange $core_flops $first $last]
    if {$nested_gates} { set flops [ends_off_nested $flops] }
    stitch_chain $chain $flops
}

# Stitch the AXI and lane chains
stitch_chain 8 [snake_order [dict get $domains axi_clk]]
foreach lane {0 1 2 3} {
    stitch_chain [expr {9 + $lane}] [snake_order [dict get $domains rx_clk$lane]]
}
