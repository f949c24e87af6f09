# Pin placement

source [file join [file dirname [info script]] plan.tcl]

# The flow sources this file inside a procedure, so the procedures below
# share these as globals
global width height m4_offset m4_pitch m5_offset m5_pitch
lassign [plan_die] width height

# Track grids of the pin layers: M4 runs across the west and east edges, M5
# across the north and south edges
set m4_offset 0.012
set m4_pitch 0.048
set m5_offset 0.012
set m5_pitch 0.048

# Returns the bits of a bus port from one index to another
proc bus_bits {name from to} {
    set step [expr {$from > $to ? -1 : 1}]
    set bits {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}

# Spreads pins evenly between two positions along an edge, snapped to tracks
proc place_along {pins layer edge from to} {
    global width height m4_offset m4_pitch m5_offset m5_pitch
    set count [llength $pins]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + $index * $step}]
        if {$edge in {west east}} {
            set along [expr {$m4_offset + round(($along - $m4_offset) / $m4_pitch) * $m4_pitch}]
            set x [expr {$edge eq "west" ? 0.0 : $width}]
            set location [list $x $along]
        } else {
            set along [expr {$m5_offset + round(($along - $m5_offset) / $m5_pitch) * $m5_pitch}]
            set y [expr {$edge eq "south" ? 0.0 : $height}]
            set location [list $along $y]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Place the lanes on the west edge, each in its quarter, clock in the middle.
# In the compact arrangement a lane's pins stand two M4 tracks apart in the
# gap above its register file, centred in what is left of the quarter.
set quarter [expr {$height / 4.0}]
set compact [expr {[plan_arrangement] eq "compact"}]
foreach lane {0 1 2 3} {
    set pins [concat [bus_bits lane${lane}_data 39 20] \
        [list lane${lane}_valid rx_clk$lane rx_rst_n$lane lane${lane}_marker] \
        [bus_bits lane${lane}_data 19 0]]
    set top [expr {$height - $lane * $quarter}]
    if {$compact} {
        set gap_bottom [expr {[plan_compact_regfile_y $lane] + [lindex [plan_macro_size fakeregfile_32x46] 1]}]
        set span [expr {([llength $pins] - 1) * 2 * $m4_pitch}]
        set middle [expr {($gap_bottom + $top) / 2.0}]
        place_along $pins M4 west [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]
    } else {
        place_along $pins M4 west [expr {$top - 0.85 * $quarter}] [expr {$top - 0.15 * $quarter}]
    }
}

# Place the trigger and AXI4-Lite on the north edge, west to east, around the middle
set north [concat [bus_bits trig_phase 15 0] trig_valid \
    [bus_bits s_axi_awaddr 15 0] s_axi_awvalid s_axi_awready \
    [bus_bits s_axi_wdata 31 0] [bus_bits s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
    [bus_bits s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
    axi_clk axi_rst_n \
    [bus_bits s_axi_araddr 15 0] s_axi_arvalid s_axi_arready \
    [bus_bits s_axi_rdata 31 0] [bus_bits s_axi_rresp 1 0] s_axi_rvalid s_axi_rready]
if {$compact} {
    # Six M5 tracks apart, centred between the delay RAMs and the
    # coefficient RAMs, where the registers and the trigger capture sit
    set columns [plan_compact]
    set north_middle [expr {([lindex [dict get $columns delay] 1] + [lindex [dict get $columns coef] 0]) / 2.0}]
    set north_span [expr {0.288 * ([llength $north] - 1)}]
} else {
    set north_middle [expr {$width / 2.0}]
    set north_span [expr {0.432 * ([llength $north] - 1)}]
}
place_along $north M5 north [expr {$north_middle - $north_span / 2}] [expr {$north_middle + $north_span / 2}]

# Place the output stream on the east edge: pipe 0 above the middle, pipe 1 below
set half [expr {$height / 2.0}]
place_along [bus_bits out_data 31 0] M4 east [expr {$half + 0.1 * $half}] [expr {$height - 0.1 * $half}]
place_along [list out_valid] M4 east $half $half
place_along [bus_bits out_data 63 32] M4 east [expr {0.1 * $half}] [expr {$half - 0.1 * $half}]

# Place the core clock at the middle of the south edge, with its reset and scan
set south [concat [bus_bits scan_in 0 12] scan_en core_rst_n core_clk [bus_bits scan_out 12 0]]
set core_index [lsearch $south core_clk]
set south_step 0.864
set south_from [expr {$width / 2 - $core_index * $south_step}]
place_along $south M5 south $south_from [expr {$south_from + ([llength $south] - 1) * $south_step}]
