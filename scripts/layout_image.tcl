# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach cell {fakeregfile_32x46 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$cell.lef
}
read_def $::env(IMAGE_DEF)

# Show cells and macros over the upper straps, with the rails and signal wires left out
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5} {
    lappend options -display_option [list Layers/$layer false]
}
foreach net {Signal Clock} {
    lappend options -display_option [list Nets/$net false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
exit
