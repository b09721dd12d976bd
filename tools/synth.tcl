# rdoq synthesis

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# read slow-corner views
# The first library sets the units, so the kit's cells come before the macros.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(SC_LEF) $::env(MACRO_LEF)]
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -low [lrange $::env(TIE_CELLS) 0 1] -high [lrange $::env(TIE_CELLS) 2 3]

# keep registers for equivalence
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the equivalence check and sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# leave room for layout
# Synthesis keeps no margin of its own, and its estimate has no clock skew
# or detour, so it builds for a late derate 5% over the layout's.
set_timing_derate -late 1.10 -cell_delay -net_delay

# build netlist
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
