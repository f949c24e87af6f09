# Routing of an ECO's changed nets with every other wire held

# Read the scratch layout, where only the changed nets are ordinary nets
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(HELD_SCRATCH_DEF)
set block [ord::get_db_block]
puts "held route: [llength [$block getNets]] nets, routing those that are not special"

# Keep the changed nets below the lowest held mask
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(HELD_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer $::env(HELD_TOP_LAYER) \
    -output_drc $::env(HELD_DRC_REPORT) -droute_end_iter 64 -verbose 1
write_def $::env(HELD_ROUTED_DEF)
