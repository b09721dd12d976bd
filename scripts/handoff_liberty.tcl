# Timing model read-back

set model $::env(HANDOFF_MODEL)
set cell_name $::env(HANDOFF_CELL)

# read the model as the core would
set failed [catch {with_output_to_variable messages [list read_liberty $model]} error]
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        puts "reader: $line"
    }
}
if {$failed} {
    puts "reader: $error"
    exit 1
}
set cell [sta::find_liberty_cell $cell_name]
if {$cell eq "" || $cell eq "NULL"} {
    puts "reader: no cell $cell_name in $model"
    exit 1
}

# list ports and arcs
proc list_port {port} {
    puts "port [get_name $port] [get_property $port direction] [get_property $port is_clock]"
}

set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {![$port is_bus]} {
        list_port $port
        continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
        list_port [$members next]
    }
    $members finish
}
$ports finish
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
    set early [expr {[$arc_set sdf_cond] eq "" ? "late" : "early"}]
    puts "arc $from_name [get_name [$arc_set to]] $early [$arc_set role]"
}
puts "end"
