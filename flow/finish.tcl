# rdoq final database

source flow/lib.tcl
flow::load_corners [flow::env FINAL_SOURCE]
flow::read_built_constraints
set_thread_count [flow::env LAYOUT_THREADS]

# check the layout
check_placement
flow::check_macros
flow::check_supplies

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
