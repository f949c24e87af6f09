# Block timing model in a test top

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
set model_lib $::env(VIEWS_LIBERTY)
set model_lef $::env(VIEWS_LEF)
set handoff_sdc $::env(VIEWS_SDC)
file mkdir $out_dir
puts "views-check model: $corner corner, $model_lib"

# Read the kit, the macros and the block's abstract
views_require_file $model_lib $model_lef $handoff_sdc
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_lef $model_lef
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_liberty $model_lib
set cell [sta::find_liberty_cell mbrc]
if {$cell eq "NULL"} {
    views_fail "$model_lib has no cell mbrc"
}

# List the model's pins and the arcs that the comparison expects
set pins [views_liberty_pins $cell]
set arcs {}
set clock_pins {}
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role in {width period "min clock tree path" "max clock tree path"}} continue
    set class [views_arc_class $role]
    if {$class eq ""} {
        set class [string map {" " _} $role]
    }
    set related [[$arc_set from] name]
    set pin [[$arc_set to] name]
    lappend clock_pins $related
    foreach arc [$arc_set timing_arcs] {
        set edge [$arc to_edge_name]
        if {$class eq "c2q"} {
            dict set arcs [list $pin $related late $edge] 1
            dict set arcs [list $pin $related early $edge] 1
        } else {
            dict set arcs [list $pin $related $class $edge] 1
        }
    }
}
set clock_pins [lsort -unique $clock_pins]
puts "views-check model: [llength $pins] pins, [dict size $arcs] arcs, clocks $clock_pins"

# Write the test top: a kit flop on the pin's clock launches every input
# through the port driver of the sign-off environment and captures every
# output, and pins without arcs become ports
set flop DFFHQNx1_ASAP7_75t_R
set driver BUFx4_ASAP7_75t_R
set clock_of {}
dict for {key unused} $arcs {
    lassign $key pin related
    if {![dict exists $clock_of $pin]} {
        dict set clock_of $pin $related
    }
}
set ports [lmap clock $clock_pins { list input $clock }]
set body {}
set connections {}
foreach entry $pins {
    lassign $entry pin direction bus
    set net [views_net_name $pin]
    if {$pin in $clock_pins} {
        dict lappend connections [expr {$bus eq "" ? $pin : $bus}] $pin
        continue
    }
    dict lappend connections [expr {$bus eq "" ? $pin : $bus}] $net
    if {![dict exists $clock_of $pin]} {
        lappend ports [list [expr {$direction eq "output" ? "output" : "input"}] $net]
    } elseif {$direction eq "input"} {
        lappend body "  wire launch_$net, $net;"
        lappend body "  $flop launch_$net (.CLK([dict get $clock_of $pin]), .D(), .QN(launch_$net));"
        lappend body "  $driver drive_$net (.A(launch_$net), .Y($net));"
    } else {
        lappend body "  wire $net;"
        lappend body "  $flop capture_$net (.CLK([dict get $clock_of $pin]), .D($net), .QN());"
    }
}
set instance {}
dict for {name nets} $connections {
    if {[llength $nets] == 1 && [lindex $nets 0] eq $name} {
        lappend instance ".$name\($name\)"
    } else {
        lappend instance ".$name\({[join $nets {, }]}\)"
    }
}
set top_file [file join $out_dir views_top.v]
set stream [open $top_file w]
puts $stream "module views_top ([join [lmap port $ports { lindex $port 1 }] {, }]);"
foreach port $ports {
    puts $stream "  [lindex $port 0] [lindex $port 1];"
}
puts $stream [join $body \n]
puts $stream "  mbrc u_block ([join $instance {, }]);"
puts $stream "endmodule"
close $stream
puts "views-check model: wrote $top_file"

# Time the top with the hand-off clocks and derates, ideal at the block's pins
read_verilog $top_file
link_design views_top
views_read_clocks $handoff_sdc
set_propagated_clock [all_clocks]
set_input_transition $views_clock_transition [get_ports $clock_pins]

# Load every output with the hand-off load, the capturing flop's pin included
set loads [views_read_loads $handoff_sdc]
set flop_d_cap [get_property [lindex [get_lib_pins */$flop/D] 0] capacitance]
foreach entry $pins {
    lassign $entry pin direction
    if {$direction ne "output" || ![dict exists $clock_of $pin]} continue
    if {![dict exists $loads $pin]} {
        views_fail "$handoff_sdc gives no load for $pin"
    }
    set_load [expr {[dict get $loads $pin] - $flop_d_cap}] [get_nets [views_net_name $pin]]
}

# Collect the model's values: its check at the pin against the clock at the
# block's clock pin, and the arrival at each output
set results {}
set slews {}
foreach entry $pins {
    lassign $entry pin direction
    if {![dict exists $clock_of $pin]} continue
    set block_pin [get_pins u_block/$pin]
    if {$direction eq "input"} {
        foreach edge {rise fall} {
            foreach side {min max} {
                dict set slews $pin $edge $side [views_pin_slew $block_pin $edge $side]
            }
            foreach path_end [find_timing_paths -${edge}_to $block_pin -path_delay min_max \
                                  -group_path_count 100 -endpoint_path_count 10] {
                views_record_check results $pin $edge $path_end [[$path_end path] arrival]
            }
        }
    } else {
        views_record_arrivals results $pin $block_pin
    }
}

# Write the pins, the values and the slews that the flat timing must reproduce
views_write_pins [file join $out_dir model_pins.tsv] [lmap entry $pins { lrange $entry 0 1 }]
views_write_results [file join $out_dir model.tsv] $results "model $corner $model_lib"
set stream [open [file join $out_dir slews.tsv] w]
dict for {pin edges} $slews {
    dict for {edge sides} $edges {
        puts $stream [join [list $pin $edge [dict get $sides min] [dict get $sides max]] \t]
    }
}
close $stream
set missing 0
dict for {key unused} $arcs {
    if {![dict exists $results $key]} {
        puts "views-check model: no value for the arc [join $key { }] in the test top"
        incr missing
    }
}
if {$missing} {
    views_fail "$missing arcs of the model could not be timed in the test top"
}
puts "views-check model: timed [dict size $results] arcs at the $corner corner"
