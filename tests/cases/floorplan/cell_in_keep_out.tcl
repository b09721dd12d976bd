# A placed cell moved against the survivor SRAM

set block [ord::get_db_block]
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set macro $inst }
}
set box [$macro getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isEndCap]} continue
    $inst setLocation [expr {[$box xMax] + 10}] [$box yMin]
    break
}
