# Clock tree structure ahead of the tree builder

source [file join [file dirname [info script]] plan.tcl]

# The flow sources this file inside a procedure, so the procedures below
# share these as globals
global block db clock_buffer split_x centre_y
set block [ord::get_db_block]
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
lassign [plan_die] width height
set points [plan_clock_points]
lassign [dict get $points centre] centre_x centre_y
set split_x [dict get $points split_x]

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's far more resistive clock default
set_wire_rc -clock -layer M5

# Returns the net on a port, or on an instance pin
proc port_net {name} {
    global block
    return [[$block findBTerm $name] getNet]
}

# Places a cell with its centre at a point; the legalizer below snaps it
proc place_centred {inst x y} {
    set master [$inst getMaster]
    set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
    set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# Adds a clock buffer at a point, driven by one net and driving a new one
proc add_clock_buffer {name input_net x y} {
    global block clock_buffer
    set inst [odb::dbInst_create $block $clock_buffer $name]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    place_centred $inst $x $y
    return $output_net
}

# Returns the centre of an instance in um
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [plan_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [plan_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Take the macro clock pins off their clocks. The tree builder would give
# them a macro tree of their own, clocked well ahead of the registers, so
# they join the register tree after it is built (clock_tree_post.tcl).
set clock_ports {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $clock_ports} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off their clocks: [llength $::macro_clock_pins]"

# Take the macro clock gates off their clocks too: gates whose gated clock
# drives macro clock pins alone. Each one later takes the place of a macro
# pin's buffer on the register tree, so it is no register gate below.
set ::macro_clock_gates {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ni $clock_ports || $gated_net eq "NULL"} continue
    set macro_loads 0
    set other_loads 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macro_loads
        } else {
            incr other_loads
        }
    }
    if {$macro_loads == 0 || $other_loads > 0} continue
    lappend ::macro_clock_gates [list [$gate getName] [$clock_net getName]]
    $clock_pin disconnect
}
if {[llength $::macro_clock_gates] > 0} {
    puts "Macro clock gates taken off their clocks: [join [lmap entry $::macro_clock_gates { lindex $entry 0 }] {, }]"
}

# Stop where the design should have a number of them and another number
# was found, because a macro gate that is missed here would be copied into
# every quadrant as a register gate
if {[info exists ::env(MBRC_MACRO_GATES)] && $::env(MBRC_MACRO_GATES) ne ""
    && [llength $::macro_clock_gates] != $::env(MBRC_MACRO_GATES)} {
    error "[llength $::macro_clock_gates] macro clock gates found, MBRC_MACRO_GATES expects $::env(MBRC_MACRO_GATES)"
}

# Drive core_clk from the middle of the south edge to the centre of the die
set port_net [port_net core_clk]
set trunk_net [add_clock_buffer clock_trunk_south $port_net {*}[dict get $points trunk]]
set centre_net [add_clock_buffer clock_trunk_centre $trunk_net $centre_x $centre_y]

# Split it east and west, then north and south, to the four quadrant taps
set quarter_y [expr {$height / 4.0}]
set taps {}
set bars {}
foreach side {west east} x [list [dict get $points west_x] [dict get $points east_x]] {
    set bar_net [add_clock_buffer clock_htree_$side $centre_net $x $centre_y]
    foreach half {south north} y [list $quarter_y [expr {$height - $quarter_y}]] {
        dict set taps ${half}_$side [add_clock_buffer clock_tap_${half}_$side $bar_net $x $y]
        dict set bars ${half}_$side $bar_net
    }
}

# Returns the quadrant of a point
proc quadrant {x y} {
    global split_x centre_y
    return "[expr {$y < $centre_y ? "south" : "north"}]_[expr {$x < $split_x ? "west" : "east"}]"
}

# Give each quadrant its own copy of a clock gate that spans several. Each
# copy stands beside the tap buffer and is driven like it from the H-tree,
# so that its branch starts level with the ungated one and can be balanced
# against it. The copies share the enable, and all take a stronger cell.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gated_nets {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[[$gate findITerm CLK] getNet] ne $port_net} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_quadrant {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend by_quadrant [quadrant {*}[inst_centre [$iterm getInst]]] $iterm
    }
    set largest ""
    dict for {where loads} $by_quadrant {
        if {$largest eq "" || [llength $loads] > [llength [dict get $by_quadrant $largest]]} {
            set largest $where
        }
    }
    dict for {where loads} $by_quadrant {
        if {$where eq $largest} {
            set copy $gate
            set copy_net $gated_net
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$where"]
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_$where"]
            $copy_net setSigType CLOCK
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        $copy swapMaster $gate_master
        [$copy findITerm CLK] disconnect
        [$copy findITerm CLK] connect [dict get $bars $where]
        lassign [inst_centre [[[dict get $taps $where] getFirstOutput] getInst]] x y
        place_centred $copy [expr {$x + 2.0}] $y
        lappend gated_nets $copy_net
        puts "Clock gate [$copy getName]: [llength $loads] registers in the $where quadrant"
    }
}

# Move the remaining core_clk registers onto the tap of their quadrant
set counts {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_trunk_south"} continue
    set where [quadrant {*}[inst_centre $inst]]
    $iterm disconnect
    $iterm connect [dict get $taps $where]
    dict incr counts $where
}
dict for {where count} $counts {
    puts "Tap $where: $count clock pins"
}

# Collect the nets that the tree builder is to balance: the four taps and the
# gated branches below them, axi_clk with its gated branch, and each rx_clk
set tree_nets [concat [dict values $taps] $gated_nets]
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    lappend tree_nets [port_net $port]
}

# Give the ungated axi_clk registers a root buffer of their own, level with
# the clock gate of the staging registers, so that the two branches can be
# balanced against each other
set axi_net [port_net axi_clk]
set axi_port_box [[$block findBTerm axi_clk] getBBox]
set axi_x [plan_um [expr {([$axi_port_box xMin] + [$axi_port_box xMax]) / 2}]]
set axi_y [expr {$height - 1.5}]
set axi_root [odb::dbInst_create $block $clock_buffer axi_clk_root]
set axi_root_net [odb::dbNet_create $block axi_clk_root_out]
$axi_root_net setSigType CLOCK
foreach iterm [$axi_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        place_centred $inst [expr {$axi_x + 2.0}] $axi_y
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    } else {
        $iterm disconnect
        $iterm connect $axi_root_net
    }
}
[$axi_root findITerm A] connect $axi_net
[$axi_root findITerm Y] connect $axi_root_net
place_centred $axi_root $axi_x $axi_y
lappend tree_nets $axi_root_net
# Build below clock gates that sit behind another gate (the revision's held
# coefficient words), or the gate would drive its registers alone
if {[info exists ::env(MBRC_NESTED_GATES)] && $::env(MBRC_NESTED_GATES) ne ""} {
    set nested 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$clock_net eq "NULL" || $gated_net eq "NULL"} continue
        if {[lsearch -exact $tree_nets $clock_net] < 0 || [lsearch -exact $tree_nets $gated_net] >= 0} continue
        lappend tree_nets $gated_net
        incr nested
    }
    if {$nested != $::env(MBRC_NESTED_GATES)} {
        error "$nested nested clock gates found, MBRC_NESTED_GATES expects $::env(MBRC_NESTED_GATES)"
    }
}
puts "Tree nets: [lmap net $tree_nets { $net getName }]"

# Build below those nets with LVT buffers. The skew bound keeps the builder
# from spending skew on timing, and the slew aim leaves the register clock
# pins well under the sign-off limit at the typical corner.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets { $net getName }] \
    -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -max_slew 60]

# Legalize the new cells
detailed_placement
