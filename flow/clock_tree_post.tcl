# Clock tree completion and timing repair

global block
set block [ord::get_db_block]

# Returns {port gated} for a clock net: the clock port upstream, through
# buffers and clock gates, and whether a clock gate lies on the way
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
            set gated 1
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" $gated]
}

# Returns the centre of an instance pin in dbu
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the leaf nets of the trees with one register clock pin each
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    lassign [clock_source $net] port gated
    if {$port eq "" || $gated} continue
    dict set leaves [$net getName] [list $port $net [pin_centre $clock_pin]]
}

# Returns the leaf net of a clock nearest to a point, and its distance in dbu
proc nearest_leaf {leaves port x y} {
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf leaf_port net location
        if {$leaf_port ne $port} continue
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Hang each macro clock pin on the register tree beside the nearest leaf of
# its own clock. A macro clock pin loads as much as 60 flops (25 fF), so it
# gets a buffer of its own, driven like that leaf's buffer from the level
# above, which keeps the leaf's slew and clocks the macro with the registers
# around it.
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name port
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [pin_centre $iterm] x y
    lassign [nearest_leaf $leaves $port $x $y] best best_distance
    if {$best eq ""} {
        error "no $port leaf net for $inst_name/$pin_name"
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set name "clock_macro_[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin_name"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x + [ord::microns_to_dbu 2.5]}] $y
    $buffer setPlacementStatus PLACED
    puts [format "Macro clock pin %s/%s on %s, beside %s, %.1f um from its register" $inst_name $pin_name \
        [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Hang each macro clock gate on the register tree as a macro pin is, in the
# place of its buffer, so that the gated pin arrives with the registers
# around it and the macro's hold is as with a free-running clock. The
# gate's clock pin then runs one cell delay ahead of the registers, which
# its enable setup pays. The gate stands 2.5 um out from the pin edge and
# takes the first of these sizes until the tree is timed below.
set gate_sizes {ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set gate_leaves {}
foreach entry $::macro_clock_gates {
    lassign $entry gate_name port
    set gate [$block findInst $gate_name]
    set macro_pins [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    lassign [pin_centre [lindex $macro_pins 0]] x y
    lassign [nearest_leaf $leaves $port $x $y] best best_distance
    if {$best eq ""} {
        error "no $port leaf net for the macro clock gate $gate_name"
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    [$gate findITerm CLK] connect $parent
    $gate swapMaster [[ord::get_db] findMaster [lindex $gate_sizes 0]]
    set macro_box [[[lindex $macro_pins 0] getInst] getBBox]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set left [expr {$x + [ord::microns_to_dbu 2.5]}]
    } else {
        set left [expr {$x - [ord::microns_to_dbu 2.5] - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $left $y
    $gate setPlacementStatus PLACED
    dict set gate_leaves $gate_name [list [$best getName] [lmap iterm $macro_pins {
        format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    puts [format "Macro clock gate %s on %s, beside %s, %.1f um from its register" $gate_name \
        [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement
estimate_parasitics -placement

# Take the constraints again now that the tree stands, so that the port
# budgets count from the mean clock arrival. The flow's own file leaves
# scan_en free, so that repair sees the shift paths too.
set ::clock_tree_built 1
source $::env(MBRC_FLOW_SDC)
set_propagated_clock [all_clocks]

# Returns up to a number of register clock pins below a net, through the
# buffers of the tree, as pin names. Macros and the macro clock gates that
# hang on the tree are no registers.
proc register_pins {net limit} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] && [llength $pins] < $limit} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Returns the mean late clock arrival at a list of pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Returns the mean late clock arrival at the registers below a root cell
proc root_arrival {root} {
    set output [expr {[$root findITerm Y] ne "NULL" ? "Y" : "GCLK"}]
    return [mean_arrival [register_pins [[$root findITerm $output] getNet] 400]]
}

# Inserts a delay buffer ahead of a root cell's clock input
proc delay_root {root} {
    global block
    set input [$root findITerm A]
    if {$input eq "NULL"} { set input [$root findITerm CLK] }
    set name "clock_delay_[$root getName]_[incr ::clock_delay_count]"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm Y] connect $net
    lassign [$root getLocation] x y
    $delay setLocation [expr {$x - [[$delay getMaster] getWidth]}] $y
    $delay setPlacementStatus PLACED
}

# Delays the earlier roots of a clock towards the latest. A root gets one
# more buffer in a round while it lies more than half a buffer's delay
# early, so the roots end within about that of each other.
proc balance_roots {label roots step} {
    set target ""
    for {set round 0} {$round < 16} {incr round} {
        set arrivals [lmap root $roots { root_arrival $root }]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$arrivals]
        }
        puts "$label round $round: [join [lmap root $roots arrival $arrivals { format "%s %.1f" [$root getName] $arrival }] {, }]"
        set added 0
        foreach root $roots arrival $arrivals {
            if {$target - $arrival > $step / 2.0} {
                delay_root $root
                incr added
            }
        }
        if {!$added} return
        detailed_placement
        estimate_parasitics -placement
    }
}
set ::clock_delay_count 0

# Balance the core_clk taps and gated branches against each other
set core_roots {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
        lappend core_roots $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match clock_htree_* [[$driver getInst] getName]]} {
            lappend core_roots $inst
        }
    }
}
balance_roots core_clk $core_roots 19.0

# Size each macro clock gate so that its macro pin arrives nearest to the
# registers of the leaf beside it at the slow corner
if {[llength $::macro_clock_gates] > 0} {
    set offsets {}
    foreach size $gate_sizes {
        foreach entry $::macro_clock_gates {
            [$block findInst [lindex $entry 0]] swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -placement
        dict for {gate_name placing} $gate_leaves {
            lassign $placing leaf macro_pins
            set offset [expr {[mean_arrival $macro_pins] - [mean_arrival [register_pins [$block findNet $leaf] 400]]}]
            dict set offsets $gate_name $size $offset
        }
    }
    dict for {gate_name by_size} $offsets {
        set best [lindex $gate_sizes 0]
        dict for {size offset} $by_size {
            if {abs($offset) < abs([dict get $by_size $best])} { set best $size }
        }
        [$block findInst $gate_name] swapMaster [[ord::get_db] findMaster $best]
        puts [format "Macro clock gate %s: %s, macro pin %+.1f ps from its leaf's registers (%s)" $gate_name $best \
            [dict get $by_size $best] [join [lmap {size offset} $by_size { format "%s %+.1f" $size $offset }] {, }]]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Balance the ungated axi_clk registers against its gated branch
set axi_roots [list [$block findInst axi_clk_root]]
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend axi_roots [$iterm getInst]
    }
}
balance_roots axi_clk $axi_roots 19.0

# Delay axi_clk at its root until its mean arrival meets core_clk's at the
# slow corner. Each step adds one buffer of about 25 ps ahead of the tree.
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_port_box [[$block findBTerm axi_clk] getBBox]
for {set step 0} {$step < 20} {incr step} {
    set core_mean [mean_clock_arrival core_clk slow]
    set axi_mean [mean_clock_arrival axi_clk slow]
    puts [format "Mean arrival at the slow corner: core_clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
    if {$core_mean - $axi_mean < 12.5} break
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] axi_clk_delay_$step]
    set delay_net [odb::dbNet_create $block axi_clk_delay_${step}_out]
    $delay_net setSigType CLOCK
    foreach iterm [$axi_net getITerms] {
        $iterm disconnect
        $iterm connect $delay_net
    }
    [$delay findITerm A] connect $axi_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation [$axi_port_box xMin] [expr {[$axi_port_box yMin] - [ord::microns_to_dbu 3.0]}]
    $delay setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report timing once the tree stands and the repairs are done
source [file join [file dirname [info script]] timing_summary.tcl]
estimate_parasitics -placement
write_timing_summary $::env(REPORTS_DIR)/4_cts_timing.txt \
    "Timing after the clock tree and repair, flow constraints, wires estimated from placement"
