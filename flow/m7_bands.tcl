# Reserved M7 bands

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
lassign [plan_die] width height
set top [ord::microns_to_dbu $height]
# Block M7 in each band, which the chip keeps for its own buses
foreach band [plan_bands] {
    lassign $band left right
    set obstruction [odb::dbObstruction_create $block $m7 \
        [ord::microns_to_dbu $left] 0 [ord::microns_to_dbu $right] $top]
    puts [format "Reserved M7 band %.3f to %.3f um" $left $right]
}
