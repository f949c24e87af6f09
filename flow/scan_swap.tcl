# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Swap each flop for its scan twin of the same drive and threshold, keeping
# its name and connections. The scan inputs stay open until the chains are
# stitched after global placement. The first stages of the synchronizers keep
# their plain flops, so that no chain passes or ends on one.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(\w+)$} $cell -> edge drive threshold]} continue
    if {[string match *stage1_q* [$inst getName]]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$threshold]
    if {$twin eq "NULL"} {
        error "no scan twin for $cell"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops, $kept synchronizer first stages kept plain"
