# Hand-off views of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set job $::env(VIEW_JOB)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir
set ::clock_tree_built 1

# Name the commit and the make target in a comment line at the top of each view
set commit [exec git describe --always --dirty]
set stamp "built from commit $commit by make $::env(VIEW_TARGET)"
proc stamp_view {file open_comment {close_comment ""}} {
    global stamp
    file rename -force $file $file.unstamped
    set source [open $file.unstamped]
    set target [open $file w]
    puts $target [string trimright "$open_comment $stamp $close_comment"]
    fcopy $source $target
    close $source
    close $target
    file delete $file.unstamped
}

if {$job in {func shift}} {
    # Write the mode's constraints with the port budgets resolved against
    # the tree's mean clock arrival
    read_spef $::env(RESULTS_DIR)/6_final.spef
    read_sdc constraints/mbrc_$job.sdc
    write_sdc $out_dir/mbrc_$job.sdc
    stamp_view $out_dir/mbrc_$job.sdc #
    puts "Wrote $out_dir/mbrc_$job.sdc"
} else {
    # Read the functional constraints without their port drivers. A driving
    # cell would be counted into every arc of the model, where the chip's
    # own drivers belong.
    rename set_driving_cell view_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/mbrc_func.sdc
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]

    # Write the timing model of this corner. The session holds this corner
    # alone, since a session with both loaded mixes them in the model.
    write_timing_model -scene $job -library_name mbrc_$job -cell_name mbrc $out_dir/mbrc_$job.lib
    stamp_view $out_dir/mbrc_$job.lib /* */
    puts "Wrote $out_dir/mbrc_$job.lib"

    if {$job eq "slow"} {
        # Take the routing obstructions off before the abstract is written,
        # or it would close the reserved M7 bands with them
        source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
        deleteRoutingObstructions
        write_abstract_lef $out_dir/mbrc.lef
        stamp_view $out_dir/mbrc.lef #

        # Write the netlist without the physical-only cells, and the parasitics
        write_verilog -remove_cells [find_physical_only_masters] $out_dir/mbrc.v
        stamp_view $out_dir/mbrc.v //
        file copy -force $::env(RESULTS_DIR)/6_final.spef $out_dir/mbrc.spef
        stamp_view $out_dir/mbrc.spef //
        puts "Wrote $out_dir/mbrc.lef, mbrc.v and mbrc.spef"
    }
}
