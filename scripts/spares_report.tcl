# Spare cell report

source [file join [file dirname [info script]] .. flow plan.tcl]

set reach_limit 30.0
set share_low 0.7
set share_high 1.5
set sample_step 2.0

# Name the kinds of a complete group and the cell each must be
set required {
    tielo ^TIELO
    tiehi ^TIEHI
    inv0 ^INV
    inv1 ^INV
    nand2 ^NAND2
    nor2 ^NOR2
    aoi21 ^AOI21
    oai21 ^OAI21
    buf ^BUF
    dff0 ^DFF[HL]Q
    dff1 ^DFF[HL]Q
}

set passed 0
set failed 0
set report [open $::env(SPARES_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

proc pass {group text} {
    incr ::passed
    say "PASS $group: $text"
}

proc fail {group text} {
    incr ::failed
    say "FAIL $group: $text"
}

proc finish {} {
    say "$::passed passed, $::failed failed"
    close $::report
    if {$::failed > 0 || $::passed == 0} {
        exit 1
    }
}

# Read the kit's abstracts and SPARES_DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach cell {fakeregfile_32x46 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(SPARES_DEF)
set block [ord::get_db_block]
say "Spare cells in $::env(SPARES_DEF)"
say ""

# Sort the spares into groups and count the design cells. Design cells are
# the placed standard cells other than the spares: logic, flops, clock tree
# and repair buffers. Macros, tap and end cells, fillers, decaps and tie
# cells are not counted.
set groups {}
set design_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
        continue
    }
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr design_cells
}
if {[dict size $groups] == 0} {
    fail groups "no spare group in $::env(SPARES_DEF)"
    finish
}

# List each group: its centre, the middle of its cells' bounding box, and
# its cells in the order of a complete group
set centres {}
set spare_cells 0
say [format "%-6s %9s %9s  %s" Group "x (um)" "y (um)" "Cells (kind master)"]
foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set x0 ""
    foreach inst [dict values $cells] {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set x [plan_um [expr {($x0 + $x1) / 2}]]
    set y [plan_um [expr {($y0 + $y1) / 2}]]
    dict set centres $group [list $x $y]
    set listing {}
    foreach kind [concat [dict keys $required] [lsort [dict keys $cells]]] {
        if {![dict exists $cells $kind] || [lsearch $listing "$kind *"] >= 0} continue
        lappend listing "$kind [[[dict get $cells $kind] getMaster] getName]"
    }
    say [format "%-6s %9.2f %9.2f  %s" $group $x $y [join $listing ", "]]
    incr spare_cells [dict size $cells]
}

# Report the totals
set share [expr {$design_cells > 0 ? 100.0 * $spare_cells / $design_cells : 0.0}]
say ""
say "Groups: [dict size $groups]"
say "Spare cells: $spare_cells"
say "Design cells: $design_cells, the placed logic, flops and buffers without spares, macros, taps, fillers, decaps and tie cells"
say [format "Spare share: %.2f%%" $share]
say ""

# Check that every group holds each kind in the right cell
set before $failed
dict for {group cells} $groups {
    foreach {kind pattern} $required {
        if {![dict exists $cells $kind]} {
            fail complete "group $group has no $kind"
        } elseif {![regexp $pattern [[[dict get $cells $kind] getMaster] getName]]} {
            fail complete "group $group has [[[dict get $cells $kind] getMaster] getName] as its $kind"
        }
    }
}
if {$failed == $before} {
    pass complete "every group holds [join [dict keys $required] {, }] ([dict size $groups] groups)"
}

# Returns the tie cell that drives a net alone, or "" if there is none
proc tie_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] != 1} { return "" }
    set type [[[lindex $drivers 0] getMaster] getType]
    return [expr {$type in {CORE_TIELOW CORE_TIEHIGH} ? [lindex $drivers 0] : ""}]
}

# Find the spares that a fix has taken into use: a gate or flop with an
# input off its ties or an output that drives a net
set used {}
dict for {group cells} $groups {
    dict for {kind inst} $cells {
        if {$kind in {tielo tiehi}} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {([$mterm getIoType] eq "INPUT" && $net ne "NULL" && [tie_driver $net] eq "")
                || ([$mterm getIoType] eq "OUTPUT" && $net ne "NULL")} {
                lappend used [$inst getName]
                break
            }
        }
    }
}
set expected [expr {[info exists ::env(SPARES_USED)] ? [lsort $::env(SPARES_USED)] : {}}]
set used [lsort $used]
say ""
say "Spares in use: [llength $used]"
dict for {group cells} $groups {
    set taken {}
    set left {}
    dict for {kind inst} $cells {
        if {[$inst getName] in $used} { lappend taken $kind } else { lappend left $kind }
    }
    if {[llength $taken] > 0} {
        say [format "Group %s uses %s, and keeps %s" $group [join $taken ", "] [join $left ", "]]
    }
}
say ""
set unexpected [lmap name $used { expr {$name in $expected ? [continue] : $name} }]
set unused [lmap name $expected { expr {$name in $used ? [continue] : $name} }]
if {[llength $unexpected] == 0 && [llength $unused] == 0} {
    pass used "the spares in use are exactly the [llength $expected] expected"
} else {
    if {[llength $unexpected] > 0} { fail used "in use but not expected: [join $unexpected {, }]" }
    if {[llength $unused] > 0} { fail used "expected in use but still tied: [join $unused {, }]" }
}

# Check that every spare input not in use hangs on a tie cell
set before $failed
set inputs 0
dict for {group cells} $groups {
    dict for {kind inst} $cells {
        if {[$inst getName] in $used} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            incr inputs
            set net [$iterm getNet]
            set pin "[$inst getName]/[$mterm getName]"
            if {$net eq "NULL"} {
                fail ties "$pin is floating"
            } elseif {[tie_driver $net] eq ""} {
                fail ties "$pin is on [$net getName], which no tie cell drives alone"
            }
        }
    }
}
if {$failed == $before} {
    pass ties "every spare input is tied ($inputs pins)"
}

# Check that no spare sits on a clock net, that every spare flop's clock is
# tied, and that no spare flop is a scan flop; a flop in use must be clocked
set before $failed
set flops 0
dict for {group cells} $groups {
    dict for {kind inst} $cells {
        if {[$inst getName] in $used} {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && ([$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK")} {
                fail clock "[$inst getName]/CLK is in use but on no clock net"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                fail clock "[$inst getName]/[[$iterm getMTerm] getName] is on the clock net [$net getName]"
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        incr flops
        if {[tie_driver [$clock_pin getNet]] eq ""} {
            fail clock "[$inst getName]/CLK is not tied"
        }
    }
}
if {$failed == $before} {
    pass clock "no spare pin is on a clock net and every spare flop's clock is tied ($flops flops)"
}
set before $failed
dict for {group cells} $groups {
    dict for {kind inst} $cells {
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] || [$inst findITerm SI] ne "NULL"} {
            fail scan "[$inst getName] is $cell, a scan flop"
        }
    }
}
if {$failed == $before} {
    pass scan "no spare flop is a scan flop"
}

# Collect the areas without standard cells: macros with their keep-out and
# the placement blockages, hard or soft. A DEF without blockages is sampled
# around the keep-outs only, and the strips that its soft blockages kept
# then count as standard-cell area, which is the stricter reading.
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[plan_um [$box xMin]] - $::plan_halo}] [expr {[plan_um [$box yMin]] - $::plan_halo}] \
        [expr {[plan_um [$box xMax]] + $::plan_halo}] [expr {[plan_um [$box yMax]] + $::plan_halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

# Sample the rows on a grid of about 2 um, at the middle of each piece, and
# find the point farthest from its nearest group centre
set row_height [plan_um [[[lindex [$block getRows] 0] getBBox] dy]]
set row_step [expr {max(1, round($sample_step / $row_height))}]
set bottoms [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set sampled {}
for {set index 0} {$index < [llength $bottoms]} {incr index $row_step} {
    dict set sampled [lindex $bottoms $index] 1
}
dict set sampled [lindex $bottoms end] 1
set samples 0
set farthest -1.0
set farthest_at {}
foreach row [$block getRows] {
    if {![dict exists $sampled [[$row getBBox] yMin]]} continue
    set box [$row getBBox]
    set y [expr {[plan_um [$box yMin]] + $row_height / 2}]
    set left [plan_um [$box xMin]]
    set right [plan_um [$box xMax]]
    set pieces [expr {max(1, int(ceil(($right - $left) / $sample_step)))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set x [expr {$left + ($piece + 0.5) * ($right - $left) / $pieces}]
        set inside 0
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
        }
        if {$inside} continue
        incr samples
        set nearest ""
        dict for {group centre} $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list $x $y]
        }
    }
}
if {$samples == 0} {
    fail reach "no row point to sample"
} else {
    set text [format "%d row points, the farthest %.1f um from a group centre at %.1f %.1f um, limit %.0f um" \
        $samples $farthest {*}$farthest_at $reach_limit]
    if {$farthest <= $reach_limit} { pass reach $text } else { fail reach $text }
}

# Check the spare share of the design cells
set text [format "spares are %.2f%% of the design cells, limits %.1f and %.1f%%" $share $share_low $share_high]
if {$share >= $share_low && $share <= $share_high} { pass share $text } else { fail share $text }

finish
