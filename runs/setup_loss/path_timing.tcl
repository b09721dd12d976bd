# Worst setup paths of one layout

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "path_timing: FAIL variable $name is not set"
    exit 1
}

set label [setting TRACE_LABEL]
set out_dir [setting TRACE_OUT]
set root [setting TRACE_ROOT]
file mkdir $out_dir

# take the Liberty list of the sign-off run
# The sign-off copies of the sequential views differ from the kit's in the
# clock gates' conditions, so the same files are read here.
set sta_script [open [setting TRACE_STA]]
set text [read $sta_script]
close $sta_script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> lib_list]} {
    puts "path_timing: FAIL no Liberty list in [setting TRACE_STA]"
    exit 1
}

# read the layout
suppress_message STA 1212
foreach lib $lib_list { read_liberty $lib }
puts "path_timing: $label: reading [setting TRACE_ODB]"
read_db [setting TRACE_ODB]
set spef [setting TRACE_SPEF]
puts "path_timing: $label: reading $spef"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# read the functional constraints as sign-off does
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_CORNER SS
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
cd $root
source [setting TRACE_SDC]
cd $out_dir
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Write one line per path end and one per pin of its data path.
set summary [open $label.paths.tsv w]
puts $summary "label\tkind\trank\tend\tslack\tarrival\trequired\tcapture_latency\tskew"
set places [open $label.places.tsv w]
puts $places "label\tkind\trank\tpin\tinstance\tmaster\tx_um\ty_um\tnet"

proc find_instance {name} {
    foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $form]
        if {$inst ne "NULL"} { return $inst }
    }
    return NULL
}

proc describe {kind ends} {
    set rank 0
    foreach end $ends {
        incr rank
        set path [$end path]
        set pins [$path pins]
        puts $::summary [join [list $::label $kind $rank [get_full_name [$end pin]] \
            [sta::format_time [$end slack] 2] [sta::format_time [$end data_arrival_time] 2] \
            [sta::format_time [$end data_required_time] 2] [sta::format_time [$end target_clk_delay] 2] \
            [sta::format_time [$end clk_skew] 2]] \t]
        foreach pin $pins {
            set inst_name [get_full_name [$pin instance]]
            set inst [find_instance $inst_name]
            if {$inst eq "NULL"} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 * $::scale}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 * $::scale}]
            set net [get_nets -quiet -of_objects $pin]
            set net_name [expr {[llength $net] == 0 ? "" : [get_full_name [lindex $net 0]]}]
            puts $::places [join [list $::label $kind $rank [get_full_name $pin] $inst_name [[$inst getMaster] getName] \
                [format %.3f $x] [format %.3f $y] $net_name] \t]
        }
    }
}

proc report {kind ends_args} {
    puts "path_timing: $::label: $kind"
    set fields {slew cap input_pins fanout}
    report_checks {*}$ends_args -format full_clock_expanded -fields $fields -digits 1 > $::label.$kind.rpt
    describe $kind [find_timing_paths {*}$ends_args]
}

# worst setup paths of the core clock
report setup [list -path_delay max -path_group clk -group_path_count 5]

# worst trellis loop paths
set loop {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![string match *path_metric* $name] && ![string match *survivor* $name]} continue
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
    lappend loop $cell
}
set data_pins {}
foreach cell $loop {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
    }
}
puts "path_timing: $label: [llength $loop] loop registers"
report loop [list -path_delay max -from $loop -to $data_pins -group_path_count 3]

# named register pairs
proc find_pin {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

if {[info exists ::env(TRACE_PAIRS)] && $::env(TRACE_PAIRS) ne ""} {
    set pairs_file [open $::env(TRACE_PAIRS)]
    set index 0
    foreach line [split [read $pairs_file] \n] {
        if {[llength $line] != 2} continue
        lassign $line from to
        incr index
        set start [find_pin $from/CLK]
        set endpoint [find_pin $to/D]
        if {[llength $start] == 0 || [llength $endpoint] == 0} {
            puts "path_timing: $label: pair $index not found ($from to $to)"
            continue
        }
        report pair$index [list -path_delay max -from $start -to $endpoint -group_path_count 1]
    }
    close $pairs_file
}

# slack of every clk endpoint
puts "path_timing: $label: endpoint slacks"
set endpoints [open $label.endpoints.tsv w]
foreach end [find_timing_paths -path_delay max -path_group clk -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 200] {
    set path [$end path]
    puts $endpoints [join [list [get_full_name [$end pin]] [get_full_name [lindex [$path pins] end]] \
        [sta::format_time [$end slack] 2] [sta::format_time [$end target_clk_delay] 2] \
        [sta::format_time [$end data_arrival_time] 2]] \t]
}
close $endpoints

close $summary
close $places
puts "path_timing: $label: done"
