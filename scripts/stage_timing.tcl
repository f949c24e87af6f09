# Timing session on one corner of a saved stage

# Read the libraries of REPORT_CORNER (slow or fast) alone
set report_corner $::env(REPORT_CORNER)
set corner_label [dict get {slow SS fast FF} $report_corner]
foreach lib $::env([string toupper $report_corner]_LIB_FILES) {
    read_liberty $lib
}

# Read REPORT_STAGE from the flow's results, or REPORT_NETLIST (top module
# REPORT_TOP) with the kit's abstracts
if {[info exists ::env(REPORT_NETLIST)] && $::env(REPORT_NETLIST) ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(REPORT_NETLIST)
    link_design $::env(REPORT_TOP)
    set report_source "netlist $::env(REPORT_NETLIST)"
} else {
    if {$::env(REPORT_STAGE) eq ""} {
        error "no saved stage to report on"
    }
    set stage_file $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
    if {![file exists $stage_file]} {
        error "no database $stage_file"
    }
    read_db $stage_file
    set report_source "stage $::env(REPORT_STAGE)"
}
read_sdc $::env(REPORT_SDC)

# Take wires from the routing where there is one, else from the placement.
# A bare netlist has no wires, so only its cells are timed.
if {[info exists ::env(REPORT_NETLIST)] && $::env(REPORT_NETLIST) ne ""} {
    set wires "cells only, no wires"
} elseif {[info exists ::env(REPORT_SPEF_DIR)] && $::env(REPORT_SPEF_DIR) ne ""} {
    read_spef $::env(REPORT_SPEF_DIR)/$corner_label.spef
    set wires "wires from $::env(REPORT_SPEF_DIR)/$corner_label.spef"
} elseif {[design_is_routed]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set wires "wires extracted from the routing"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}

# Returns the register and macro clock pins that a clock's port drives
# straight, with no buffer between; none once the clock has a tree
proc unbuffered_sinks {clock} {
    set sinks {}
    foreach source [get_property $clock sources] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $source]] {
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# Returns true when no clock port drives a register straight
proc clock_trees_built {} {
    foreach clock [all_clocks] {
        if {[llength [unbuffered_sinks $clock]] > 0} {
            return 0
        }
    }
    return 1
}

puts "Timing $report_source at the $report_corner corner ($corner_label), $wires"
