# Power grid

source [file join [file dirname [info script]] plan.tcl]

lassign [plan_die] width height

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add M7 straps between the bands. Each free stretch gets straps at about
# 10.8 um, the first and last pair right beside its ends.
set m7_width 0.544
set m7_spacing 0.544
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_clearance 0.5
set m7_target_pitch 10.8
set free_from 0.0
foreach band [concat [plan_bands] [list [list $width $width]]] {
    lassign $band band_left band_right
    set first [expr {$free_from + $m7_clearance}]
    set last [expr {$band_left - $m7_clearance - $m7_pair}]
    if {$last - $first < $m7_pair} {
        # Room for one pair only, as west of a band at the die's edge
        set pairs 1
        set pitch [expr {2 * $m7_pair}]
    } else {
        set pairs [expr {max(2, int(ceil(($last - $first) / $m7_target_pitch)) + 1)}]
        set pitch [expr {($last - $first) / ($pairs - 1)}]
        set pitch [expr {floor($pitch / 0.064) * 0.064}]
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
        -pitch $pitch -offset $first -number_of_straps $pairs
    set free_from $band_right
}

# Connect the layers of the core grid. The M6 to M7 vias get a wider cut
# pitch, because the default arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Delay RAMs: M6 at half the core pitch over each RAM
# The macros' supply pins are M4 rails, which the core M5 straps cross.
define_pdn_grid -name delay_rams -macro -cells fakeram7_128x64 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid delay_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid delay_rams -layers {M4 M5}
add_pdn_connect -grid delay_rams -layers {M5 M6}
add_pdn_connect -grid delay_rams -layers {M6 M7} -cut_pitch {0.34 0.08}

# Coefficient RAMs: M6 at half the core pitch over each RAM and its keep-out
define_pdn_grid -name coef_rams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid coef_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid coef_rams -layers {M4 M5}
add_pdn_connect -grid coef_rams -layers {M5 M6}
add_pdn_connect -grid coef_rams -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register files: M5 at three times the core density over each register
# file, which the core straps cross only once a net, tied to the core M6
# straps above. With the core straps alone their supply pins dropped 2.8%.
# The M5 straps stop short of the east edge, where the signal pins are.
define_pdn_grid -name regfiles -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.62 -offset 0.6 -number_of_straps 3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
