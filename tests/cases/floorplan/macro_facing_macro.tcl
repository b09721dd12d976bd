# Lane 0 coefficient buffer turned to face the back of cost SRAM B

set block [ord::get_db_block]
set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set chosen ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set x [[$inst getBBox] xMax]
    if {$x < $centre && ($chosen eq "" || $x > [[$chosen getBBox] xMax])} { set chosen $inst }
}
lassign [$chosen getLocation] x y
$chosen setPlacementStatus PLACED
$chosen setOrient R0
$chosen setLocation $x $y
