# Hold buffer census

source flow/lib.tcl

set stage [flow::env CENSUS_STAGE 6_final]
set tag [flow::env CENSUS_TAG $stage]
puts "census: reading $stage"
flow::load_corners $stage
flow::read_built_constraints
set_thread_count [flow::env THREADS]
set block [ord::get_db_block]
set hold_margin [flow::env HOLD_MARGIN]

# time on the stage's own wires
# Routed stages are read with the extraction that the flow wrote, the others
# with the placement estimate that the clock tree stage used.
set spef [flow::result $stage.spef]
if {[file exists $spef]} {
    puts "census: reading $spef"
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    set_wire_rc -clock -layer [flow::env CLOCK_WIRE_LAYER]
    estimate_parasitics -placement
}

# worst slacks by corner
set corner_worst {}
foreach {corner delay label} {slow max "setup SS" slow min "hold SS" fast min "hold FF"} {
    set slacks [lmap end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        expr {[$end slack] * 1e12}
    }]
    lappend corner_worst [format "%s %.1f ps" $label [tcl::mathfunc::min {*}$slacks]]
}
puts "census: worst slack [join $corner_worst {, }]"

# find the hold buffers
# Hold repair names every buffer that it inserts hold followed by a number.
set hold_buffers {}
set is_hold {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {[flow::single_input $inst] eq ""} {
            flow::fail "[$inst getName] is named as a hold buffer but is not a buffer"
        }
        lappend hold_buffers $inst
        dict set is_hold [$inst getName] 1
        dict incr masters [[$inst getMaster] getName]
    }
}
if {[llength $hold_buffers] == 0} {
    flow::fail "no instance named hold<N> in $stage, so the census has nothing to count"
}
puts "census: [llength $hold_buffers] hold buffers ([join [lmap {name count} $masters { string cat "$count $name" }] {, }])"

proc is_hold {inst} {
    return [dict exists $::is_hold [$inst getName]]
}

proc input_iterm {inst} {
    return [$inst findITerm [flow::single_input $inst]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Names in the database escape brackets and the timer's do not.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
    return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Describe the hold path of one path end: its class, the figures of its
# launch and capture, and the delay that the chain adds on it.
proc describe {end} {
    set block [ord::get_db_block]
    set end_pin [$end endpoint]
    set start_pin [$end startpoint]
    set start_name [get_full_name $start_pin]
    set points [$end points]
    set start_arrival [expr {[[lindex $points 0] arrival] * 1e12}]
    set record [dict create start $start_name \
        slack [expr {[$end slack] * 1e12}] \
        hold [expr {[$end margin] * 1e12}] \
        data_delay [expr {[$end data_arrival_time] * 1e12 - $start_arrival}] \
        clock_to_output "" skew "" same_leaf ""]

    # delay of the hold buffers on this path
    # Every hold buffer on the path counts, those of other chains too, so
    # that an endpoint padded by two chains in turn is not taken for one
    # that needs neither.
    set hold_delay 0
    set buffer_input ""
    foreach point $points {
        set pin [$point pin]
        if {[get_property $pin is_port]} continue
        set inst_name [get_full_name [get_property $pin instance]]
        if {![dict exists $::is_hold $inst_name]} continue
        set arrival [expr {[$point arrival] * 1e12}]
        if {[get_property $pin direction] eq "input"} {
            set buffer_input $arrival
        } elseif {$buffer_input ne ""} {
            set hold_delay [expr {$hold_delay + $arrival - $buffer_input}]
        }
    }
    dict set record hold_delay $hold_delay

    # class of the path
    set end_inst ""
    if {![get_property $end_pin is_port]} {
        set end_inst [$block findInst [get_full_name [get_property $end_pin instance]]]
    }
    set end_port [expr {$end_inst eq "" ? "" : [get_property [get_property $end_pin liberty_port] name]}]
    if {$end_inst eq "" || [get_property $start_pin is_port]} {
        dict set record class port
    } elseif {[[$end_inst getMaster] isBlock]} {
        dict set record class sram
    } elseif {$end_port eq "SI"} {
        dict set record class shift
    } elseif {$end_port eq "D"} {
        dict set record class function
    } else {
        dict set record class other
    }

    # launch and capture clocks
    # The launch edge is read at the register clock pin that follows the
    # startpoint on the path, and the capture edge keeps its CRPR credit.
    if {[get_property $start_pin is_port]} {
        return $record
    }
    set path_pins [[$end path] pins]
    set index [lsearch -exact [lmap pin $path_pins { get_full_name $pin }] $start_name]
    set launch_pin [lindex $path_pins [expr {$index + 1}]]
    if {$launch_pin eq "" || ![get_property $launch_pin is_register_clock]} {
        return $record
    }
    set launch [get_property $launch_pin arrival_min_rise]
    set capture [expr {([$end target_clk_arrival] + [$end check_crpr]) * 1e12}]
    dict set record clock_to_output [expr {$start_arrival - $launch}]
    dict set record skew [expr {$capture - $launch}]
    if {$end_inst ne ""} {
        set clock_pin [expr {[[$end_inst getMaster] isBlock] ? "clk" : "CLK"}]
        set capture_net [plain [[[$end_inst findITerm $clock_pin] getNet] getName]]
        dict set record same_leaf [expr {$capture_net eq [get_full_name [get_property $launch_pin net]]}]
    }
    return $record
}

# group the buffers into chains
# A chain starts at the buffer whose input is not driven by another hold
# buffer, and takes in every hold buffer below it.
set chains {}
foreach inst $hold_buffers {
    set head $inst
    while 1 {
        set driver [flow::net_driver [[input_iterm $head] getNet]]
        if {$driver eq "" || ![is_hold $driver]} break
        set head $driver
    }
    dict lappend chains [$head getName] $inst
}
puts "census: [dict size $chains] chains"

# trace each chain
# Backward to the pin that drives its head, forward to the pins that its
# last buffers drive, and on through any logic by the timer to the
# endpoints. An endpoint is served when it would miss the hold margin at
# either corner without the hold buffers on its path; the others lie behind
# a chain by chance.
set records {}
set endpoints {}
set passing {}
set untimed {}
set unserved 0
set mixed 0
dict for {head_name members} $chains {
    set head [$block findInst $head_name]
    set head_net [[input_iterm $head] getNet]
    set driver ""
    foreach iterm [$head_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [pin_name $iterm] }
    }
    foreach bterm [$head_net getBTerms] {
        set driver [plain [$bterm getName]]
    }

    set sinks {}
    set pending [list $head]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                lappend sinks [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [plain [$bterm getName]]
        }
    }

    set through [get_pins [pin_name [input_iterm $head]]]
    set found {}
    foreach corner {fast slow} {
        foreach end [find_timing_paths -through $through -path_delay min -corner $corner \
                -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint] {
            dict set found [get_full_name [$end endpoint]] $corner [describe $end]
        }
    }
    if {[dict size $found] == 0} {
        lappend untimed $head_name
        continue
    }

    set classes {}
    set worst ""
    set served 0
    dict for {end_name corners} $found {
        set binding ""
        set least ""
        dict for {corner record} $corners {
            set without [expr {[dict get $record slack] - [dict get $record hold_delay]}]
            if {$least eq "" || $without < $least} {
                set least $without
                set binding $corner
            }
        }
        set record [dict get $corners [expr {[dict exists $corners fast] ? "fast" : $binding}]]
        set class [dict get $record class]
        if {$least >= $hold_margin} {
            dict set passing $end_name 1
            continue
        }
        incr served
        lappend classes $class
        if {$worst eq "" || $least < [lindex $worst 0]} { set worst [list $least $class] }
        dict set record binding $binding
        dict set record direct [expr {$end_name in $sinks}]
        if {![dict exists $endpoints $end_name] || [dict get $record slack] < [dict get $endpoints $end_name slack]} {
            dict set endpoints $end_name $record
        }
    }
    if {$served == 0} {
        incr unserved
        set worst [list "" unserved]
    }
    if {[llength [lsort -unique $classes]] > 1} { incr mixed }
    lappend records [list $head_name [llength $members] [lindex $worst 1] $driver [llength $sinks] [dict size $found] $served]
}
set passing [dict size [dict remove $passing {*}[dict keys $endpoints]]]
puts "census: [llength $records] chains timed, [llength $untimed] untimed, $mixed serve more than one class"
puts "census: $unserved chains serve no endpoint, and $passing endpoints behind chains would meet hold without them"
if {[llength $untimed]} {
    puts "census: untimed chains: [lrange $untimed 0 9]"
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc spread {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {[llength $values] == 0} { return "-" }
    return [format "%.1f (%.1f to %.1f)" [median $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# sum up by class
# A chain counts in the class of the endpoint that it serves with the least
# hold slack to spare, and an endpoint in the class of its own path.
set classes {shift sram function port other unserved}
foreach class $classes {
    dict set buffers $class 0
    dict set chain_count $class 0
}
foreach record $records {
    lassign $record head size class
    dict incr buffers $class $size
    dict incr chain_count $class
}

set columns {class buffers chains endpoints "hold time" "clock to output" "skew" "data delay" "hold buffer delay" "FF hold slack" "same leaf" "SS binds"}
set row_format "%-9s %7s %6s %9s %20s %20s %20s %22s %22s %20s %9s %8s"
set table [format $row_format {*}$columns]
foreach class $classes {
    set values {hold {} clock_to_output {} skew {} data_delay {} hold_delay {} slack {}}
    set count 0
    set shared 0
    set registered 0
    set slow 0
    dict for {name end} $endpoints {
        if {[dict get $end class] ne $class} continue
        incr count
        foreach key {hold clock_to_output skew data_delay hold_delay slack} {
            dict lappend values $key [dict get $end $key]
        }
        if {[dict get $end same_leaf] ne ""} {
            incr registered
            incr shared [dict get $end same_leaf]
        }
        if {[dict get $end binding] eq "slow"} { incr slow }
    }
    append table \n [format $row_format $class [dict get $buffers $class] [dict get $chain_count $class] $count \
        {*}[lmap key {hold clock_to_output skew data_delay hold_delay slack} { spread [dict get $values $key] }] \
        [expr {$registered ? "$shared/$registered" : "-"}] $slow]
}
append table \n [format $row_format all [llength $hold_buffers] [dict size $chains] [dict size $endpoints] "" "" "" "" "" "" "" ""]
puts "census of $stage, ps at the fast corner (median, min to max):"
puts $table

# write the details
set out [open [flow::report hold_census_$tag.rpt] w]
puts $out "Hold buffers of $stage by class of path, ps at the fast corner (median, min to max)"
puts $out "Worst slack: [join $corner_worst {, }]\n"
puts $out $table
close $out
set keys {class start binding slack hold clock_to_output skew data_delay hold_delay direct same_leaf}
set out [open [flow::report hold_census_$tag.tsv] w]
puts $out [join [list endpoint {*}$keys] \t]
dict for {name end} $endpoints {
    set fields [lmap key $keys {
        set value [dict get $end $key]
        expr {[string is double -strict $value] && ![string is integer $value] ? [format %.2f $value] : $value}
    }]
    puts $out [join [list $name {*}$fields] \t]
}
close $out
set out [open [flow::report hold_census_${tag}_chains.tsv] w]
puts $out [join {head buffers class driver sinks endpoints served} \t]
foreach record $records {
    puts $out [join $record \t]
}
close $out
puts "census: wrote [flow::report hold_census_$tag.rpt]"
