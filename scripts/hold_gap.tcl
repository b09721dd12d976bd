# Endpoint slack on one parasitics file

source flow/lib.tcl

set corner [flow::env GAP_CORNER]
if {$corner ni {slow fast}} {
    flow::fail "GAP_CORNER must be slow or fast, not $corner"
}
set database [flow::env GAP_DB [flow::result 6_final.odb]]
set spef [flow::env GAP_SPEF]
set out_path [flow::env GAP_OUT]
foreach path [list $database $spef] {
    if {![file readable $path] || [file size $path] == 0} {
        flow::fail "cannot read $path"
    }
}

# read one corner alone
# With both corners in one session a generated clock's latency mixes them,
# and sign-off times each corner in a session of its own.
puts "gap: $corner corner, $database"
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
read_db $database
flow::read_built_constraints
set_thread_count [flow::env THREADS]
set block [ord::get_db_block]

# read the parasitics
puts "gap: reading $spef"
if {[catch {read_spef $spef} message]} {
    flow::fail "cannot read $spef: $message"
}

# stop on loaded nets that the file misses
# A net that the file lacks would be timed without wire, so the slack of its
# endpoints would not belong to this file.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    flow::fail "cannot read the report of parasitic annotation"
}
set missing 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr missing
            break
        }
    }
}
if {$missing || $partial} {
    flow::fail "$missing loaded drivers and $partial partly annotated drivers lack parasitics in $spef"
}
puts "gap: every loaded net annotated ($unannotated drivers without load or wire)"

# classify an endpoint
proc endpoint_class {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return sram
    }
    set port_name [get_property [get_property $pin liberty_port] name]
    if {$port_name eq "SI"} {
        return scan
    }
    if {$port_name eq "SE"} {
        return scan_enable
    }
    if {$port_name eq "D"} {
        return register
    }
    if {$port_name eq "ENA"} {
        return gate
    }
    return other
}

# write the slack of every endpoint
# An endpoint can end paths of several clocks, so only its least slack of
# each check is kept.
set out [open $out_path.part w]
puts $out [join {check endpoint class slack_ps startpoint} \t]
foreach check {setup hold} delay {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end endpoint]
        set name [get_full_name $pin]
        set slack [expr {[$end slack] * 1e12}]
        if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} continue
        dict set worst $name [list $slack [endpoint_class $pin] [get_full_name [$end startpoint]]]
    }
    if {[dict size $worst] == 0} {
        flow::fail "no $check endpoints found"
    }
    dict for {name record} $worst {
        lassign $record slack class start
        puts $out [join [list $check $name $class [format %.3f $slack] $start] \t]
    }
    set slacks [lmap record [dict values $worst] { lindex $record 0 }]
    puts [format "gap: %s %d endpoints, worst %.1f ps" $check [dict size $worst] [tcl::mathfunc::min {*}$slacks]]
}
close $out
file rename -force $out_path.part $out_path
puts "gap: wrote $out_path"
