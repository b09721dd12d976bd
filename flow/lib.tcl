# Flow library

namespace eval flow {}

proc flow::fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc flow::env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        flow::fail "variable $name is not set"
    }
    return $default
}

proc flow::result {name} {
    return [file join [flow::env RESULTS_DIR] $name]
}

proc flow::report {name} {
    file mkdir [flow::env REPORTS_DIR]
    return [file join [flow::env REPORTS_DIR] $name]
}

# Hooks hold the commands of one tool that the flow cannot name.
proc flow::hook {name} {
    set path [file join [flow::env FLOW_HOOKS] $name.tcl]
    if {[file exists $path]} {
        puts "hook $name"
        uplevel #0 [list source $path]
    }
}

proc flow::read_views {} {
    read_lef [flow::env TECH_LEF]
    foreach lef [concat [flow::env SC_LEF] [flow::env MACRO_LEF]] {
        read_lef $lef
    }
    foreach lib [concat [flow::env SLOW_LIB_FILES] [flow::env MACRO_LIB]] {
        read_liberty $lib
    }
}

proc flow::set_wire_values {} {
    source [file join [flow::env PLATFORM_DIR] setRC.tcl]
}

# Every object that the constraints name must exist, so a query that matches
# nothing stops the flow instead of dropping a constraint.
proc flow::read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow::plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint query QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc [flow::env SDC_FILE]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow::plain_$query ::$query
    }
    if {$failed} {
        flow::fail $message
    }
}

# Every endpoint must be timed and every input and output must have a delay.
proc flow::check_constraints {} {
    with_output_to_variable gaps {
        check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
            -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $gaps] ne ""} {
        puts $gaps
        flow::fail "the constraints leave gaps"
    }
    puts "constraints: every endpoint is timed"
}

proc flow::macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc flow::macros_of {master_name} {
    set found {}
    foreach inst [flow::macros] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# A macro is legal when it is fixed inside the core, on the manufacturing grid,
# and clear of every other macro.
proc flow::check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [flow::macros]
    set errors {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend errors "$name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $errors]} {
        puts [join $errors \n]
        flow::fail "illegal macro placement"
    }
    puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance must sit on a supply net, and each supply
# net must form one grid that reaches its pins.
proc flow::check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        flow::fail "[llength $open] supply pins are not connected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            flow::fail "supply grid of $net: $message"
        }
    }
    puts "supplies: every supply pin is on its grid"
}

proc flow::load {stage} {
    flow::read_views
    read_db [flow::result $stage.odb]
    flow::read_constraints
    flow::set_wire_values
}

proc flow::save {stage} {
    file mkdir [flow::env RESULTS_DIR]
    write_db [flow::result $stage.odb]
    write_def [flow::result $stage.def]
    write_verilog [flow::result $stage.v]
    puts "saved $stage"
}

proc flow::cell_area {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [$block dbuAreaToMicrons $area]
}

proc flow::macro_area {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [flow::macros] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [$block dbuAreaToMicrons $area]
}

proc flow::utilization {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_area [[ord::get_db_block] dbuAreaToMicrons [expr {[$core dx] * [$core dy]}]]
    return [expr {100.0 * ([flow::cell_area] + [flow::macro_area]) / $core_area}]
}

# Registers of the trellis loop, by the names that the RTL gives them.
proc flow::loop_registers {} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {![string match *path_metric* $name] && ![string match *survivor* $name]} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        lappend found $cell
    }
    return $found
}

proc flow::report_timing {stage} {
    set scale [sta::unit_scale time]
    set worst [expr {[sta::worst_slack_cmd max] / $scale}]
    set total [expr {[sta::total_negative_slack_cmd max] / $scale}]
    set hold [expr {[sta::worst_slack_cmd min] / $scale}]
    set period [expr {[[sta::find_clock clk] period] / $scale}]
    set summary [format "worst setup slack %.1f ps (%.1f%% of the clk period), TNS %.1f ps, worst hold slack %.1f ps" \
        $worst [expr {100.0 * $worst / $period}] $total $hold]
    puts "timing $stage: $summary"
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
    }
    with_output_to_variable holds {
        report_checks -path_delay min -group_path_count 5 -digits 1
    }
    set out [open [flow::report ${stage}_timing.rpt] w]
    puts $out "$summary\n"
    puts $out $paths
    puts $out $holds
    close $out

    # trellis loop
    # Every functional path between loop registers ends at a D pin, so the
    # scan paths between them are left out.
    set loop [flow::loop_registers]
    if {[llength $loop] == 0} {
        flow::fail "no path_metric or survivor registers found for the loop report"
    }
    set data_pins {}
    foreach cell $loop {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
        }
    }
    with_output_to_variable endpoints {
        report_checks -path_delay max -from $loop -to $data_pins -group_path_count 100000 -endpoint_path_count 1 \
            -format end -digits 1
    }
    with_output_to_variable worst_paths {
        report_checks -path_delay max -from $loop -to $data_pins -group_path_count 3 -fields {slew cap fanout} -digits 1
    }
    set slacks {}
    foreach line [split $endpoints \n] {
        if {[regexp {^\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> required arrival slack]} {
            lappend slacks $slack
        }
    }
    if {[llength $slacks] == 0} {
        flow::fail "the loop report found no paths between loop registers"
    }
    set loop_worst [tcl::mathfunc::min {*}$slacks]
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} { incr failing }
    }
    set loop_summary "[llength $loop] registers, [llength $slacks] endpoints, worst slack $loop_worst ps, $failing failing"
    puts "trellis loop $stage: $loop_summary"
    set out [open [flow::report ${stage}_loop.rpt] w]
    puts $out "$loop_summary\n"
    puts $out $worst_paths
    puts $out $endpoints
    close $out
}

proc flow::single_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return "" }
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    if {[llength $inputs] != 1} { return "" }
    return [lindex $inputs 0]
}

# Trace a net back through buffers, inverters and clock gates to its source:
# {port NAME}, {cell INSTANCE} or nothing.
proc flow::source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master_name [[$driver getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[set input [flow::single_input $driver]] ne ""} {
            set net [[$driver findITerm $input] getNet]
        } else {
            return [list cell $driver]
        }
    }
    return ""
}

# Scan flops by the clock port that reaches them.
proc flow::scan_domains {} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        lassign [flow::source_of [[$inst findITerm CLK] getNet]] kind clock
        if {$kind ne "port" || $clock ni {clk pclk}} {
            flow::fail "scan flop [$inst getName] is not clocked from clk or pclk"
        }
        dict lappend domains $clock $inst
    }
    return $domains
}

# A synchronizer first stage takes its data straight from an asynchronous
# input or from a register of the other clock domain.
proc flow::first_stages {asynchronous_inputs} {
    set found {}
    dict for {clock flops} [flow::scan_domains] {
        foreach inst $flops {
            lassign [flow::source_of [[$inst findITerm D] getNet]] kind source
            if {$kind eq "port" && $source in $asynchronous_inputs} {
                lappend found $inst
            } elseif {$kind eq "cell" && [$source findITerm CLK] ne "NULL"} {
                if {[lindex [flow::source_of [[$source findITerm CLK] getNet]] 1] ne $clock} {
                    lappend found $inst
                }
            }
        }
    }
    return $found
}
