# Placed design gate

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# Read the constraints, counting names that match nothing
tee -variable sdc_output [list read_sdc $::env(GATE_SDC)]
set unmatched 0
foreach line [split $sdc_output "\n"] {
    if {[regexp {not found|names nothing|matches nothing} $line]} {
        puts "unmatched: $line"
        incr unmatched
    }
}
if {$unmatched > 0} {
    lappend failures "$unmatched constraint names match nothing"
}

# Check for unconstrained endpoints and unclocked registers
tee -variable setup_output {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained 0
foreach line [split $setup_output "\n"] {
    if {[regexp -nocase {unconstrained|unclocked|no clock} $line]} {
        puts "unconstrained: $line"
        incr unconstrained
    }
}
puts "Unconstrained endpoints and unclocked registers: $unconstrained warnings"
if {$unconstrained > 0} {
    lappend failures "$unconstrained warnings of unconstrained endpoints or unclocked registers"
}

# Check the placement, macros included
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}

# Check that both supply nets reach every cell and macro
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net is not connected: $message"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL placed gate: $failure"
    }
    exit 1
}
puts "PASS placed gate: constraints match, every endpoint is constrained, placement is legal, supplies are connected"
