# After global placement

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Add the spare cells where the arrangement asks for them, after the
# stitching, so that no spare flop joins a chain
if {[info exists ::env(MBRC_SPARES)] && $::env(MBRC_SPARES) eq "1"} {
    source [file join [file dirname [info script]] spares.tcl]
}
