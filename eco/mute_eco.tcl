# ECO 1: band mute register on the routed 1.0 database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

# Take the fill out and let the router follow every change from here on
remove_fillers
global_route -start_incremental

global block db touched added start_places
set block [ord::get_db_block]
set db [ord::get_db]
set touched [dict create]
set added {}

# Note where every 1.0 cell stands, to prove afterwards that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Returns a 1.0 instance by name; a name that is not found stops the ECO
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the 1.0 database"
    }
    return $inst
}

# Returns the net on a pin of a 1.0 instance
proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "ECO: pin $name/$pin is not connected"
    }
    return $net
}

# Returns the inverted output of a register of the 1.0 netlist. Every
# register there is a flop with only QN.
proc register_n {name} {
    return [pin_net $name QN]
}

# Connects a pin to a net and notes the net as touched
proc attach {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Adds a cell whose output drives a new net named after it; pins is a list
# of pin and net pairs
proc add_cell {master_name name output pins} {
    global block db added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin net} $pins {
        attach [$inst findITerm $pin] $net
    }
    if {$output eq ""} {
        return $inst
    }
    set net [odb::dbNet_create $block ${name}_y]
    attach [$inst findITerm $output] $net
    return $net
}

# Returns the centre of a placed instance
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name of a register of the patched RTL, as synthesis writes it
proc register_name {base bit suffix} {
    return "$base\\\[$bit\\\]\$$suffix"
}

# Register inputs of the patched slave
set write_address {}
set read_address {}
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    dict set write_address $bit [register_n [register_name u_regs.aw_addr_q $bit _DFFE_PP_]]
    dict set read_address $bit [register_n [register_name u_regs.ar_addr_q $bit _DFFE_PP_]]
}
set aw_held_n [register_n {u_regs.aw_held_q$_DFF_P_}]
set w_held_n [register_n {u_regs.w_held_q$_DFF_P_}]
set executed_n [register_n {u_regs.executed_q$_DFFE_PP_}]
set strobe0_n [register_n [register_name u_regs.w_strb_q 0 _DFFE_PP_]]
set ar_held_n [register_n {u_regs.ar_held_q$_DFF_P_}]
set r_valid_n [register_n {u_regs.r_valid_q$_DFF_P_}]
set cmd_busy_n [register_n {u_regs.cmd_busy_q$_DFFE_PP_}]
set reset_n_n [register_n {u_axi_reset.u_sync.stage2_q$_DFF_P_}]

# Decode word address 0x05 (offset 0x14): bits 4 and 2 set, the rest clear
proc decode_mute {prefix address} {
    set high0 [add_cell AND4x1_ASAP7_75t_R ${prefix}_high0 Y [list A [dict get $address 15] B [dict get $address 14] \
        C [dict get $address 13] D [dict get $address 12]]]
    set high1 [add_cell AND4x1_ASAP7_75t_R ${prefix}_high1 Y [list A [dict get $address 11] B [dict get $address 10] \
        C [dict get $address 9] D [dict get $address 8]]]
    set high2 [add_cell AND4x1_ASAP7_75t_R ${prefix}_high2 Y [list A [dict get $address 7] B [dict get $address 6] \
        C [dict get $address 5] D [dict get $address 3]]]
    set low [add_cell NOR2x1_ASAP7_75t_R ${prefix}_low Y [list A [dict get $address 4] B [dict get $address 2]]]
    return [add_cell AND4x1_ASAP7_75t_R ${prefix}_hit Y [list A $high0 B $high1 C $high2 D $low]]
}
set write_hit [decode_mute eco_mute_waddr $write_address]
set read_hit [decode_mute eco_mute_raddr $read_address]

# Write strobe: both halves held, not yet executed, address hit; the
# register takes data only with byte lane 0 strobed
set both_held [add_cell NOR2x1_ASAP7_75t_R eco_mute_both_held Y [list A $aw_held_n B $w_held_n]]
set write_any_n [add_cell NAND3x1_ASAP7_75t_R eco_mute_write_any_n Y [list A $both_held B $executed_n C $write_hit]]
set write_data [add_cell NOR2x1_ASAP7_75t_R eco_mute_write Y [list A $write_any_n B $strobe0_n]]
set write_data_n [add_cell INVx1_ASAP7_75t_R eco_mute_write_n Y [list A $write_data]]

# Read strobe: a read answered this cycle at the address
set read_other_n [add_cell NAND3x1_ASAP7_75t_R eco_mute_read_other_n Y [list A $r_valid_n B $cmd_busy_n C $read_hit]]
set read_any [add_cell NOR2x1_ASAP7_75t_R eco_mute_read Y [list A $ar_held_n B $read_other_n]]
set read_any_n [add_cell INVx1_ASAP7_75t_R eco_mute_read_n Y [list A $read_any]]

# The four register flops, scan flops like every other, with next state
# reset & (write ? data : q) built from the inverted outputs
set mute_n {}
set mute_flops {}
foreach bit {0 1 2 3} {
    set name [register_name u_regs.mute_q $bit _DFFE_PP_]
    set flop [add_cell SDFHx1_ASAP7_75t_R $name "" {}]
    set qn [odb::dbNet_create $block eco_mute_q_n$bit]
    attach [$flop findITerm QN] $qn
    lappend mute_n $qn
    lappend mute_flops $flop
}
foreach bit {0 1 2 3} {
    set data_n [register_n [register_name u_regs.w_data_q $bit _DFFE_PP_]]
    set next_n [add_cell AO22x1_ASAP7_75t_R eco_mute_next_n$bit Y [list A1 $write_data A2 $data_n \
        B1 $write_data_n B2 [lindex $mute_n $bit]]]
    set next [add_cell NOR2x1_ASAP7_75t_R eco_mute_next$bit Y [list A $reset_n_n B $next_n]]
    attach [[lindex $mute_flops $bit] findITerm D] $next
}

# Read data: OR the register into bits 3:0 ahead of each read data flop,
# whose own logic gives 0 at an address without a register
foreach bit {0 1 2 3} {
    set flop [find_inst [register_name u_regs.r_data_q $bit _DFFE_PP_]]
    set old [[$flop findITerm D] getNet]
    set value [add_cell NOR2x1_ASAP7_75t_R eco_mute_read_bit$bit Y [list A $read_any_n B [lindex $mute_n $bit]]]
    set merged [add_cell OR2x2_ASAP7_75t_R eco_mute_read_data$bit Y [list A $old B $value]]
    attach [$flop findITerm D] $merged
}

# Responses: OKAY in place of DECERR at the address
foreach {register strobe_n} [list r_resp_q $read_any_n b_resp_q $write_any_n] {
    foreach bit {0 1} {
        set flop [find_inst [register_name u_regs.$register $bit _DFFE_PP_]]
        set old [[$flop findITerm D] getNet]
        set cleared [add_cell AND2x2_ASAP7_75t_R eco_mute_${register}$bit Y [list A $old B $strobe_n]]
        attach [$flop findITerm D] $cleared
    }
}

# Output gates ahead of the output register: the band bit of each half
# selects its band's mute, and a muted sample keeps only band, marker and
# trigger
# The band bit's driver is a small inverter beside the output register, so
# the new loads take the band from a buffer placed next to it
set fixed_spots [dict create]
foreach pipe {0 1} {
    set base [expr {32 * $pipe}]
    set band_bit [[[find_inst [register_name u_output.out_data [expr {$base + 28}] _DFF_P_]] findITerm D] getNet]
    set band [add_cell BUFx2_ASAP7_75t_R eco_mute_band$pipe Y [list A $band_bit]]
    foreach iterm [$band_bit getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set fixed_spots eco_mute_band$pipe [centre [$iterm getInst]]
        }
    }
    set band_n [add_cell INVx1_ASAP7_75t_R eco_mute_band_n$pipe Y [list A $band]]
    set keep [add_cell AO22x1_ASAP7_75t_R eco_mute_keep$pipe Y [list A1 $band A2 [lindex $mute_n [expr {2 * $pipe + 1}]] \
        B1 $band_n B2 [lindex $mute_n [expr {2 * $pipe}]]]]
    set keep_low [add_cell BUFx4_ASAP7_75t_R eco_mute_keep${pipe}_low Y [list A $keep]]
    set keep_high [add_cell BUFx4_ASAP7_75t_R eco_mute_keep${pipe}_high Y [list A $keep]]
    foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 31} {
        set flop [find_inst [register_name u_output.out_data [expr {$base + $bit}] _DFF_P_]]
        set old [[$flop findITerm D] getNet]
        set enable [expr {$bit < 14 ? $keep_low : $keep_high}]
        set gated [add_cell AND2x2_ASAP7_75t_R eco_mute_gate[expr {$base + $bit}] Y [list A $old B $enable]]
        attach [$flop findITerm D] $gated
    }
}
puts "ECO: [llength $added] cells added"

# Place each new cell at the mean of the pins it connects to, repeated so
# that chains of new cells settle between their 1.0 ends. Clock, scan and
# reset nets, with many pins, take no part.
set is_new [dict create]
foreach inst $added {
    dict set is_new [$inst getName] 1
}
set spot [dict create]
foreach inst $added {
    dict set spot [$inst getName] [list 0 0 0]
}
dict for {name place} $fixed_spots {
    dict set spot $name [concat $place 1]
}
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach inst $added {
        if {[dict exists $fixed_spots [$inst getName]]} {
            dict set next [$inst getName] [dict get $spot [$inst getName]]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $is_new $other_name]} {
                    lassign [dict get $spot $other_name] x y known
                    if {!$known} continue
                } else {
                    lassign [centre $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set next [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
        } else {
            dict set next [$inst getName] [dict get $spot [$inst getName]]
        }
    }
    set spot $next
}

# Clock, scan enable and chain place of the new flops: those of the
# nearest flop of the register chain
proc chain_flops {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    for {set guard 0} {$guard < 100000} {incr guard} {
        set found {}
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set queue [lassign $queue current]
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found [list $inst $current]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend queue $out }
                }
            }
        }
        if {[llength $found] == 0} {
            return $flops
        }
        if {[llength $found] > 1} {
            error "ECO: scan chain $chain branches after [llength $flops] flops"
        }
        lassign [lindex $found 0] flop si_net
        lappend flops [list $flop $si_net]
        set net [[$flop findITerm QN] getNet]
    }
    error "ECO: scan chain $chain does not end"
}

set axi_chain [chain_flops 8]
set target_x 0
set target_y 0
foreach flop $mute_flops {
    lassign [dict get $spot [$flop getName]] x y
    incr target_x $x
    incr target_y $y
}
set target_x [expr {$target_x / 4}]
set target_y [expr {$target_y / 4}]
set best ""
set best_distance 1e18
set index 0
foreach link [lrange $axi_chain 0 end-1] {
    lassign [centre [lindex $link 0]] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
    }
    incr index
}
lassign [lindex $axi_chain $best] neighbour si_net
puts "ECO: new flops enter chain 8 ahead of [$neighbour getName], [format %.1f [expr {$best_distance / 1000.0}]] um from their place"

# Insert the four flops ahead of the neighbour, on its clock leaf and
# scan enable
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
set previous $si_net
foreach flop $mute_flops bit {0 1 2 3} {
    attach [$flop findITerm CLK] $clock_net
    attach [$flop findITerm SE] $enable_net
    attach [$flop findITerm SI] $previous
    set previous [lindex $mute_n $bit]
}
attach [$neighbour findITerm SI] $previous
lassign [centre $neighbour] neighbour_x neighbour_y
foreach flop $mute_flops {
    dict set spot [$flop getName] [list $neighbour_x $neighbour_y 1]
}

# Legalize the new cells alone: hold every 1.0 cell where it is, and let
# detailed placement find free sites near each spot
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $is_new $name]} {
        lassign [dict get $spot $name] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    } else {
        dict set statuses $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

# No 1.0 cell may move or change
set moved 0
dict for {name state} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $state} {
        puts "ECO: 1.0 cell $name moved or changed"
        incr moved
    }
}
if {$moved > 0} {
    error "ECO: $moved cells of 1.0 moved or changed"
}
set displacement 0.0
foreach inst $added {
    lassign [centre $inst] x y
    lassign [dict get $spot [$inst getName]] spot_x spot_y
    set displacement [expr {max($displacement, abs($x - $spot_x) + abs($y - $spot_y))}]
}
puts "ECO: new cells placed, largest step from their spot [format %.1f [expr {$displacement / 1000.0}]] um"

# Take the wires off every touched net, so that the router lays them anew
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

# Route the touched nets, fill the rows again and connect the supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_mute_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Chain lengths of the patched layout, for the scan shift simulation
set chain_report [open $::env(ECO_CHAIN_REPORT) w]
for {set chain 0} {$chain < 13} {incr chain} {
    set line "Scan chain $chain: [llength [chain_flops $chain]] flops"
    puts $chain_report $line
    puts "ECO: $line"
}
close $chain_report

# Write the database for the final report and the GDS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing of the new and changed paths on the extracted wires. Both corners
# are loaded here, so these reports guide the script only; sign-off and
# eco-paths time each corner alone.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set endpoints {}
foreach flop $mute_flops {
    lappend endpoints [get_pins -of_objects [get_cells [$flop getName]] -filter "direction == input"]
}
foreach inst $added {
    if {[string match eco_mute_gate* [$inst getName]] || [string match eco_mute_read_data* [$inst getName]]
        || [string match eco_mute_*_resp_q* [$inst getName]]} {
        lappend endpoints [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
    }
}
lappend endpoints [get_pins -of_objects [get_cells [$neighbour getName]] -filter "direction == input"]
report_checks -path_delay max -to [concat {*}$endpoints] -group_path_count 5 -format end -digits 1
report_checks -path_delay min -to [concat {*}$endpoints] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -through [get_nets eco_mute_q_n*] -digits 1
