# Abstract: reserved M7 bands and pin sides

source [file join [file dirname [info script]] views_common.tcl]

set lef_file $::env(VIEWS_LEF)
set model_lib $::env(VIEWS_LIBERTY)
puts "views-check abstract: $lef_file"
views_require_file $lef_file $model_lib

# Read the kit's technology and macros, then the block's abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_lef $lef_file
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster mbrc]
if {$master eq "NULL"} {
    views_fail "$lef_file has no macro mbrc"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Take the bands from the floorplan's own rule, on the abstract's outline
source [file join [file dirname [info script]] .. flow plan.tcl]
proc plan_die {} {
    global width height dbu
    return [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}
set bands [plan_bands]
set m7 [$tech findLayer M7]
set m7_level [$m7 getRoutingLevel]
foreach band $bands {
    puts [format "views-check abstract: band %.3f to %.3f um" {*}$band]
}

set faults 0
proc fault {message} {
    global faults
    incr faults
    puts "FAIL views-check: $message"
}

proc box_text {box} {
    global dbu
    return [format "(%.3f %.3f %.3f %.3f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
    }]]
}

# Checks one shape of a pin or of the obstructions against the bands and
# the layers above M7
proc check_shape {owner box} {
    global m7 m7_level bands dbu
    if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            fault "$owner has a via [box_text $box] that is not in the technology, so its layers are unchecked"
            return
        }
        set layers [lmap layer [$via getLayers] { $layer }]
    } else {
        set layers [list [$box getTechLayer]]
    }
    foreach layer $layers {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getRoutingLevel] > $m7_level} {
            fault "$owner has a shape on [$layer getName] [box_text $box], above M7"
        }
        if {$layer ne $m7} continue
        set index 0
        foreach band $bands {
            incr index
            lassign $band left right
            if {[$box xMax] > round($left * $dbu) && [$box xMin] < round($right * $dbu)} {
                fault [format "%s on M7 at %s overlaps band %d (%.3f to %.3f um)" $owner [box_text $box] $index $left $right]
            }
        }
    }
}

# Returns the side that the plan gives a port and its layer
proc planned_side {pin} {
    switch -glob -- $pin {
        lane* - rx_clk* - rx_rst_n* { return {west M4} }
        trig_* - s_axi_* - axi_clk - axi_rst_n { return {north M5} }
        out_* { return {east M4} }
        core_clk - core_rst_n - scan_* { return {south M5} }
        default { return {} }
    }
}

# Check the obstructions, then every pin's shapes and its side
set obstructions 0
foreach box [$master getObstructions] {
    check_shape OBS $box
    incr obstructions
}
set signal_pins {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            check_shape $pin $box
            lappend shapes $box
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins $pin
    set planned [planned_side $pin]
    if {![llength $planned]} {
        fault "$pin has no side in the plan"
        continue
    }
    lassign $planned side layer_name
    if {![llength $shapes]} {
        fault "$pin has no shape"
        continue
    }
    foreach box $shapes {
        set sides {}
        if {[$box xMin] <= 0} { lappend sides west }
        if {[$box xMax] >= $width} { lappend sides east }
        if {[$box yMin] <= 0} { lappend sides south }
        if {[$box yMax] >= $height} { lappend sides north }
        if {$side ni $sides} {
            set found [expr {[llength $sides] ? "on the [join $sides { and }] edge" : "inside the block"}]
            fault "$pin is $found at [box_text $box], the plan puts it on the $side edge"
        } elseif {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
            fault "$pin is on the $side edge but not on $layer_name [box_text $box]"
        }
    }
}

# Match the abstract's signal pins with the timing model's
read_liberty $model_lib
set cell [sta::find_liberty_cell mbrc]
if {$cell eq "NULL"} {
    views_fail "$model_lib has no cell mbrc"
}
set model_pins [lmap entry [views_liberty_pins $cell] { lindex $entry 0 }]
foreach pin $signal_pins {
    if {$pin ni $model_pins} { fault "$pin is in the abstract but not in the timing model" }
}
foreach pin $model_pins {
    if {$pin ni $signal_pins} { fault "$pin is in the timing model but not in the abstract" }
}

puts [format "views-check abstract: %.3f x %.3f um, %d signal pins, %d obstruction shapes" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $signal_pins] $obstructions]
if {$faults} {
    puts "views-check abstract: FAIL, faults: $faults"
    exit 1
}
puts "views-check abstract: PASS, the three M7 bands are open and every pin is on its planned side and layer"
