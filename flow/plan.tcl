# Floorplan geometry shared by the hooks

# Rows, sites and the keep-out that the tap cells leave around macros
set ::plan_site 0.054
set ::plan_row 0.270
set ::plan_halo 2.0

# Gaps between the macro columns. The strip west of the register files keeps
# at least 14 um of row beside the keep-out, so that it gets tap cells.
set ::plan_west_strip 15.0
set ::plan_column_gap 20.0

proc plan_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc plan_snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Returns die width and height in um
proc plan_die {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [plan_um [$die dx]] [plan_um [$die dy]]]
}

# Returns the width and height of a macro cell in um
proc plan_macro_size {cell} {
    set master [[ord::get_db] findMaster $cell]
    return [list [plan_um [$master getWidth]] [plan_um [$master getHeight]]]
}

# Returns the x ranges of the macro columns and of the three M7 bands that
# the chip keeps for its buses: {name {x_left x_right} ..}
#
# From west to east: the register files, a band over the deskew channel, the
# delay RAMs, the coefficient RAMs, then two bands over the multipliers with
# equal gaps around them.
proc plan_columns {} {
    lassign [plan_die] width height
    set band_width [expr {$width / 9.0}]
    set regfile_width [lindex [plan_macro_size fakeregfile_32x46] 0]
    set delay_width [lindex [plan_macro_size fakeram7_128x64] 0]
    set coef_width [lindex [plan_macro_size fakeram7_64x256] 0]

    set regfile_x [plan_snap [expr {$::plan_west_strip + $::plan_halo}] $::plan_site]
    set band1_x [expr {$regfile_x + $regfile_width + 1.0}]
    set delay_x [plan_snap [expr {$band1_x + $band_width + 1.5}] $::plan_site]
    set coef_x [plan_snap [expr {$delay_x + $delay_width + $::plan_column_gap}] $::plan_site]
    set east_x [expr {$coef_x + $coef_width}]
    set gap [expr {($width - $east_x - 2 * $band_width) / 3.0}]
    set band2_x [expr {$east_x + $gap}]
    set band3_x [expr {$band2_x + $band_width + $gap}]
    if {$gap < 4.0} {
        error [format "die %.1f um wide leaves %.1f um beside the east bands, too little for their M7 straps" $width $gap]
    }

    return [list \
        regfile [list $regfile_x [expr {$regfile_x + $regfile_width}]] \
        band1 [list $band1_x [expr {$band1_x + $band_width}]] \
        delay [list $delay_x [expr {$delay_x + $delay_width}]] \
        coef [list $coef_x [expr {$coef_x + $coef_width}]] \
        band2 [list $band2_x [expr {$band2_x + $band_width}]] \
        band3 [list $band3_x [expr {$band3_x + $band_width}]]]
}

# The macro arrangement: "columns" for releases 1.0 and 1.1 and the 1.1 GHz
# grade, "compact" for the four-channel part's smaller slot
proc plan_arrangement {} {
    if {[info exists ::env(MBRC_FLOORPLAN)] && $::env(MBRC_FLOORPLAN) ne ""} {
        set arrangement $::env(MBRC_FLOORPLAN)
    } else {
        set arrangement columns
    }
    if {$arrangement ni {columns compact}} {
        error "unknown macro arrangement '$arrangement'"
    }
    return $arrangement
}

# Compact arrangement. The register files stand flush with the west edge,
# each lane's pins entering between two of them. The channel east of them
# holds the lane receivers, the elastic buffers' logic, the deskew unit and
# the delay lines, which the delay RAMs face from its east side. The
# coefficient RAMs stand one per half, flush with the north and south
# edges, facing west towards the fractional-delay multipliers and the phase
# accumulators. The image cancellers and the output stage lie east of them.
set ::plan_compact_channel 14.0
set ::plan_compact_east 24.0

# Returns the compact arrangement's x positions in um: {name {x_left x_right} ..}
proc plan_compact {} {
    lassign [plan_die] width height
    set band_width [expr {$width / 9.0}]
    set regfile_width [lindex [plan_macro_size fakeregfile_32x46] 0]
    set delay_width [lindex [plan_macro_size fakeram7_128x64] 0]
    set coef_width [lindex [plan_macro_size fakeram7_64x256] 0]

    set regfile_x 0.0
    set delay_x [plan_snap [expr {$regfile_width + 2 * $::plan_halo + $::plan_compact_channel}] $::plan_site]
    set coef_x [plan_snap [expr {$width - $::plan_compact_east - $::plan_halo - $coef_width}] $::plan_site]

    # Bands: over the register files with room for one strap pair west of
    # it, over the delay RAMs, and centred over the coefficient RAMs. A RAM's
    # own grid reaches M7 only over the RAM, so band 2 ends far enough west
    # that a strap pair stands over the delay RAMs' east edge, 0.3 um inside.
    set pair [expr {3 * 0.544}]
    set band1_x [expr {2 * 0.5 + $pair}]
    set band2_x [expr {$delay_x + $delay_width - 0.3 - $pair - 0.5 - $band_width}]
    set band3_x [expr {$coef_x + ($coef_width - $band_width) / 2.0}]

    return [list \
        regfile [list $regfile_x [expr {$regfile_x + $regfile_width}]] \
        delay [list $delay_x [expr {$delay_x + $delay_width}]] \
        coef [list $coef_x [expr {$coef_x + $coef_width}]] \
        band1 [list $band1_x [expr {$band1_x + $band_width}]] \
        band2 [list $band2_x [expr {$band2_x + $band_width}]] \
        band3 [list $band3_x [expr {$band3_x + $band_width}]]]
}

# Returns the lower edge of lane k's register file in the compact
# arrangement: the foot of its quarter, rounded up to the 2.16 um grid
proc plan_compact_regfile_y {lane} {
    lassign [plan_die] width height
    set bottom [expr {$height - ($lane + 1) * $height / 4.0}]
    return [expr {ceil($bottom / 2.16 - 1e-6) * 2.16}]
}

# Returns the M7 bands as {{x_left x_right} ..}
proc plan_bands {} {
    if {[plan_arrangement] eq "compact"} {
        set columns [plan_compact]
    } else {
        set columns [plan_columns]
    }
    return [list [dict get $columns band1] [dict get $columns band2] [dict get $columns band3]]
}

# Returns the points of the core_clk structure in um: the trunk buffer above
# the port, the centre, the x of the two H-tree bars and the x that divides
# the registers between the west and east taps
proc plan_clock_points {} {
    lassign [plan_die] width height
    set centre_x [expr {$width / 2.0}]
    if {[plan_arrangement] eq "compact"} {
        # West bar beside the delay RAMs, east bar in the middle of the
        # strip east of the coefficient RAMs; the registers divide at the
        # coefficient RAMs' west edge
        set columns [plan_compact]
        set west_x [expr {[lindex [dict get $columns delay] 1] + $::plan_halo + 5.0}]
        set east_x [expr {([lindex [dict get $columns coef] 1] + $::plan_halo + $width) / 2.0}]
        set split_x [lindex [dict get $columns coef] 0]
    } else {
        set west_x [expr {$width / 4.0}]
        set east_x [expr {$width - $width / 4.0}]
        set split_x $centre_x
    }
    return [list trunk [list $centre_x 1.5] centre [list $centre_x [expr {$height / 2.0}]] \
        west_x $west_x east_x $east_x split_x $split_x]
}
