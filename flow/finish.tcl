# rdoq final database

source flow/lib.tcl
flow::load_corners [flow::env FINAL_SOURCE]
flow::read_built_constraints
set_thread_count [flow::env LAYOUT_THREADS]

# check the layout
check_placement
flow::check_macros
flow::check_supplies

# count cells
lassign [flow::logic_cells] cell_count cell_area
set core [[ord::get_db_block] getCoreArea]
set core_area [[ord::get_db_block] dbuAreaToMicrons [expr {[$core dx] * [$core dy]}]]
puts [format "cells: %d logic cells, %.1f um2, %.1f%% of the core with the macros" $cell_count $cell_area \
    [expr {100.0 * ($cell_area + [flow::macro_area]) / $core_area}]]

# write the final views before extraction
flow::save 6_final
write_sdc [flow::result 6_final.sdc]

# time on extracted wires
extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
write_spef [flow::result 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [flow::result 6_final.spef]
}
flow::report_timing 6_final
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
flow::report_limits 6_final
flow::report_clock_slew 6_final
