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

# Stitch the core chains, cut into eight balanced pieces
set core_flops [snake_order [dict get $domains core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    stitch_chain $chain [lrange $core_flops $first $last]
}

# Stitch the AXI and lane chains
stitch_chain 8 [snake_order [dict get $domains axi_clk]]
foreach lane {0 1 2 3} {
    stitch_chain [expr {9 + $lane}] [snake_order [dict get $domains rx_clk$lane]]
}
