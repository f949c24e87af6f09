# Flat routed block at the model's port environment

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set handoff_sdc $::env(VIEWS_SDC)
set slew_file [file join $out_dir slews.tsv]
puts "views-check flat: $corner corner, $netlist with $spef"

# Read the kit, the macros and the routed block with its parasitics
views_require_file $netlist $spef $handoff_sdc $slew_file
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_verilog $netlist
link_design mbrc
read_spef $spef

# Read the hand-off constraints without their port drivers and port delays,
# which the comparison sets itself. Its clocks, loads, derates and
# exceptions stay as written.
set skipped {set_driving_cell set_input_delay set_output_delay}
foreach command $skipped {
    rename $command views_$command
    proc $command {args} {}
}
read_sdc $handoff_sdc
foreach command $skipped {
    rename $command {}
    rename views_$command $command
}
set_propagated_clock [all_clocks]

# Drive the clocks at the index point and every data input with the slew
# that the test top gave its pin
set clock_ports [lmap clock [all_clocks] { get_ports [views_clock_port $clock] }]
set_input_transition $views_clock_transition $clock_ports
set slews {}
foreach line [split [string trim [views_read_file $slew_file]] \n] {
    lassign [split $line \t] pin edge early late
    dict set slews $pin $edge [list $early $late]
}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {$port in $clock_ports} continue
    lappend data_inputs $port
    set pin [get_name $port]
    if {![dict exists $slews $pin]} continue
    dict for {edge values} [dict get $slews $pin] {
        lassign $values early late
        set_input_transition -$edge -min $early $port
        set_input_transition -$edge -max $late $port
    }
}

# Launch every data input from every clock's edge at its port
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
}

# Collect the checks from every data input and the arrivals at every output
set results {}
set count 0
foreach port $data_inputs {
    set pin [get_name $port]
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set start [[$path_end path] start_path]
            views_record_check results $pin $edge $path_end [$start arrival]
        }
    }
    if {[incr count] % 50 == 0} {
        puts "views-check flat: $count of [llength $data_inputs] inputs"
    }
}
foreach port [get_ports -filter "direction == output"] {
    views_record_arrivals results [get_name $port] [sta::get_port_pin $port]
}

views_write_pins [file join $out_dir flat_pins.tsv] \
    [lmap port [get_ports *] { list [get_name $port] [get_property $port direction] }]
views_write_results [file join $out_dir flat.tsv] $results "flat $corner $netlist $spef"
puts "views-check flat: timed [dict size $results] arcs at the $corner corner"
