# rdoq scan flop swap

# Every plain flop becomes the scan flop of the same drive and threshold. The
# scan flop has only QN, like the plain one, so the function does not change
# and each chain inverts at every stage. Scan inputs stay open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive threshold]} {
        if {![string match ICG* [$master getName]]} {
            lappend others "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        flow::fail "no scan flop for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $others]} {
    puts [join [lrange $others 0 19] \n]
    flow::fail "[llength $others] registers have no scan flop"
}
puts "scan: $swapped flops swapped to scan flops"
