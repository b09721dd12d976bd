# Flow timing of one final layout, read from its database or from its DEF
#
# TRACE_SOURCE   odb or def
# TRACE_STAGE    stage name in the results folder (6_final)
# TRACE_SETRC    1 to set the platform's wire values as the final stage does
# TRACE_OUT      folder for the SPEF and the report

source flow/lib.tcl
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "def_timing: FAIL variable $name is not set"
        exit 1
    }
    return $::env($name)
}
set source [setting TRACE_SOURCE]
set stage [setting TRACE_STAGE]
set setrc [setting TRACE_SETRC]
set out [setting TRACE_OUT]
file mkdir $out
set label ${source}_setrc$setrc

flow::read_corner_views
if {$source eq "odb"} {
    read_db [flow::result $stage.odb]
} elseif {$source eq "def"} {
    read_def [flow::result $stage.def]
} else {
    puts "def_timing: FAIL TRACE_SOURCE is $source, not odb or def"
    exit 1
}
if {$setrc} {
    flow::set_wire_values
}
flow::read_built_constraints
set_thread_count [flow::env LAYOUT_THREADS]

# layer and via values that extraction may read from the database
set tech [ord::get_db_tech]
set values [open [file join $out $label.layers] w]
foreach layer [$tech getLayers] {
    puts $values [format "%s %s res %.6g cap %.6g edge %.6g" [$layer getName] [$layer getType] \
        [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
}
close $values

extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
write_spef [file join $out $label.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $out $label.spef]
}
set scale [sta::unit_scale time]
puts [format "def_timing: %s: setup %.2f ps, hold %.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] / $scale}] [expr {[sta::worst_slack_cmd min] / $scale}]]
with_output_to_variable paths {
    report_checks -path_delay max -fields {slew cap input_pins} -digits 2 -corner slow
}
set report [open [file join $out $label.rpt] w]
puts $report $paths
close $report
