# ECO 2: trigger mask from the spare cells of the compact derivative

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

global block db touched used
set block [ord::get_db_block]
set db [ord::get_db]
set touched [dict create]
set used {}

# Note every cell's master and place, to prove afterwards that none changed
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Returns an instance of the released database by name
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the released database"
    }
    return $inst
}

# Returns the net on a pin of a released instance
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

# Returns the net that drives an input pin of the cell that drives a net
proc driver_input {net pin} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_net [[$iterm getInst] getName] $pin]
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

# Returns the cell that drives a net and its master
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [list [$inst getName] [[$inst getMaster] getName]]
        }
    }
    return [list "" ""]
}

# Follows buffers and inverters up from a net to the first other cell and
# returns that cell's name and the number of inversions on the way
proc source_through_repeaters {net} {
    set inversions 0
    while 1 {
        lassign [driver_of $net] name master
        if {[string match BUF* $master] || [string match HB* $master]} {
            set net [pin_net $name A]
        } elseif {[string match INV* $master]} {
            set net [pin_net $name A]
            incr inversions
        } else {
            return [list $name $inversions]
        }
    }
}

# Connects a pin to a net and notes both nets as touched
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

# Returns a spare cell of a group after checking its master
proc spare {group kind master} {
    global used
    set inst [find_inst [format "spare_%02d_%s" $group $kind]]
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO: [$inst getName] is [[$inst getMaster] getName], not $master"
    }
    # The spare was kept from repair as dont_touch; it now serves the logic
    $inst setDoNotTouch 0
    lappend used $inst
    return $inst
}

# Makes a new net between spare pins
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists already"
    }
    return $net
}

# Existing nets of the register slave, by the registers that they come from
set regs u_regs
set ctrl_enable [pin_net "$regs.enable_q\$_DFFE_PP_" D]
set ctrl_load [driver_input $ctrl_enable A2]
set strobe_n [pin_net "$regs.w_strb_q\\\[0\\\]\$_DFFE_PP_" QN]
set data1_n [pin_net "$regs.w_data_q\\\[1\\\]\$_DFFE_PP_" QN]
set address5_n [pin_net "$regs.ar_addr_q\\\[5\\\]\$_DFFE_PP_" QN]
set read_data1 [pin_net "$regs.r_data_q\\\[1\\\]\$_DFFE_PP_" D]
set read_load_n [driver_input [pin_net "$regs.r_data_q\\\[0\\\]\$_DFFE_PP_" D] A1]
set trigger_d [pin_net "u_trigger.port_valid_q\$_DFF_P_" D]

# The CTRL read decode (word address 1) is the AND of address bit 5 low and
# a net that selects word addresses 1, 8 to 11 and 24 to 31, named here
set decode_net [$block findNet $::env(ECO2_DECODE_NET)]
if {$decode_net eq "NULL"} {
    error "ECO: no net $::env(ECO2_DECODE_NET)"
}

# The active-high register reset: a buffered copy of the synchronizer's
# inverted output, routed on M1 to M4, named and checked by its source
set reset_net [$block findNet $::env(ECO2_RESET_NET)]
if {$reset_net eq "NULL"} {
    error "ECO: no net $::env(ECO2_RESET_NET)"
}
lassign [source_through_repeaters $reset_net] reset_source reset_inversions
if {![string match "u_axi_reset.u_sync.stage2_q*" $reset_source] || $reset_inversions % 2 != 0} {
    error "ECO: [$reset_net getName] comes from $reset_source with $reset_inversions inversions"
}
puts "ECO: register reset [$reset_net getName] from $reset_source QN, $reset_inversions inversions"

# The mask flop joins the axi_clk leaf whose buffer stands nearest to it
proc nearest_leaf {inst} {
    global block
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e12
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_axi_clk_* [$net getName]]} {
            continue
        }
        lassign [driver_of $net] name master
        lassign [[find_inst $name] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

foreach {label net} [list load $ctrl_load strobe_n $strobe_n data1_n $data1_n address5_n $address5_n \
    decode $decode_net read_load_n $read_load_n read_data1 $read_data1 trigger_d $trigger_d] {
    puts "ECO: $label is [$net getName], driven by [driver_of $net]"
}

# Mask register, group near the slave; the flop holds the inverted mask,
# so its QN is TRIG_MASK and its D input is 1 during the register reset
set group $::env(ECO2_REGISTER_GROUP)
set load_inv [spare $group inv0 INVx1_ASAP7_75t_R]
set select_nor [spare $group nor2 NOR2x1_ASAP7_75t_R]
set hold_aoi [spare $group aoi21 AOI21x1_ASAP7_75t_R]
set next_oai [spare $group oai21 OAI21x1_ASAP7_75t_R]
set mask_flop [spare $group dff0 DFFHQNx1_ASAP7_75t_R]
set axi_leaf [nearest_leaf $mask_flop]
puts "ECO: mask flop clock [$axi_leaf getName] from [driver_of $axi_leaf]"

set load_n [new_net trig_mask_load_n]
set select [new_net trig_mask_select]
set keep_n [new_net trig_mask_keep_n]
set next_n [new_net trig_mask_next_n]
set mask [new_net trig_mask]

attach [$load_inv findITerm A] $ctrl_load
attach [$load_inv findITerm Y] $load_n
attach [$select_nor findITerm A] $load_n
attach [$select_nor findITerm B] $strobe_n
attach [$select_nor findITerm Y] $select
attach [$hold_aoi findITerm A1] $select
attach [$hold_aoi findITerm A2] $data1_n
attach [$hold_aoi findITerm B] $reset_net
attach [$hold_aoi findITerm Y] $keep_n
attach [$next_oai findITerm A1] $select
attach [$next_oai findITerm A2] $mask
attach [$next_oai findITerm B] $keep_n
attach [$next_oai findITerm Y] $next_n
attach [$mask_flop findITerm D] $next_n
attach [$mask_flop findITerm CLK] $axi_leaf
attach [$mask_flop findITerm QN] $mask

# Trigger gate, group near the trigger capture: D = trig_valid and not mask.
# The mask comes through the group's buffer, because the axi_clk leaf of the
# mask flop can run ahead of the capture register's clock at FF.
set group $::env(ECO2_TRIGGER_GROUP)
set valid_inv [spare $group inv0 INVx1_ASAP7_75t_R]
set gate_nor [spare $group nor2 NOR2x1_ASAP7_75t_R]
set mask_buf [spare $group buf BUFx2_ASAP7_75t_R]
set valid_n [new_net trig_mask_valid_n]
set mask_late [new_net trig_mask_late]
set gated [new_net trig_mask_gated]
set capture [find_inst "u_trigger.port_valid_q\$_DFF_P_"]
attach [$valid_inv findITerm A] $trigger_d
attach [$valid_inv findITerm Y] $valid_n
attach [$mask_buf findITerm A] $mask
attach [$mask_buf findITerm Y] $mask_late
attach [$gate_nor findITerm A] $valid_n
attach [$gate_nor findITerm B] $mask_late
attach [$gate_nor findITerm Y] $gated
attach [$capture findITerm D] $gated

# Read-back, group near the read data register: bit 1 gains TRIG_MASK when
# CTRL is answered
set group $::env(ECO2_READ_GROUP)
set decode_nand [spare $group nand2 NAND2x1_ASAP7_75t_R]
set answer_nor [spare $group nor2 NOR2x1_ASAP7_75t_R]
set merge_aoi [spare $group aoi21 AOI21x1_ASAP7_75t_R]
set out_inv [spare $group inv0 INVx1_ASAP7_75t_R]
set decode_n [new_net trig_mask_read_n]
set answer_ctrl [new_net trig_mask_answer]
set merged_n [new_net trig_mask_read_data_n]
set merged [new_net trig_mask_read_data]
set read_flop [find_inst "$regs.r_data_q\\\[1\\\]\$_DFFE_PP_"]
attach [$decode_nand findITerm A] $decode_net
attach [$decode_nand findITerm B] $address5_n
attach [$decode_nand findITerm Y] $decode_n
attach [$answer_nor findITerm A] $decode_n
attach [$answer_nor findITerm B] $read_load_n
attach [$answer_nor findITerm Y] $answer_ctrl
attach [$merge_aoi findITerm A1] $answer_ctrl
attach [$merge_aoi findITerm A2] $mask
attach [$merge_aoi findITerm B] $read_data1
attach [$merge_aoi findITerm Y] $merged_n
attach [$out_inv findITerm A] $merged_n
attach [$out_inv findITerm Y] $merged
attach [$read_flop findITerm D] $merged

# Prove that no cell was added, removed, moved or changed
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        error "ECO: $name is new"
    }
    if {[dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        error "ECO: $name moved or changed"
    }
    incr count
}
if {$count != [dict size $start_places]} {
    error "ECO: [expr {[dict size $start_places] - $count}] cells are gone"
}
puts "ECO: [llength $used] spare cells used, $count cells unchanged"

# Remove the wiring of every net whose pins changed, and list those nets
set list_file [open $::env(ECO2_NETS) w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list_file $name
}
close $list_file
puts "ECO: [dict size $touched] nets to route, listed in $::env(ECO2_NETS)"

write_def $::env(ECO2_PATCHED_DEF)
orfs_write_db $::env(RESULTS_DIR)/eco2_patched.odb
