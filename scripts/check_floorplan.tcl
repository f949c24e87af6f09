# Floorplan and scan check

source [file join [file dirname [info script]] .. flow plan.tcl]

set passed 0
set failed 0

proc pass {group text} {
    global passed
    incr passed
    puts "PASS $group: $text"
}

proc fail {group text} {
    global failed
    incr failed
    puts "FAIL $group: $text"
}

proc expect {group condition text} {
    if {[uplevel 1 [list expr $condition]]} { pass $group $text } else { fail $group $text }
}

# CHECK_ONLY may name some of the groups outline, utilization, keepout, pins,
# macros, layers, bands, straps and chains; by default all run
proc wanted {group} {
    if {![info exists ::env(CHECK_ONLY)] || $::env(CHECK_ONLY) eq ""} { return 1 }
    return [expr {$group in $::env(CHECK_ONLY)}]
}

# Returns a setting of the flow configuration, CHECK_CONFIG
proc setting {name} {
    set file [open $::env(CHECK_CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
        error "$name is not set in $::env(CHECK_CONFIG)"
    }
    return $value
}

# Read the kit's abstracts and CHECK_DEF, a floorplan, a placed or a final
# design as CHECK_STAGE says
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach cell {fakeregfile_32x46 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(CHECK_DEF)
puts "Checking $::env(CHECK_DEF) as $::env(CHECK_STAGE)"

set block [ord::get_db_block]
lassign [plan_die] width height
set halo [setting MACRO_ROWS_HALO_X]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Returns the bounding box of an instance in um: x_left y_bottom x_right y_top
proc box_um {box} {
    return [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Outline: exact 3:2 on the site and row grid
if {[wanted outline]} {
    set die [[$block getDieArea] dx]
    set tall [[$block getDieArea] dy]
    expect outline {2 * $die == 3 * $tall} [format "die %.3f x %.3f um is 3:2" $width $height]
    set sites [expr {$width / $::plan_site}]
    set rows [expr {$height / $::plan_row}]
    expect outline {abs($sites - round($sites)) < 1e-6 && abs($rows - round($rows)) < 1e-6} \
        [format "die is %.0f sites by %.0f rows" $sites $rows]
}

# Utilization of cells, taps and macros over the core
if {[wanted utilization]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {$area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / ($width * $height)}]
    # The column arrangement starts at half full; the compact one fills the
    # four-channel part's slot at about 70%
    if {[plan_arrangement] eq "compact"} {
        lassign {65.0 75.0 85.0} low high most
    } else {
        lassign {45.0 55.0 70.0} low high most
    }
    if {$::env(CHECK_STAGE) eq "floorplan"} {
        expect utilization {$utilization >= $low && $utilization <= $high} \
            [format "%.1f%% at the floorplan, within %.0f to %.0f" $utilization $low $high]
    } else {
        expect utilization {$utilization <= $most} [format "%.1f%% %s, at most %.0f" $utilization \
            [expr {$::env(CHECK_STAGE) eq "final" ? "in the final design" : "after placement"}] $most]
    }
}

# Keep-out: no cell within the halo of a macro
if {[wanted keepout]} {
    set intruders {}
    set macro_boxes [lmap macro $macros { box_um [$macro getBBox] }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [box_um [$inst getBBox]]
        foreach macro_box $macro_boxes {
            lassign $macro_box x0 y0 x1 y1
            set kept [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] \
                [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
            if {[overlaps $cell $kept]} { lappend intruders [$inst getName] }
        }
    }
    expect keepout {[llength $intruders] == 0} \
        "no cell within $halo um of a macro ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"
}

# Pins: sides and order
if {[wanted pins]} {
    set misplaced {}
    set unplaced {}
    set position {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            lappend unplaced $name
            continue
        }
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict set position $name [list $x $y]
        if {$x0 <= 0.001} { set side west } elseif {$x1 >= $width - 0.001} { set side east } \
            elseif {$y0 <= 0.001} { set side south } elseif {$y1 >= $height - 0.001} { set side north } \
            else { set side inside }
        switch -glob $name {
            lane* - rx_clk* - rx_rst_n* { set want west }
            trig_* - s_axi_* - axi_clk - axi_rst_n { set want north }
            out_* { set want east }
            default { set want south }
        }
        if {$side ne $want} { lappend misplaced "$name on $side" }
        # Lanes in their quarter, lane 0 at the top; pipes on their half
        if {[regexp {^(?:lane(\d)_|rx_clk(\d)|rx_rst_n(\d))} $name -> a b c]} {
            set lane "$a$b$c"
            set top [expr {$height * (4 - $lane) / 4.0}]
            if {$y > $top || $y < $top - $height / 4.0} { lappend misplaced "$name outside the quarter of lane $lane" }
        }
        if {[regexp {^out_data\[(\d+)\]} $name -> bit]} {
            if {($bit < 32) != ($y > $height / 2)} { lappend misplaced "$name on the wrong half" }
        }
    }
    expect pins {[llength $unplaced] == 0} "every pin placed ([llength $unplaced] unplaced)"
    expect pins {[llength $misplaced] == 0} \
        "pins on their sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"
    if {[dict exists $position core_clk]} {
        set core_x [lindex [dict get $position core_clk] 0]
        expect pins {abs($core_x - $width / 2) <= 0.05 * $width} [format "core_clk at %.1f um, by the middle of the south edge" $core_x]
    } else {
        fail pins "core_clk has no pin"
    }
}

# Macros: pins facing their logic, columns and positions. In the column
# arrangement every macro faces east; in the compact one the delay and
# coefficient RAMs face west, each column stands where the plan puts it, and
# the register files stand flush with the west edge.
if {[wanted macros]} {
    set compact [expr {[plan_arrangement] eq "compact"}]
    if {$compact} {
        set facing [dict create fakeregfile_32x46 east fakeram7_128x64 west fakeram7_64x256 west]
        set planned [plan_compact]
        set planned_x [dict create fakeregfile_32x46 [lindex [dict get $planned regfile] 0] \
            fakeram7_128x64 [lindex [dict get $planned delay] 0] fakeram7_64x256 [lindex [dict get $planned coef] 0]]
    } else {
        set facing [dict create fakeregfile_32x46 east fakeram7_128x64 east fakeram7_64x256 east]
    }
    set count [dict create fakeregfile_32x46 0 fakeram7_128x64 0 fakeram7_64x256 0]
    set column_x [dict create]
    foreach macro $macros {
        set cell [[$macro getMaster] getName]
        set name [$macro getName]
        dict incr count $cell
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set west 0
        set east 0
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
            if {$px1 >= $x1 - 0.5} { incr east } elseif {$px0 <= $x0 + 0.5} { incr west }
        }
        if {[dict get $facing $cell] eq "east"} {
            expect macros {$east > 0 && $west == 0} "$name ([$macro getOrient]) has its pins facing east"
        } else {
            expect macros {$west > 0 && $east == 0} "$name ([$macro getOrient]) has its pins facing west"
        }
        if {$compact} {
            expect macros {abs($x0 - [dict get $planned_x $cell]) < 0.001} \
                [format "%s stands at x = %.3f um, where the plan puts its column" $name $x0]
        }
        expect macros {$x0 >= 0 && $y0 >= 0 && $x1 <= $width && $y1 <= $height} "$name lies inside the die"
        dict lappend column_x $cell $x0
        set centre [expr {($y0 + $y1) / 2}]
        if {[regexp {u_(?:elastic|delay)(\d)} $name -> lane]} {
            set top [expr {$height * (4 - $lane) / 4.0}]
            expect macros {$centre < $top && $centre > $top - $height / 4.0} "$name in the quarter of lane $lane"
        }
        if {[regexp {u_pipe(\d)} $name -> pipe]} {
            expect macros {($pipe == 0) == ($centre > $height / 2)} "$name in the half of pipe $pipe"
        }
    }
    expect macros {[dict get $count fakeregfile_32x46] == 4 && [dict get $count fakeram7_128x64] == 4 && [dict get $count fakeram7_64x256] == 2} \
        "4 register files, 4 delay RAMs and 2 coefficient RAMs"
    set columns_ok 1
    foreach cell {fakeregfile_32x46 fakeram7_128x64 fakeram7_64x256} {
        if {![dict exists $column_x $cell]} { set columns_ok 0; continue }
        set xs [dict get $column_x $cell]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 0.001} { set columns_ok 0 }
    }
    if {$columns_ok} {
        set order [lmap cell {fakeregfile_32x46 fakeram7_128x64 fakeram7_64x256} { lindex [dict get $column_x $cell] 0 }]
        expect macros {[lindex $order 0] < [lindex $order 1] && [lindex $order 1] < [lindex $order 2]} \
            "columns west to east: register files, delay RAMs, coefficient RAMs"
    } else {
        fail macros "each macro kind stands in one column"
    }
}

# Collect the routed signal segments on M7 and above: net, routing level and box in um
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
set high_segments {}
if {[wanted layers] || [wanted bands]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $wire_shapes begin $wire
        while {[$wire_shapes next $wire_shape]} {
            if {[$wire_shape isVia]} continue
            set level [[$wire_shape getTechLayer] getRoutingLevel]
            if {$level >= 7} { lappend high_segments [list [$net getName] $level [box_um $wire_shape]] }
        }
    }
}

# Routing layers: signals on M1 to M7
if {[wanted layers]} {
    set low [setting MIN_ROUTING_LAYER]
    set high [setting MAX_ROUTING_LAYER]
    expect layers {$high eq "M7"} "signals route up to $high"
    expect layers {[regexp {^M[1-7]$} $low]} "signals route from $low"
    set above [lsort -unique [lmap segment $high_segments {
        if {[lindex $segment 1] <= 7} continue
        lindex $segment 0
    }]]
    expect layers {[llength $above] == 0} \
        "no signal wire above M7 ([llength $above] found[expr {[llength $above] ? ", such as [lindex $above 0]" : ""}])"
}

# Bands: three full-height M7 blockages, a ninth of the width each, over no
# macro. The flow's final report deletes the routing obstructions, so a final
# DEF is held to the plan's bands instead.
set bands {}
if {$::env(CHECK_STAGE) eq "final"} {
    foreach band [plan_bands] {
        lassign $band left right
        lappend bands [list $left 0.0 $right $height]
    }
    set band_source "from the plan, as a final DEF keeps no obstructions"
} else {
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} { lappend bands [box_um $box] }
    }
    set band_source "found"
}
set bands [lsort -real -index 0 $bands]
if {[wanted bands]} {
    expect bands {[llength $bands] == 3} "three reserved M7 bands ([llength $bands] $band_source)"
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        set label [format "band %.2f to %.2f um" $x0 $x1]
        expect bands {abs(($x1 - $x0) - $width / 9.0) < 0.01} "$label is a ninth of the die width"
        expect bands {$y0 <= 0.001 && $y1 >= $height - 0.001} "$label runs the full height"
        if {[plan_arrangement] eq "compact"} {
            # The compact arrangement puts the bands over the macro columns
            set planned 0
            foreach planned_band [plan_bands] {
                lassign $planned_band left right
                if {abs($left - $x0) < 0.01 && abs($right - $x1) < 0.01} { set planned 1 }
            }
            expect bands {$planned} "$label stands where the plan puts a band"
        } else {
            set over {}
            foreach macro $macros {
                if {[overlaps $band [box_um [$macro getBBox]]]} { lappend over [$macro getName] }
            }
            expect bands {[llength $over] == 0} "$label lies over no macro"
        }
        set crossing {}
        foreach segment $high_segments {
            lassign $segment net level box
            if {$level == 7 && [overlaps $band $box]} { lappend crossing $net }
        }
        set crossing [lsort -unique $crossing]
        expect bands {[llength $crossing] == 0} \
            "$label carries no signal of the block ([llength $crossing] found[expr {[llength $crossing] ? ", such as [lindex $crossing 0]" : ""}])"
    }
}

# Straps: M7 supply straps on both sides of every band and none inside
if {[wanted straps]} {
    set straps {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail straps "no $name net"; continue }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
                    lappend straps [concat [box_um $shape] $name]
                }
            }
        }
    }
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        set label [format "band %.2f to %.2f um" $x0 $x1]
        set west {}
        set east {}
        set inside 0
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1 net
            if {$sx1 > $x0 && $sx0 < $x1} { incr inside }
            if {$sx1 <= $x0 && $sx1 >= $x0 - 3.0} { lappend west $net }
            if {$sx0 >= $x1 && $sx0 <= $x1 + 3.0} { lappend east $net }
        }
        expect straps {"VDD" in $west && "VSS" in $west} "$label has VDD and VSS straps beside its west edge"
        expect straps {"VDD" in $east && "VSS" in $east} "$label has VDD and VSS straps beside its east edge"
        expect straps {$inside == 0} "$label has no supply strap inside"
    }
}

# Straps: every M6 strap of each macro's own grid joins M7. The grid is
# traced up from the macro's supply pins through the V4 vias on them, the M5
# straps under those, the V5 vias on these over the macro and the M6 straps
# above. A core via in the keep-out joins another grid, so it does not count.
# A grid that reaches M7 through one strap feeds the rest of the macro
# through the thin M5 straps, where sign-off's IR check read a drop of more
# than the supply.
if {[wanted straps]} {
    # Returns the M5 and M6 supply shapes of a net and its V4, V5 and V6
    # vias (named by their lower metal), each as a box in database units
    proc supply_shapes {net} {
        set shapes [dict create M5 {} M6 {} V4 {} V5 {} V6 {}]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL"} { set via [$shape getTechVia] }
                    if {$via eq "NULL"} continue
                    set layer [[$via getBottomLayer] getName]
                    if {$layer in {M4 M5 M6}} { dict lappend shapes [string map {M V} $layer] $box }
                } else {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in {M5 M6}} { dict lappend shapes $layer $box }
                }
            }
        }
        return $shapes
    }

    # Returns the boxes of a list that overlap any box of another
    proc touching {boxes others} {
        set found {}
        foreach box $boxes {
            foreach other $others {
                if {[overlaps $box $other]} {
                    lappend found $box
                    break
                }
            }
        }
        return $found
    }

    set grid [dict create]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail straps "no $name net"
            continue
        }
        dict set grid $name [supply_shapes $net]
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set over [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        dict for {name shapes} $grid {
            set pins {}
            foreach iterm [$macro getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne $name} continue
                foreach geometry [$iterm getGeometries] {
                    lassign $geometry layer rect
                    if {[$layer getName] eq "M4"} {
                        lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                    }
                }
            }
            set v4 [touching [touching [dict get $shapes V4] $over] $pins]
            set m5 [touching [dict get $shapes M5] $v4]
            set v5 [touching [touching [dict get $shapes V5] $over] $m5]
            set m6 [touching [dict get $shapes M6] $v5]
            set v6 [touching [dict get $shapes V6] $m6]
            set joined [llength [touching $m6 $v6]]
            expect straps {[llength $m6] > 0 && $joined == [llength $m6]} \
                [format "%s: %d of its %d M6 straps of %s join M7 (%d M6 to M7 vias)" \
                    [$macro getName] $joined [llength $m6] $name [llength $v6]]
        }
    }
}

# Scan chains: each within one clock domain, core chains balanced, none
# ending on a synchronizer's first stage, every scan flop on a chain
if {[wanted chains] && $::env(CHECK_STAGE) in {placed final}} {
    # Returns the clock port behind a clock pin
    proc clock_source {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            set driver ""
            foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
            if {$driver eq ""} { return "" }
            set source [$driver getInst]
            set input [$source findITerm CLK]
            if {$input eq "NULL"} { set input [$source findITerm A] }
            if {$input eq "NULL"} { return "" }
            set net [$input getNet]
        }
        return ""
    }
    # Returns the nets that a net reaches through buffers and inverters,
    # itself included. Setup repair after placement drives some scan inputs
    # through inverter pairs.
    proc buffered {net} {
        set found [list $net]
        for {set index 0} {$index < [llength $found] && $index < 4096} {incr index} {
            foreach iterm [[lindex $found $index] getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    set onward [[[$iterm getInst] findITerm Y] getNet]
                    if {$onward ne "NULL"} { lappend found $onward }
                }
            }
        }
        return $found
    }
    # Returns the flop whose scan input a net reaches, through buffers and inverters
    proc next_flop {net} {
        if {$net eq "NULL"} { return "" }
        foreach reached [buffered $net] {
            foreach iterm [$reached getITerms] {
                if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
            }
        }
        return ""
    }
    set expected_clock [dict create 8 axi_clk 9 rx_clk0 10 rx_clk1 11 rx_clk2 12 rx_clk3]
    set on_chain 0
    set core_lengths {}
    for {set chain 0} {$chain < 13} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail chains "scan_in\[$chain\] is not connected"; continue }
        set flops {}
        set flop [next_flop [$port getNet]]
        while {$flop ne "" && [llength $flops] < 100000} {
            lappend flops $flop
            set flop [next_flop [[$flop findITerm QN] getNet]]
        }
        incr on_chain [llength $flops]
        set clocks [lsort -unique [lmap flop $flops { clock_source [$flop findITerm CLK] }]]
        set want [expr {$chain < 8 ? "core_clk" : [dict get $expected_clock $chain]}]
        expect chains {[llength $flops] > 0 && $clocks eq [list $want]} \
            "chain $chain: [llength $flops] flops, all on $want ([join $clocks {, }])"
        if {[llength $flops]} {
            set last [lindex $flops end]
            expect chains {![string match *stage1_q* [$last getName]]} "chain $chain does not end on a synchronizer's first stage"
            set out [$block findBTerm "scan_out\[$chain\]"]
            set reaches 0
            set net [[$last findITerm QN] getNet]
            if {$out ne "NULL" && $net ne "NULL" && [$out getNet] in [buffered $net]} { set reaches 1 }
            expect chains {$reaches} "chain $chain ends on scan_out\[$chain\]"
        }
        if {$chain < 8} { lappend core_lengths [llength $flops] }
    }
    if {[llength $core_lengths] == 8} {
        expect chains {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} \
            "core chains balanced ([join $core_lengths { }])"
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
    }
    expect chains {$scan_flops == $on_chain} "every scan flop is on a chain ($on_chain of $scan_flops)"
}

# Fail on any failed item, and on a run that checked nothing
puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
    exit 1
}
