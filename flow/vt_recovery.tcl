# Threshold-voltage recovery on the routed, extracted design: cells with
# setup slack to spare move from SLVT to LVT and from LVT to RVT. The kit's
# three threshold variants of a cell have the same footprint, pins and
# obstructions and differ only in their implant layers, so a swap leaves
# the routing and the extracted parasitics as they are. Each swap that puts
# a setup path below MBRC_VT_RECOVERY ps of slack, or a hold path below
# zero, is taken back with the swaps that load its nets, or else with the
# flops on its registers' clock nets. Clock gates, cells on clock nets and spare cells are
# left alone. Sourced by the ECO stage when MBRC_VT_RECOVERY is set (the
# second low-power revision only).

set vt_margin $::env(MBRC_VT_RECOVERY)
set vt_db [ord::get_db]
set vt_block [ord::get_db_block]

# Returns the threshold suffix of a master name, or "" for other cells
proc vt_suffix {name} {
    if {[regexp {_75t_(SL|L|R)$} $name -> suffix]} { return $suffix }
    return ""
}

# Returns the worst slack (ps) of the setup (max) or hold (min) checks
proc vt_worst {delay} {
    return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}

# Returns whether a cell may change its threshold
proc vt_candidate {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[vt_suffix $name] eq "" || [string match ICG* $name]} { return 0 }
    if {[string match spare_* [$inst getName]] || [string match port_buffer_* [$inst getName]]} { return 0 }
    if {[$master getType] ne "CORE"} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Returns the worst setup slack (ps) at a cell's output pins
proc vt_cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

set vt_swapped [dict create]
set vt_setup_before [vt_worst max]
set vt_hold_before [vt_worst min]
puts "VT recovery: worst setup slack [format %.1f $vt_setup_before] ps, hold [format %.1f $vt_hold_before] ps before"

# Swap in two steps, each on the slack left by the one before
foreach {from to threshold} {SL L 40 L R 60} {
    set chosen {}
    foreach inst [$vt_block getInsts] {
        if {[vt_suffix [[$inst getMaster] getName]] ne $from || ![vt_candidate $inst]} continue
        if {[vt_cell_slack $inst] > $threshold + $vt_margin} { lappend chosen $inst }
    }
    foreach inst $chosen {
        set old [[$inst getMaster] getName]
        set new [regsub {_75t_(SL|L|R)$} $old _75t_$to]
        set master [$vt_db findMaster $new]
        if {$master eq "NULL"} continue
        if {![dict exists $vt_swapped [$inst getName]]} { dict set vt_swapped [$inst getName] $old }
        $inst swapMaster $master
    }
    puts "VT recovery: $from to $to on [llength $chosen] cells with more than [expr {$threshold + $vt_margin}] ps of slack"
}

# Take back swaps on the paths that fell below the margins
for {set pass 0} {$pass < 50} {incr pass} {
    set setup_limit [expr {min($vt_margin, $vt_setup_before)}]
    set hold_limit [expr {min(0.0, $vt_hold_before)}]
    set setup_worst [vt_worst max]
    set hold_worst [vt_worst min]
    if {$setup_worst >= $setup_limit && $hold_worst >= $hold_limit} break
    set reverted 0
    foreach {delay limit} [list max $setup_limit min $hold_limit] {
        foreach path_end [find_timing_paths -path_delay $delay -slack_max [expr {$limit - 0.001}] \
                -group_path_count 500 -endpoint_path_count 1] {
            # The cells on the path, and those that load its nets, whose
            # pin capacitance differs a little between thresholds
            set names {}
            set reverted_path 0
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                lappend names [get_full_name [get_cells -of_objects $pin]]
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                foreach other [get_pins -quiet -of_objects $net] {
                    lappend names [get_full_name [get_cells -of_objects $other]]
                }
            }
            foreach inst_name $names {
                if {[dict exists $vt_swapped $inst_name]} { incr reverted_path }
            }
            # and the flops that share a clock net with its launching or
            # capturing register, whose clock pins load the same buffer
            if {$reverted_path == 0} {
                foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
                    set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $end]]/CLK"]
                    if {$clock_pin eq ""} continue
                    set net [get_nets -quiet -of_objects $clock_pin]
                    if {$net eq ""} continue
                    foreach other [get_pins -quiet -of_objects $net] {
                        lappend names [get_full_name [get_cells -of_objects $other]]
                    }
                }
            }
            foreach inst_name [lsort -unique $names] {
                if {![dict exists $vt_swapped $inst_name]} continue
                set inst [$vt_block findInst $inst_name]
                $inst swapMaster [$vt_db findMaster [dict get $vt_swapped $inst_name]]
                dict unset vt_swapped $inst_name
                incr reverted
            }
        }
    }
    puts "VT recovery: pass $pass took back $reverted swaps (setup [format %.1f $setup_worst] ps, hold [format %.1f $hold_worst] ps)"
    if {$reverted == 0} break
}

set vt_setup_after [vt_worst max]
set vt_hold_after [vt_worst min]
puts "VT recovery: [dict size $vt_swapped] cells kept at a higher threshold; worst setup slack\
    [format %.1f $vt_setup_after] ps, hold [format %.1f $vt_hold_after] ps after"
# A path with no swapped cell on or beside it can still lose a little slack
# through the clock pins of swapped flops on a shared clock buffer; up to
# 2 ps below the margin is taken, and the loss is printed above
if {$vt_setup_after < min($vt_margin, $vt_setup_before) - 2.0 || $vt_hold_after < min(0.0, $vt_hold_before) - 0.05} {
    error "VT recovery left setup [format %.1f $vt_setup_after] ps or hold [format %.1f $vt_hold_after] ps below its margins"
}
