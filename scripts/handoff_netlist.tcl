# Netlist read-back

source flow/lib.tcl
set netlist [flow::env HANDOFF_NETLIST]
set design [flow::env DESIGN_NAME]
set faults {}

proc fault {message} {
    lappend ::faults $message
    puts "FAIL $message"
}

proc more {faults kind} {
    set count [expr {[llength $faults] - 1}]
    set noun [expr {$count == 1 ? "fault" : "faults"}]
    return [expr {$count > 0 ? ", with $count more $kind $noun" : ""}]
}

proc finish {} {
    if {[llength $::faults]} {
        puts "handoff_netlist: FAIL [llength $::faults] faults"
        exit 1
    }
    puts "handoff_netlist: pass"
    exit 0
}

# read the kit's cells at the slow corner and the SRAM views
flow::read_views

# link the netlist
# Every warning of the reader or the linker counts, because each names a cell
# or module that the core would not find.
puts "handoff_netlist: linking $netlist"
set messages ""
set link_messages ""
set failed [catch {
    with_output_to_variable messages [list read_verilog $netlist]
    with_output_to_variable link_messages [list link_design $design]
} error]
set complaints {}
foreach line [split "$messages\n$link_messages" \n] {
    if {[regexp {WARNING|ERROR|Error} $line]} {
        lappend complaints [string trim $line]
    }
}
foreach line [lrange $complaints 0 4] {
    puts "  $line"
}
if {$failed} {
    fault "the netlist does not link: [lindex [concat $complaints [list $error]] 0]"
    finish
}
if {[llength $complaints]} {
    fault "linking gives [llength $complaints] messages, first: [lindex $complaints 0]"
}

# check every instance
set block [ord::get_db_block]
set counts {}
set unresolved {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr macros $name
    }
    if {[sta::find_liberty_cell $name] in {"" NULL}} {
        lappend unresolved "[$inst getName] ($name)"
    }
    dict incr counts $name
}
if {[llength $unresolved]} {
    fault "[llength $unresolved] instances have no timing view, such as [lindex $unresolved 0]"
} else {
    puts "pass [llength [$block getInsts]] instances of [dict size $counts] cells, each with its LEF and Liberty views"
}

# check the SRAMs
set missing {}
foreach name [flow::env MACRO_NAMES] {
    if {![dict exists $macros $name]} { lappend missing $name }
}
set found {}
dict for {name count} $macros {
    lappend found "$count $name"
}
if {[llength $missing]} {
    fault "the netlist has no instance of [join $missing {, }]"
} else {
    puts "pass SRAMs linked: [join $found {, }]"
}

# compare the ports with the layout's signal pins
set layout_pins {}
set in [open [flow::env HANDOFF_DEF]]
set in_pins 0
while {[gets $in line] >= 0} {
    if {!$in_pins} {
        set in_pins [string match "PINS *" $line]
        continue
    }
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) .*\+ USE SIGNAL} $line -> name]} {
        dict set layout_pins [string map {\\ {}} $name] 1
    }
}
close $in
set netlist_pins {}
foreach bterm [$block getBTerms] {
    dict set netlist_pins [$bterm getName] 1
}
set wrong {}
foreach name [dict keys $layout_pins] {
    if {![dict exists $netlist_pins $name]} { lappend wrong "$name is not a port of the netlist" }
}
foreach name [dict keys $netlist_pins] {
    if {![dict exists $layout_pins $name]} { lappend wrong "$name is a port of the netlist but not of the layout" }
}
if {[dict size $layout_pins] == 0} {
    lappend wrong "no signal pins read from the layout"
}
if {[llength $wrong]} {
    fault "[lindex $wrong 0][more $wrong port]"
} else {
    puts "pass the [dict size $netlist_pins] ports of the layout"
}

finish
