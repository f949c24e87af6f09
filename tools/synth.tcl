# Synthesis of mbrc with gatesyn

# Take the output folder, the constraints and the RTL files from the command line
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top mbrc
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Read slow-corner cells of all three thresholds, then the macros
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeram7_128x64.lib $lib_dir/fakeram7_64x256.lib]
read_lef [list $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# Bar cells the flow avoids, flops without a scan twin and latches.
# DFFASRHQNx1 has no scan twin either but stays usable, because the reset
# synchronizers need an asynchronous clear; those flops stay off the chains.
# Scan flops are swapped in after the floorplan, and clock gates are only
# taken where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Keep registers as written, in the polarity of the RTL, so that equivalence
# and the sign-off checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock gate cells that the RTL instantiates, also one whose enable
# turns out constant
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
puts "Clock gate cells kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# Synthesize, with the stages kept for eqcheck
set_thread_count 8
synthesize -effort medium -stages $out_dir/stages

# Write the reports and the netlist
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
