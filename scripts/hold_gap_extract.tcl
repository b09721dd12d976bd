# Extraction with explicit cut resistances

source flow/lib.tcl

set database [flow::env GAP_DB [flow::result 6_final.odb]]
set spef [flow::env GAP_SPEF]
flow::read_views
read_db $database
set_thread_count [flow::env THREADS]
set tech [ord::get_db_tech]

# read the via resistances of the platform
# setRC.tcl gives them in kilohms a cut, and the database holds ohms.
set in [open [file join [flow::env PLATFORM_DIR] setRC.tcl]]
set cuts {}
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        dict set cuts $layer [expr {$kilohms * 1000.0}]
    }
}
close $in
if {[dict size $cuts] == 0} {
    flow::fail "no set_layer_rc -via lines in setRC.tcl"
}

# set them on the cut layers
dict for {layer ohms} $cuts {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
        flow::fail "setRC.tcl names $layer, which is no cut layer"
    }
    puts [format "gap: %s was %.4g ohm, set to %.4g ohm" $layer [$cut getResistance] $ohms]
    $cut setResistance $ohms
}

# extract as the flow does
extract_parasitics -ext_model_file [file join [flow::env PLATFORM_DIR] rcx_patterns.rules]
write_spef $spef
puts "gap: wrote $spef"
