# Macro placement

source [file join [file dirname [info script]] plan.tcl]

lassign [plan_die] width height
if {[plan_arrangement] eq "columns"} {
    set columns [plan_columns]
}

# Places one macro with its centre at a height. Every macro is mirrored, so
# that its pins, on the left edge of the cell, face east towards the logic
# that reads it. The height is snapped to 2.16 um, a multiple of both the row
# and the M4 track pitch, because the M4 pins are reachable only on tracks.
proc place_column_macro {inst x centre_y} {
    set height [lindex [plan_macro_size [[$inst getMaster] getName]] 1]
    set y [plan_snap [expr {$centre_y - $height / 2}] 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.3f %.3f MY" [$inst getName] $x $y]
}

# Find the macros by cell and number them by their lane, band or pipe
set regfiles {}
set delay_rams {}
set coef_rams {}
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    switch $cell {
        fakeregfile_32x46 { regexp {u_elastic(\d)} $name -> index; dict set regfiles $index $inst }
        fakeram7_128x64 { regexp {u_delay(\d)} $name -> index; dict set delay_rams $index $inst }
        fakeram7_64x256 { regexp {u_pipe(\d)} $name -> index; dict set coef_rams $index $inst }
    }
}
if {[dict size $regfiles] != 4 || [dict size $delay_rams] != 4 || [dict size $coef_rams] != 2} {
    error "expected 4 register files, 4 delay RAMs and 2 coefficient RAMs"
}

# Places a macro with its lower-left corner at a point and the orientation given
proc place_fixed_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Compact arrangement. Lower edges stay on the 2.16 um grid, as above.
proc place_compact_macros {regfiles delay_rams coef_rams} {
    lassign [plan_die] width height
    set columns [plan_compact]
    set quarter [expr {$height / 4.0}]
    set grid 2.16
    set regfile_height [lindex [plan_macro_size fakeregfile_32x46] 1]
    set delay_height [lindex [plan_macro_size fakeram7_128x64] 1]
    set coef_height [lindex [plan_macro_size fakeram7_64x256] 1]

    # Register files flush with the west edge, pins east, each at the foot
    # of its lane's quarter, so that the lane's pins enter above it
    foreach index {0 1 2 3} {
        place_fixed_macro [dict get $regfiles $index] [lindex [dict get $columns regfile] 0] \
            [plan_compact_regfile_y $index] MY
    }

    # Delay RAMs centred on their quarters, pins west towards the delay lines
    foreach index {0 1 2 3} {
        set centre [expr {$height - ($index + 0.5) * $quarter}]
        set y [plan_snap [expr {$centre - $delay_height / 2}] $grid]
        place_fixed_macro [dict get $delay_rams $index] [lindex [dict get $columns delay] 0] $y R0
    }

    # Coefficient RAMs flush with the north and south edges, pins west
    set north [expr {floor(($height - $coef_height) / $grid + 1e-6) * $grid}]
    place_fixed_macro [dict get $coef_rams 0] [lindex [dict get $columns coef] 0] $north R0
    place_fixed_macro [dict get $coef_rams 1] [lindex [dict get $columns coef] 0] 0.0 R0

    # Keep the global placer out of the register files' strip, so that the
    # lane pins' wires enter the west channel between the register files
    # over free rows. The rows in the gaps keep their end caps and taps.
    set block [ord::get_db_block]
    set strip [ord::microns_to_dbu [expr {[lindex [dict get $columns regfile] 1] + $::plan_halo}]]
    set blockage [odb::dbBlockage_create $block 0 0 $strip [ord::microns_to_dbu $height]]
    $blockage setSoft
    puts [format "Soft blockage over the register files' strip, %.2f um wide" [plan_um $strip]]

    # Keep the global placer out of a strip along the pin edge of each
    # coefficient RAM, as in the column arrangement
    set strip 4.0
    foreach index {0 1} {
        set box [[dict get $coef_rams $index] getBBox]
        set right [expr {[$box xMin] - [ord::microns_to_dbu $::plan_halo]}]
        set beyond [ord::microns_to_dbu $strip]
        set blockage [odb::dbBlockage_create $block [expr {$right - [ord::microns_to_dbu $strip]}] \
            [expr {max(0, [$box yMin] - $beyond)}] $right \
            [expr {min([ord::microns_to_dbu $height], [$box yMax] + $beyond)}]]
        $blockage setSoft
        puts [format "Soft blockage %.1f um wide beside the pins of %s" $strip [[dict get $coef_rams $index] getName]]
    }
}

if {[plan_arrangement] eq "columns"} {
    # Place the register files and delay RAMs, one per quarter, lane 0 at the top
    set quarter [expr {$height / 4.0}]
    foreach index {0 1 2 3} {
        set centre [expr {$height - ($index + 0.5) * $quarter}]
        place_column_macro [dict get $regfiles $index] [lindex [dict get $columns regfile] 0] $centre
        place_column_macro [dict get $delay_rams $index] [lindex [dict get $columns delay] 0] $centre
    }

    # Place the coefficient RAMs, pipe 0 in the north half
    set half [expr {$height / 2.0}]
    foreach index {0 1} {
        set centre [expr {$height - ($index + 0.5) * $half}]
        place_column_macro [dict get $coef_rams $index] [lindex [dict get $columns coef] 0] $centre
    }

    # Keep the global placer out of a strip along the pin edge of each
    # coefficient RAM, reaching past its corners. Its 512 data pins fan out
    # there, and logic packed up to the keep-out left the vertical layers in
    # front of them over capacity.
    set strip 4.0
    foreach index {0 1} {
        set box [[dict get $coef_rams $index] getBBox]
        set left [expr {[$box xMax] + [ord::microns_to_dbu $::plan_halo]}]
        set beyond [ord::microns_to_dbu $strip]
        set blockage [odb::dbBlockage_create [ord::get_db_block] $left [expr {[$box yMin] - $beyond}] \
            [expr {$left + [ord::microns_to_dbu $strip]}] [expr {[$box yMax] + $beyond}]]
        $blockage setSoft
        puts [format "Soft blockage %.1f um wide beside the pins of %s" $strip [[dict get $coef_rams $index] getName]]
    }
} else {
    place_compact_macros $regfiles $delay_rams $coef_rams
}
