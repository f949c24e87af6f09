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

# Returns the M7 bands as {{x_left x_right} ..}
proc plan_bands {} {
    set columns [plan_columns]
    return [list [dict get $columns band1] [dict get $columns band2] [dict get $columns band3]]
}
