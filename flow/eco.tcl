# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing_summary.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route.spef
set block [ord::get_db_block]

# Returns a cell's master, place, orientation and signal nets
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Note every cell's state before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Repair slew, capacitance, setup and hold on the extracted wires. Hold is
# padded to a smaller margin than before routing, enough for the spread
# between this timer and sign-off, so that the ECO stays small.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 8 -verbose

# Give every signal port a buffer of its own. Repair can take away the one
# that placement gave a port, and the scan chains end on their last flops.
set clock_ports {core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set port [$bterm getName]
    if {$net eq "NULL" || [$net isSpecial] || $port in $clock_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set name [regsub -all {[^A-Za-z0-9_]} $port _]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
            -buffer_name port_buffer_$name -net_name port_net_$name
    } else {
        insert_buffer -load_pins [get_ports $port] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
            -buffer_name port_buffer_$name -net_name port_net_$name
    }
    puts "ECO: buffer added at port $port"
}
detailed_placement

# Collect the nets of every cell that was added, removed, resized or moved
set touched {}
set after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    set now [cell_state $inst]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach net [lindex $now 3] { dict set touched $net 1 }
    }
}
dict for {name old} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $old 3] { dict set touched $net 1 }
    }
}

# Take the wires off those nets, so that the router lays them anew
set cut 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
    }
}
puts "ECO: [dict size $touched] nets touched, wires removed from $cut"
global_route -end_incremental

# Route the touched nets, fill the rows again and connect the new cells
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the repaired design, then extract it for the report, since
# extraction drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

# Threshold recovery, for the second low-power revision only; the swaps keep
# the routing and the parasitics, so the design is written again as it is
if {[info exists ::env(MBRC_VT_RECOVERY)] && $::env(MBRC_VT_RECOVERY) ne ""} {
    source [file join [file dirname [info script]] vt_recovery.tcl]
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
write_timing_summary $::env(REPORTS_DIR)/5_4_eco_timing.txt \
    "Timing after the ECO, flow constraints, wires extracted"
