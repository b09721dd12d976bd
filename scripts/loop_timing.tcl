# Trellis loop timing

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "loop_timing: FAIL variable $name is not set"
        exit 1
    }
    return $::env($name)
}

proc fail {message} {
    puts "loop_timing: FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} { fail "missing input $path" }
    return $path
}

set design [need_file [setting LOOP_DESIGN]]
set parasitics [expr {[info exists ::env(LOOP_SPEF)] ? $::env(LOOP_SPEF) : ""}]
set extra [expr {[info exists ::env(LOOP_EXTRA)] ? $::env(LOOP_EXTRA) : ""}]
set report [setting LOOP_REPORT]

# read the views
# The slow corner carries the SRAMs' typical views, as in the flow.
read_lef [need_file [setting TECH_LEF]]
foreach lef [concat [setting SC_LEF] [setting MACRO_LEF]] {
    read_lef [need_file $lef]
}
foreach lib [concat [setting SLOW_LIB_FILES] [setting MACRO_LIB]] {
    read_liberty [need_file $lib]
}
puts "loop_timing: reading $design"
read_def $design

# hold the exceptions back
# The constraints are read with every path exception recorded instead of
# applied. The loop is timed first without them and then with them, and any
# path whose timing changes is under an exception.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}
set held {}
foreach command $exception_commands {
    rename ::$command ::held_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::held [list COMMAND {*}$args]
    }]
}

# read the functional constraints
set ::SIGNOFF_MODE func
if {$parasitics ne ""} {
    set ::clock_tree_built 1
}
read_sdc [need_file [setting SDC_FILE]]
if {$extra ne ""} {
    puts "loop_timing: adding [need_file $extra]"
    source $extra
}
foreach command $exception_commands {
    rename ::$command {}
    rename ::held_$command ::$command
}
puts "loop_timing: [llength $held] path exceptions held back"

# load the parasitics
if {$parasitics ne ""} {
    set_propagated_clock [all_clocks]
    puts "loop_timing: reading [need_file $parasitics]"
    read_spef $parasitics
    set source "extracted parasitics, propagated clocks"
} else {
    source [need_file [file join [setting PLATFORM_DIR] setRC.tcl]]
    estimate_parasitics -placement
    set source "parasitics estimated from placement, ideal clocks"
}

# find the loop registers
set loop {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match *path_metric* $name] && ![string match *survivor* $name]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    lappend loop $cell
}
if {[llength $loop] == 0} {
    fail "no path_metric or survivor registers"
}
set data_pins {}
foreach cell $loop {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
    }
}
puts "loop_timing: [llength $loop] loop registers"

# Time every start and end pair of the loop, keeping the worst path of each.
# Paths are searched one start register at a time, because a search for many
# paths per end from all starts at once grows without bound in the adders.
proc loop_pairs {loop data_pins} {
    set pairs {}
    set count 0
    foreach cell $loop {
        set ends [find_timing_paths -from $cell -to $data_pins -path_delay max -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path_end $ends {
            set key [list [get_full_name $cell] [get_full_name [$path_end pin]]]
            if {[$path_end is_unconstrained]} {
                dict set pairs $key [list unconstrained "" ""]
            } else {
                dict set pairs $key [list constrained [sta::format_time [$path_end slack] 1] \
                    [sta::format_time [$path_end data_required_time] 1]]
            }
        }
        incr count
        if {$count % 200 == 0} { puts "loop_timing: $count of [llength $loop] start registers searched" }
    }
    return $pairs
}

set plain [loop_pairs $loop $data_pins]
puts "loop_timing: [dict size $plain] register pairs in the loop"
if {[dict size $plain] == 0} {
    fail "no paths between loop registers"
}

# apply the exceptions
foreach command $held {
    {*}$command
}
set applied [loop_pairs $loop $data_pins]

# judge
set failing 0
set unconstrained 0
set excepted {}
set worst ""
set worst_pair ""
dict for {pair entry} $plain {
    lassign $entry kind slack required
    if {$kind eq "unconstrained"} {
        incr unconstrained
        if {$unconstrained <= 5} { puts "  untimed: [join $pair { to }]" }
        continue
    }
    if {![dict exists $applied $pair] || [dict get $applied $pair] ne $entry} {
        lappend excepted $pair
        if {[llength $excepted] <= 5} {
            set now [expr {[dict exists $applied $pair] ? [dict get $applied $pair] : "gone"}]
            puts "  under an exception: [join $pair { to }] ($entry, then $now)"
        }
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pair $pair
    }
    if {$slack <= 0} { incr failing }
}
dict for {pair entry} $applied {
    if {![dict exists $plain $pair]} { lappend excepted $pair }
}

set summary "[llength $loop] registers, [dict size $plain] register pairs, worst slack $worst ps, $failing failing, [llength $excepted] under exceptions, $unconstrained untimed ($source)"
puts "loop_timing: $summary"
puts "loop_timing: worst path from [lindex $worst_pair 0] to [lindex $worst_pair 1]"

# time the ACS term registers into the path metrics
# These paths leave the loop's own registers out, but end in the same ACS,
# so they are judged beside it.
set terms {}
foreach cell [all_registers -cells] {
    if {[string match *u_branch_metric.out_terms_* [get_full_name $cell]]} { lappend terms $cell }
}
set metric_pins {}
foreach pin $data_pins {
    if {[string match *path_metric_* [get_full_name $pin]]} { lappend metric_pins $pin }
}
if {[llength $terms] == 0 || [llength $metric_pins] == 0} {
    fail "no ACS term registers or no path-metric data pins"
}
set term_ends [find_timing_paths -from $terms -to $metric_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set term_worst ""
set term_failing 0
set term_untimed 0
foreach path_end $term_ends {
    if {[$path_end is_unconstrained]} { incr term_untimed; continue }
    set slack [sta::format_time [$path_end slack] 1]
    if {$term_worst eq "" || $slack < $term_worst} { set term_worst $slack }
    if {$slack <= 0} { incr term_failing }
}
if {$term_worst eq ""} {
    fail "no timed path from the ACS term registers to the path metrics"
}
set term_summary "ACS term registers: [llength $terms] registers into [llength $term_ends] path-metric data pins, worst slack $term_worst ps, $term_failing failing, $term_untimed untimed"
puts "loop_timing: $term_summary"

# write the report
set out [open $report w]
puts $out "$summary"
puts $out "$term_summary\n"
close $out
report_checks -path_delay max -from $loop -to $data_pins -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
set rows {}
dict for {pair entry} $plain {
    lappend rows [list [lindex $entry 1] {*}$pair]
}
set out [open $report a]
puts $out "\nslack (ps), start register, end pin"
foreach row [lsort -real -index 0 [lsearch -all -inline -not -index 0 $rows {}]] {
    puts $out [join $row " "]
}
close $out
puts "loop_timing: report in $report"

if {$failing || [llength $excepted] || $unconstrained} {
    fail "$failing pairs without positive slack, [llength $excepted] under exceptions, $unconstrained untimed"
}
if {$term_failing || $term_untimed} {
    fail "$term_failing paths from the ACS term registers without positive slack, $term_untimed untimed"
}
puts "loop_timing: pass"
