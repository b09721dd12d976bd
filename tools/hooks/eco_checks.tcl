# ECO hook: wiring and rule checks of the whole layout

set wiring_faults [check_wiring]
puts "eco: $wiring_faults wiring faults"
detailed_route -check_only -output_drc $::drc_report
if {$wiring_faults > 0} {
    flow::fail "the wiring has $wiring_faults faults"
}
