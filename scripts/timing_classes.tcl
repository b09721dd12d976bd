# Setup timing by path class

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "timing_classes: FAIL variable $name is not set"
        exit 1
    }
    return $::env($name)
}

proc fail {message} {
    puts "timing_classes: FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} { fail "missing input $path" }
    return $path
}

set design [need_file [setting CLASS_DESIGN]]
set parasitics [need_file [setting CLASS_SPEF]]
set corner [setting CLASS_CORNER]
set report [setting CLASS_REPORT]

# read the views
read_lef [need_file [setting TECH_LEF]]
foreach lef [concat [setting SC_LEF] [setting MACRO_LEF]] {
    read_lef [need_file $lef]
}
foreach lib [concat [setting CLASS_LIBS] [setting MACRO_LIB]] {
    read_liberty [need_file $lib]
}
puts "timing_classes: reading $design at $corner"
read_def $design

# constraints and parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [need_file [setting SDC_FILE]]
set_propagated_clock [all_clocks]
read_spef $parasitics
puts "timing_classes: clk period [get_property [get_clocks clk] period] ps"

# Name the class of a path from its start and end. The path-metric
# registers take the loop and the paths from the registers that feed the
# ACS; everything else is sorted by what it starts or ends on.
proc is_metric {name} {
    return [string match *u_trellis.path_metric_* $name]
}

proc is_acs_input {name} {
    return [expr {[string match *u_branch_metric.out_* $name] || [string match *u_trellis.acs_* $name]}]
}

proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_inst [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
    set end_inst [expr {[$end is_top_level_port] ? "" : [get_full_name [$end instance]]}]
    if {[is_metric $end_inst]} {
        if {[is_metric $start_inst]} { return loop }
        if {[is_acs_input $start_inst]} { return branch_to_metric }
        return other_to_metric
    }
    if {$start_inst eq "" || $end_inst eq ""} { return ports }
    if {[string match fakeram* [get_property [$end instance] ref_name]]} { return sram_input }
    if {[string match fakeram* [get_property [$start instance] ref_name]]} { return sram_output }
    if {[string match ICG* [get_property [$end instance] ref_name]]} { return gate_enable }
    return other
}

set classes {loop branch_to_metric other_to_metric sram_input sram_output gate_enable ports other}
foreach class $classes {
    set count($class) 0
    set tns($class) 0.0
    set worst($class) ""
    set worst_path($class) ""
}

# sort every failing endpoint by its worst path
set units {}
set unit_worst {}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts "timing_classes: [llength $ends] failing endpoints"
foreach path_end $ends {
    set path [$path_end path]
    set end_pin [$path_end pin]
    set start_pin [[$path start_path] pin]
    set class [path_class $start_pin $end_pin]
    set slack [$path_end slack]
    set unit [regsub {\.[^.]*$} [regsub -all {\[[0-9]+\]} [get_full_name [$end_pin instance]] {[*]}] {}]
    if {[$end_pin is_top_level_port]} { set unit ports }
    set key [list $class $unit]
    dict incr units $key
    if {![dict exists $unit_worst $key] || $slack < [lindex [dict get $unit_worst $key] 0]} {
        dict set unit_worst $key [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    incr count($class)
    set tns($class) [expr {$tns($class) + $slack}]
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_path($class) [list [get_full_name $start_pin] [get_full_name $end_pin]]
    }
}

# the summary table
set out [open $report w]
puts $out "corner $corner, clk period [get_property [get_clocks clk] period] ps, setup"
puts $out [format "%-18s %10s %12s %10s" class endpoints "TNS (ps)" "WNS (ps)"]
foreach class $classes {
    set wns [expr {$worst($class) eq "" ? "-" : [sta::format_time $worst($class) 1]}]
    puts $out [format "%-18s %10d %12s %10s" $class $count($class) [sta::format_time $tns($class) 1] $wns]
}
set total [llength $ends]
puts $out [format "%-18s %10d" all $total]
puts $out "\nfailing endpoints by class and unit"
puts $out [format "%-18s %-44s %10s %10s" class unit endpoints "WNS (ps)"]
foreach key [lsort [dict keys $units]] {
    puts $out [format "%-18s %-44s %10d %10s" {*}$key [dict get $units $key] [sta::format_time [lindex [dict get $unit_worst $key] 0] 1]]
}
close $out

# the worst path of each class and unit, with its stages
foreach key [lsort [dict keys $unit_worst]] {
    lassign [dict get $unit_worst $key] slack from to
    set out [open $report a]
    puts $out "\n== worst path of class [lindex $key 0] in [lindex $key 1]"
    close $out
    set from_object [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
    set to_object [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
    report_checks -path_delay max -from $from_object -to $to_object -fields {slew cap fanout} -digits 1 >> $report
}

puts "timing_classes: report in $report"
foreach class $classes {
    puts "timing_classes: $class $count($class) endpoints, worst [expr {$worst($class) eq "" ? "-" : [sta::format_time $worst($class) 1]}] ps"
}
