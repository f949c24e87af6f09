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
# A warning whose listed pins all belong to spare cells is left out: the
# spare flops' clock and data pins are tied low, so that they stay off the
# clock trees until a metal fix uses them.
tee -variable setup_output {check_setup -verbose -unconstrained_endpoints -no_clock}
set warnings {}
foreach line [split $setup_output "\n"] {
    if {[regexp -nocase {unconstrained|unclocked|no clock} $line]} {
        lappend warnings [list $line {}]
    } elseif {[llength $warnings] > 0 && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
    }
}
set unconstrained 0
foreach warning $warnings {
    lassign $warning line pins
    set spares [llength [lsearch -all -regexp $pins {^spare_}]]
    if {[llength $pins] > 0 && $spares == [llength $pins]} {
        puts "spare cells: $line ($spares pins, all of spare cells)"
        continue
    }
    puts "unconstrained: $line"
    incr unconstrained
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
