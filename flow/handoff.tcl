# rdoq hand-off views

source flow/lib.tcl
set corner [flow::env HANDOFF_CORNER]
set out [flow::env HANDOFF_DIR]
file mkdir $out

# read one corner alone
# With both corners loaded, the fast model takes the slow clock-to-output,
# which would hide hold misses at the top.
read_lef [flow::env TECH_LEF]
foreach lef [concat [flow::env SC_LEF] [flow::env MACRO_LEF]] {
    read_lef $lef
}
set libraries [flow::env SLOW_LIB_FILES]
if {$corner eq "fast"} {
    set libraries [flow::env FAST_LIB_FILES]
}
foreach lib [concat $libraries [flow::env MACRO_LIB]] {
    read_liberty $lib
}
read_db [flow::result 6_final.odb]

# read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the top would see hold better than it is.
set project_sdc [flow::env SDC_FILE]
set in [open $project_sdc]
set text [read $in]
close $in
set model_sdc [file join $out rdoq_model.sdc]
set sdc [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $sdc
set ::env(SDC_FILE) $model_sdc
flow::read_built_constraints
read_spef [flow::result 6_final.spef]

# write the timing model
write_timing_model -library_name rdoq_$corner [file join $out rdoq_$corner.lib]
puts "handoff: wrote rdoq_$corner.lib"

# write the corner-free views once
# The netlist leaves out the fill, which carries no logic.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $out rdoq.lef]
    file copy -force [flow::result 6_final.spef] [file join $out rdoq.spef]
    file copy -force $project_sdc [file join $out rdoq.sdc]
    remove_fillers
    write_verilog [file join $out rdoq.v]
    puts "handoff: wrote rdoq.lef, rdoq.v, rdoq.spef and rdoq.sdc"
}
