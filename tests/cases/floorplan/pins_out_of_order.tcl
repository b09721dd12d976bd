# Two coefficient bus pins swapped on the south edge

set block [ord::get_db_block]
proc pin_x {name} {
    set box [[lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0] getBox]
    return [[ord::get_db_block] dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set first [pin_x {coef_data[0]}]
set second [pin_x {coef_data[1]}]
place_pin -pin_name {coef_data[0]} -layer M5 -location [list $second 0] -force_to_die_boundary
place_pin -pin_name {coef_data[1]} -layer M5 -location [list $first 0] -force_to_die_boundary
