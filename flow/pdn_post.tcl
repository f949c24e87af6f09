# After the power grid

# Block M7 over the reserved bands
source [file join [file dirname [info script]] m7_bands.tcl]

# Remove M6 to M7 vias that overlap a larger one of the same net. Where a
# core M6 strap is cut back beside a RAM's grid under an M7 strap, the grid
# generator puts narrower vias on top of the full one, and their cuts break
# the V6 spacing rule. The largest via of each group stays.
proc via_area {shape} {
    return [expr {double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin])}]
}
set removed 0
set doomed {}
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        set vias {}
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} continue
            lappend vias $shape
        }
        foreach shape $vias {
            foreach other $vias {
                if {$other eq $shape || [via_area $other] <= [via_area $shape]} continue
                if {[$other xMin] < [$shape xMax] && [$shape xMin] < [$other xMax]
                    && [$other yMin] < [$shape yMax] && [$shape yMin] < [$other yMax]} {
                    lappend doomed $shape
                    break
                }
            }
        }
    }
}
foreach shape $doomed {
    odb::dbSBox_destroy $shape
    incr removed
}
puts "Removed $removed M6 to M7 vias that overlap larger ones"
