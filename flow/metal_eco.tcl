# Metal-only ECO routing

source flow/lib.tcl
namespace eval eco {
    variable touched {}
    variable lost {}
    variable used {}
}

# Move one instance pin to a net, creating the net if needed
proc eco::connect {inst_name pin_name net_name} {
    variable touched
    variable lost
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { flow::fail "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { flow::fail "eco: $inst_name has no pin $pin_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} { flow::fail "eco: $inst_name/$pin_name is already on $net_name" }
        dict set touched [$old getName] 1
        dict set lost [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "eco: new net $net_name"
    }
    $iterm connect $net
    dict set touched $net_name 1
    puts "eco: $inst_name/$pin_name [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

# Take a spare into use; every pin of it is given
proc eco::use_spare {inst_name pins reason} {
    variable used
    dict for {pin net} $pins {
        eco::connect $inst_name $pin $net
    }
    lappend used [list $inst_name $reason]
}

proc eco::rewire {inst_name pin_name net_name reason} {
    eco::connect $inst_name $pin_name $net_name
    puts "eco: reason: $reason"
}

# Turn a net's wires into special wires, so that the router keeps them as they are
proc eco::hold {net shape itr} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# read the start layout
read_lef [flow::env TECH_LEF]
foreach lef [concat [flow::env SC_LEF] [flow::env MACRO_LEF]] {
    read_lef $lef
}
read_def [flow::env ECO_START_DEF]
set block [ord::get_db_block]

# edit the netlist
source [flow::env ECO_EDITS]
set touched [dict keys $eco::touched]
puts "eco: [llength $eco::used] spares used, [llength $touched] nets touched, [dict size $eco::lost] of them lost a pin"

# hold every other net
# A net that lost a pin is routed anew, so that no wire is left to the old
# pin. A net that only gained pins keeps its wires, and the router adds the
# branches.
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $eco::lost [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {[dict exists $eco::touched [$net getName]]} continue
    eco::hold $net $shape $itr
    incr held
}
puts "eco: $held nets held as special wires"

# route the touched nets
set_thread_count [flow::env LAYOUT_THREADS]
# Both routers keep to the ECO's layers. A kept net with wire above them is
# routed anew, and its old wire there is removed.
lassign [split [flow::env ECO_LAYERS] -] bottom top
set_routing_layers -signal [flow::env ECO_LAYERS]
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc [flow::report eco_route_drc.rpt]

# write the routed nets and the list of them
write_def [flow::result eco_routed.def]
set list [open [flow::result eco_nets.txt] w]
foreach name [lsort $touched] { puts $list $name }
close $list
set list [open [flow::result eco_spares.txt] w]
foreach entry $eco::used { puts $list [join $entry "\t"] }
close $list
puts "eco: routed [llength $touched] nets"
