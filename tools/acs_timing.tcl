# Trellis synthesized alone
# usage: gatesyn tools/acs_timing.tcl OUT_DIR RTL_FILES..

set out [lindex $argv 0]
set files [lrange $argv 1 end]
file mkdir $out
set_thread_count $::env(THREADS)

# read slow-corner views
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
set_dont_use $::env(DONT_USE_CELLS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# build the trellis at the clock
read_rtl -top rdoq_trellis {*}$files
read_sdc tests/cases/acs/trellis.sdc
synthesize

# the paths into the path metrics
report_checks -to [get_pins -hierarchical *path_metric_*/D] -path_count 1 -fields {fanout slew cap} > $out/paths.rpt
report_checks -to [get_pins -hierarchical *path_metric_*/D] -group_path_count 52 -format end > $out/ends.rpt
report_cell_usage > $out/cells.rpt
