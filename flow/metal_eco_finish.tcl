# Metal-only ECO final database

source flow/lib.tcl
set stage [flow::env ECO_STAGE]
flow::read_corner_views
read_def [flow::env ECO_SPLICED_DEF]
flow::read_built_constraints
set_thread_count [flow::env LAYOUT_THREADS]
set block [ord::get_db_block]

# check the layout
check_placement
flow::check_macros
flow::check_supplies

# check the wiring of the whole layout
set drc_report [flow::report ${stage}_drc.rpt]
flow::hook eco_checks
lassign [flow::route_violations $drc_report] violations macro_violations
puts "eco: $violations violations on wires, $macro_violations between macros"

# save the database
flow::save $stage
write_sdc [flow::result $stage.sdc]

# time on extracted wires
extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
write_spef [flow::result $stage.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [flow::result $stage.spef]
}
flow::report_timing $stage
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
flow::report_limits $stage
flow::report_clock_slew $stage

# report the spares used and the nets rerouted
set out [open [flow::report ${stage}_eco.rpt] w]
puts $out "spares used"
puts $out [format "%-20s %-8s %-6s %-18s %-18s %s" spare kind group place_um output_net reason]
set spares [open [flow::env ECO_SPARES]]
foreach line [split [string trim [read $spares]] \n] {
    lassign [split $line \t] name reason
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [[$iterm getNet] getName] }
    }
    lassign [split $name _] - group kind
    puts $out [format "%-20s %-8s %-6s %-18s %-18s %s" $name $kind $group \
        [format "%.2f,%.2f" [$block dbuToMicrons $x] [$block dbuToMicrons $y]] $output $reason]
}
close $spares
puts $out "\nnets rerouted"
puts $out [format "%-20s %8s %6s %s" net length_um pins layers]
set nets [open [flow::env ECO_NETS]]
set total 0
set count 0
foreach name [split [string trim [read $nets]] \n] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    set layers {}
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
    }
    puts $out [format "%-20s %8.1f %6d %s" $name $length [llength [$net getITerms]] [lsort [dict keys $layers]]]
    set total [expr {$total + $length}]
    incr count
}
close $nets
puts $out [format "%d nets, %.1f um" $count $total]

# time the new paths at each corner
puts $out "\nnew paths"
foreach {corner delay} {slow max fast min slow min fast max} {
    foreach net [split [flow::env ECO_PATH_NETS]] {
        with_output_to_variable path {
            report_checks -corner $corner -path_delay $delay -through [get_nets $net] -format end -digits 1
        }
        foreach line [split $path \n] {
            if {[regexp {^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \((MET|VIOLATED)\)} $line]} {
                puts $out [format "%-5s %-4s through %-16s %s" $corner $delay $net [string trim $line]]
            }
        }
    }
}
close $out
puts "eco: wrote [flow::report ${stage}_eco.rpt]"
if {$violations > 0} {
    flow::fail "the layout has $violations routing violations"
}
