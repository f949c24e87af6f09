# Hand-off views of the routed block
#
# One session per view job, because a session with several corners loaded
# mixes them in the timing model: VIEW_JOB is slow or fast (Liberty at that
# corner, with the abstract, netlist and parasitics from the slow session),
# or func or shift (the constraints of that mode).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set job $::env(VIEW_JOB)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir
set ::clock_tree_built 1

if {$job in {func shift}} {
    # Write the mode's constraints with the port budgets resolved against
    # this tree's mean clock arrival
    read_spef $::env(RESULTS_DIR)/6_final.spef
    read_sdc constraints/mbrc_$job.sdc
    write_sdc $out_dir/mbrc_$job.sdc
    puts "Wrote $out_dir/mbrc_$job.sdc"
} else {
    # Read the functional constraints without their port drivers. A driving
    # cell would be counted into every arc of the model, and the chip's own
    # drivers take its place, so set_driving_cell is skipped while they load.
    rename set_driving_cell view_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc constraints/mbrc_func.sdc
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]

    # Write the timing model of this corner
    write_timing_model -scene $job -library_name mbrc_$job -cell_name mbrc $out_dir/mbrc_$job.lib
    puts "Wrote $out_dir/mbrc_$job.lib"

    # Write the abstract, netlist and parasitics once. The routing
    # obstructions over the reserved M7 bands go first, since the abstract
    # would close the bands with them, and the rest of its shapes are as drawn.
    if {$job eq "slow"} {
        source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
        deleteRoutingObstructions
        write_abstract_lef $out_dir/mbrc.lef
        write_verilog -remove_cells [find_physical_only_masters] $out_dir/mbrc.v
        file copy -force $::env(RESULTS_DIR)/6_final.spef $out_dir/mbrc.spef
        puts "Wrote $out_dir/mbrc.lef, mbrc.v and mbrc.spef"
    }
}
