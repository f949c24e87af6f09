# Spare cell groups

source [file join [file dirname [info script]] plan.tcl]

# The flow sources this file inside a procedure, so the procedures below
# share these as globals
global block free_rows group_width row_height dbu
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List a group's cells: kind, cell and the constant on its inputs. NAND2 and
# OAI21 take the high tie so that both tie cells of a group have loads, and
# every flop clock is tied low, which keeps the flops off the clock trees.
set kinds {
    tielo TIELOx1_ASAP7_75t_R {}
    inv0 INVx1_ASAP7_75t_R lo
    inv1 INVx1_ASAP7_75t_R lo
    nand2 NAND2x1_ASAP7_75t_R hi
    nor2 NOR2x1_ASAP7_75t_R lo
    aoi21 AOI21x1_ASAP7_75t_R lo
    oai21 OAI21x1_ASAP7_75t_R hi
    buf BUFx2_ASAP7_75t_R lo
    tiehi TIEHIx1_ASAP7_75t_R {}
    dff0 DFFHQNx1_ASAP7_75t_R lo
    dff1 DFFHQNx1_ASAP7_75t_R lo
}
set cells_per_group [expr {[llength $kinds] / 3}]

# Check the cells against the kit
set masters {}
foreach {kind cell tie} $kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare cell $cell is not in the libraries"
    }
    dict set masters $kind $master
}
if {[$block findInst spare_00_tielo] ne "NULL"} {
    error "the design has spare cells already"
}

# Measure the two rows of a group: gates and tie cells above, flops below
set upper_width 0
set lower_width 0
foreach {kind cell tie} $kinds {
    set width [[dict get $masters $kind] getWidth]
    if {[string match dff* $kind]} { incr lower_width $width } else { incr upper_width $width }
}
set group_width [expr {max($upper_width, $lower_width)}]

# Count the design cells: logic, flops and buffers, without macros, taps
# and tie cells
set design_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr design_cells }
}

# Collect the blocked boxes: macros with their keep-out, and every placement
# blockage. Soft blockages count too, as they keep the coefficient RAMs' pin
# strips clear for the routes into the pins.
set halo [expr {round($::plan_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Returns the parts of the interval list that a span x0 to x1 leaves free
proc cut_intervals {intervals x0 x1} {
    set result {}
    foreach interval $intervals {
        lassign $interval left right
        if {$x1 <= $left || $x0 >= $right} {
            lappend result $interval
            continue
        }
        if {$x0 > $left} { lappend result [list $left $x0] }
        if {$x1 < $right} { lappend result [list $x1 $right] }
    }
    return $result
}

# Find the free parts of every row, keyed by the row's lower edge
set free_rows {}
set row_orient {}
set row_origin {}
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach box_blocked $blocked {
        lassign $box_blocked x0 y0 x1 y1
        if {$y1 <= $bottom || $y0 >= $top} continue
        set intervals [cut_intervals $intervals $x0 $x1]
    }
    dict lappend free_rows $bottom {*}$intervals
    dict set row_orient $bottom [$row getOrient]
    dict set row_origin $bottom [lindex [$row getOrigin] 0]
    foreach interval $intervals {
        set free_area [expr {$free_area + double([lindex $interval 1] - [lindex $interval 0]) * ($top - $bottom)}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set free_area [expr {$free_area / $dbu / $dbu}]

# Returns the x nearest to x in the free parts that two rows share, where a
# group's full width fits, or "" if none
proc nearest_fit {lower upper x} {
    global free_rows group_width
    set best ""
    foreach a [dict get $free_rows $lower] {
        foreach b [dict get $free_rows $upper] {
            set left [expr {max([lindex $a 0], [lindex $b 0]) + $group_width / 2}]
            set right [expr {min([lindex $a 1], [lindex $b 1]) - $group_width / 2}]
            if {$left > $right} continue
            set fit [expr {min(max($x, $left), $right)}]
            if {$best eq "" || abs($fit - $x) < abs($best - $x)} { set best $fit }
        }
    }
    return $best
}

# Returns the free point {x y} nearest to a point, y on the boundary of two
# rows, or "" if there is none
proc nearest_free {x y rows row_height} {
    global free_rows
    set best ""
    set best_distance 0
    foreach lower $rows {
        set upper [expr {$lower + $row_height}]
        if {![dict exists $free_rows $upper]} continue
        set fit [nearest_fit $lower $upper $x]
        if {$fit eq ""} continue
        set distance [expr {hypot($fit - $x, $upper - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $fit $upper]
            set best_distance $distance
        }
    }
    return $best
}

# Returns the groups of a grid of the given pitch as {x y grid_x grid_y}
# in dbu, with the number of points dropped. A point where a group fits
# keeps it. Each other point moves to the nearest free point, and is dropped
# there if a kept group lies within half a pitch, as it lies on a macro or
# blockage whose edge is covered already.
proc spread_groups {pitch} {
    global block free_rows row_height dbu
    set core [$block getCoreArea]
    set columns [expr {max(1, round(double([$core dx]) / $dbu / $pitch))}]
    set grid_rows [expr {max(1, round(double([$core dy]) / $dbu / $pitch))}]
    set points {}
    for {set j 0} {$j < $grid_rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round([$core xMin] + ($i + 0.5) * [$core dx] / $columns)}]
            set y [expr {($j + 0.5) * [$core dy] / $grid_rows}]
            lappend points [list $x [expr {[$core yMin] + round($y / $row_height) * $row_height}]]
        }
    }

    set groups {}
    set moved {}
    foreach point $points {
        lassign $point x y
        set lower [expr {$y - $row_height}]
        if {[dict exists $free_rows $lower] && [dict exists $free_rows $y] && [nearest_fit $lower $y $x] eq $x} {
            lappend groups [list $x $y $x $y]
        } else {
            lappend moved $point
        }
    }

    set dropped 0
    set row_bottoms [lsort -integer [dict keys $free_rows]]
    foreach point $moved {
        lassign $point x y
        set free [nearest_free $x $y $row_bottoms $row_height]
        if {$free eq ""} {
            error [format "no free row point for the spare group at %.2f %.2f um" [plan_um $x] [plan_um $y]]
        }
        lassign $free free_x free_y
        set near 0
        foreach group $groups {
            if {hypot([lindex $group 0] - $free_x, [lindex $group 1] - $free_y) < $pitch * $dbu / 2} { set near 1 }
        }
        if {$near} {
            incr dropped
        } else {
            lappend groups [list $free_x $free_y $x $y]
        }
    }
    return [list $groups $dropped "$columns x $grid_rows"]
}

# Pick the pitch. A square grid leaves no point farther than pitch / sqrt(2)
# from a node, so the 30 um reach allows at most 42.4 um. The 1% budget
# allows ceil(0.01 * design cells / 11) groups, which spread over the whole
# core, macros included, give sqrt(core area / groups). The smaller pitch is
# taken and shrunk by 3% steps until the groups left after the moves and
# drops reach the budget. SPARE_PITCH (um) overrides it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set budget [expr {int(ceil(0.01 * $design_cells / $cells_per_group))}]
set pitch [expr {min(30.0 * sqrt(2.0), sqrt($core_area / $budget))}]
if {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne ""} {
    set pitch $::env(SPARE_PITCH)
    lassign [spread_groups $pitch] groups dropped grid
} else {
    for {set step 0} {$step < 40} {incr step} {
        lassign [spread_groups $pitch] groups dropped grid
        if {[llength $groups] >= $budget} break
        set pitch [expr {$pitch * 0.97}]
    }
}
puts [format "Spare grid: %s points, pitch %.2f um, %d design cells, budget %d groups, %.0f um2 of free rows" \
    $grid $pitch $design_cells $budget $free_area]
set groups [lsort -real -index 1 [lsort -real -index 0 $groups]]

# Create and place the groups
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set untouched {}
set index 0
foreach group $groups {
    lassign $group x y grid_x grid_y
    set tag [format %02d $index]
    set lo_net [odb::dbNet_create $block spare_${tag}_tie_lo]
    set hi_net [odb::dbNet_create $block spare_${tag}_tie_hi]
    set next_x [dict create upper [expr {$x - $upper_width / 2}] lower [expr {$x - $lower_width / 2}]]
    foreach {kind cell tie} $kinds {
        set master [dict get $masters $kind]
        set inst [odb::dbInst_create $block $master spare_${tag}_$kind]

        # Connect the inputs to the tie, the tie outputs to their nets
        foreach mterm [$master getMTerms] {
            set iterm [$inst getITerm $mterm]
            switch [$mterm getSigType] {
                POWER { if {$power_net ne "NULL"} { $iterm connect $power_net } }
                GROUND { if {$ground_net ne "NULL"} { $iterm connect $ground_net } }
                default {
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect [expr {$tie eq "hi" ? $hi_net : $lo_net}]
                    } elseif {$kind eq "tielo"} {
                        $iterm connect $lo_net
                    } elseif {$kind eq "tiehi"} {
                        $iterm connect $hi_net
                    }
                }
            }
        }

        # Place the flops below the boundary, the rest above, on the site grid
        set row [expr {[string match dff* $kind] ? "lower" : "upper"}]
        set bottom [expr {$row eq "lower" ? $y - $row_height : $y}]
        set origin [dict get $row_origin $bottom]
        set cell_x [expr {$origin + round(double([dict get $next_x $row] - $origin) / $site) * $site}]
        $inst setOrient [dict get $row_orient $bottom]
        $inst setLocation $cell_x $bottom
        $inst setPlacementStatus PLACED
        dict incr next_x $row [$master getWidth]
        if {![string match dff* $kind]} { lappend untouched [$inst getName] }
    }
    set shift [expr {hypot($x - $grid_x, $y - $grid_y) / $dbu}]
    puts [format "Spare group %s at %.2f %.2f um: %d cells%s" $tag [plan_um $x] [plan_um $y] $cells_per_group \
        [expr {$shift > 1.0 ? [format ", moved %.1f um off a macro or blockage" $shift] : ""}]]
    incr index
}

# Keep the gates and tie cells through the repairs. The flops stay free,
# because the clock tree builder stops on a flop it may not touch.
set_dont_touch $untouched

# Report the totals
set spare_cells [expr {[llength $groups] * $cells_per_group}]
puts [format "Spare cells: %d groups, %d cells, %.2f%% of %d design cells, pitch %.2f um, %d points dropped" \
    [llength $groups] $spare_cells [expr {100.0 * $spare_cells / $design_cells}] $design_cells $pitch $dropped]
