# Die size from the synthesized netlist

source [file join [file dirname [info script]] plan.tcl]

# Read the netlist with every cell's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# Add up cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Estimate the tap cells of a core with a given number of rows: two end caps
# per row piece and one tap per 25 um, each row piece beside a macro counted
# as its own row
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[plan_um [$tap_master getWidth]] * [plan_um [$tap_master getHeight]]}]
proc tap_area_for {rows} {
    global tap_area macro_count
    set width [expr {$rows * 7.5 * $::plan_site}]
    set per_row [expr {2 + ceil($width / 25.0)}]
    set macro_rows [expr {$macro_count * 2 * 50.0 / $::plan_row}]
    return [expr {($rows * $per_row + $macro_rows) * $tap_area}]
}

# Find the smallest even row count whose 3:2 core is at most half full.
# With 7.5 sites per row the width is exactly 1.5 times the height.
set utilization 0.5
set rows 2
while {1} {
    set needed [expr {($cell_area + $macro_area + [tap_area_for $rows]) / $utilization}]
    set core [expr {$rows * $::plan_row * $rows * 7.5 * $::plan_site}]
    if {$core >= $needed} break
    incr rows 2
}

# Keep the outline of release 1.0 where CORE_ROWS gives its row count, so
# that another implementation of the block fits the same slot
if {[info exists ::env(CORE_ROWS)]} {
    set rows $::env(CORE_ROWS)
}
set sites [expr {$rows * 15 / 2}]
set width [format %.3f [expr {$sites * $::plan_site}]]
set height [format %.3f [expr {$rows * $::plan_row}]]
set taps [tap_area_for $rows]

puts [format "Cell area %.1f um2, %d macros %.1f um2, taps about %.1f um2" $cell_area $macro_count $macro_area $taps]
puts [format "Core %d sites x %d rows, %s x %s um, utilization %.1f%%" $sites $rows $width $height \
    [expr {100.0 * ($cell_area + $macro_area + $taps) / ($width * $height)}]]

# Write the die and core for the flow, which includes DIE_AREA_FILE
set out [open $::env(DIE_AREA_FILE) w]
puts $out "export DIE_AREA = 0 0 $width $height"
puts $out "export CORE_AREA = 0 0 $width $height"
close $out
