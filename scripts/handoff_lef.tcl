# Abstract read-back

source flow/lib.tcl
set abstract [flow::env HANDOFF_LEF]
set layout [flow::env HANDOFF_DEF]
set design [flow::env DESIGN_NAME]
set supply_layer [flow::env HANDOFF_SUPPLY_LAYER]
set tolerance [flow::env HANDOFF_PIN_TOLERANCE 0.01]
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
        puts "handoff_lef: FAIL [llength $::faults] faults"
        exit 1
    }
    puts "handoff_lef: pass"
    exit 0
}

# read the kit and the abstract as the core would
read_lef [flow::env TECH_LEF]
foreach lef [concat [flow::env SC_LEF] [flow::env MACRO_LEF]] {
    read_lef $lef
}
puts "handoff_lef: reading $abstract"
set messages ""
set failed [catch {with_output_to_variable messages [list read_lef $abstract]} error]
set complaints {}
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|Error} $line]} {
        lappend complaints [string trim $line]
    }
}
if {$failed} {
    fault "the abstract does not read: $error"
    finish
}
if {[llength $complaints]} {
    fault "reading the abstract gives [llength $complaints] messages, first: [lindex $complaints 0]"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fault "the abstract has no macro $design"
    finish
}
if {[$master getType] ne "BLOCK"} {
    fault "the macro $design is of class [$master getType], not BLOCK"
}

# read the layout
puts "handoff_lef: reading $layout"
read_def $layout
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
proc microns {value} {
    return [format %.3f [expr {double($value) / $::scale}]]
}

# compare the outline
set width [$master getWidth]
set height [$master getHeight]
set outline "die [microns [$die dx]] x [microns [$die dy]] um, abstract [microns $width] x [microns $height] um"
if {$width != [$die dx] || $height != [$die dy]} {
    fault $outline
} else {
    puts "pass $outline"
}

# Edges of a box, in the outline's own frame.
proc edges {shape width height} {
    lassign $shape layer x0 y0 x1 y1
    set found {}
    if {$y1 == $height} { lappend found north }
    if {$y0 == 0} { lappend found south }
    if {$x0 == 0} { lappend found west }
    if {$x1 == $width} { lappend found east }
    return $found
}

# Shapes as {layer xMin yMin xMax yMax}, moved into the outline's frame.
proc shapes {boxes dx dy} {
    set found {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        set name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
        lappend found [list $name [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
            [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
    }
    return $found
}

# collect the layout's pins
set layout_pins {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] \
        [shapes $boxes [$die xMin] [$die yMin]]]
}

# collect the abstract's pins
lassign [$master getOrigin] origin_x origin_y
set abstract_pins {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] \
        [shapes $boxes $origin_x $origin_y]]
}

# compare the signal pins
set wrong {}
set signals 0
set largest 0
set limit [expr {round($tolerance * $scale)}]
dict for {name pin} $layout_pins {
    lassign $pin type direction layout_shapes
    if {$type in {POWER GROUND}} continue
    incr signals
    if {![dict exists $abstract_pins $name]} {
        lappend wrong "$name is not a pin of the abstract"
        continue
    }
    lassign [dict get $abstract_pins $name] abstract_type abstract_direction abstract_shapes
    if {$abstract_type ne $type || $abstract_direction ne $direction} {
        lappend wrong "$name is $abstract_type $abstract_direction in the abstract and $type $direction in the layout"
    }
    if {[llength $layout_shapes] != 1 || [llength $abstract_shapes] != 1} {
        lappend wrong "$name has [llength $abstract_shapes] shapes in the abstract and [llength $layout_shapes] in the layout"
        continue
    }
    lassign [lindex $layout_shapes 0] layer x0 y0 x1 y1
    lassign [lindex $abstract_shapes 0] abstract_layer ax0 ay0 ax1 ay1
    if {$abstract_layer ne $layer} {
        lappend wrong "$name is on $abstract_layer in the abstract and on $layer in the layout"
    }
    set layout_edge [edges [lindex $layout_shapes 0] [$die dx] [$die dy]]
    set abstract_edge [edges [lindex $abstract_shapes 0] $width $height]
    if {$layout_edge ne $abstract_edge} {
        lappend wrong "$name is on the edge '$abstract_edge' in the abstract and '$layout_edge' in the layout"
    }
    set offset [expr {max(abs(($ax0 + $ax1) - ($x0 + $x1)), abs(($ay0 + $ay1) - ($y0 + $y1))) / 2.0}]
    set largest [expr {max($largest, $offset)}]
    if {$offset > $limit || ($ax1 - $ax0) != ($x1 - $x0) || ($ay1 - $ay0) != ($y1 - $y0)} {
        lappend wrong "$name is [microns $offset] um from its place in the layout"
    }
}
dict for {name pin} $abstract_pins {
    if {[lindex $pin 0] ni {POWER GROUND} && ![dict exists $layout_pins $name]} {
        lappend wrong "$name is a pin of the abstract but not of the layout"
    }
}
if {$signals == 0} {
    lappend wrong "the layout has no signal pins"
}
if {[llength $wrong]} {
    foreach line [lrange $wrong 0 4] { puts "  $line" }
    fault "[lindex $wrong 0][more $wrong pin]"
} else {
    puts "pass $signals signal pins on the edges and layers of the layout, largest offset [microns $largest] um (limit $tolerance um)"
}

# compare the supply pins
set wrong {}
set straps {}
foreach net {VDD VSS} {
    if {![dict exists $abstract_pins $net]} {
        lappend wrong "$net is not a pin of the abstract"
        continue
    }
    lassign [dict get $abstract_pins $net] type direction abstract_shapes
    set expected [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    if {$type ne $expected} {
        lappend wrong "$net is a $type pin, not $expected"
    }
    set off_layer 0
    foreach shape $abstract_shapes {
        if {[lindex $shape 0] ne $supply_layer} { incr off_layer }
    }
    if {$off_layer || [llength $abstract_shapes] == 0} {
        lappend wrong "$net has $off_layer of [llength $abstract_shapes] shapes off $supply_layer"
    }
    if {[dict exists $layout_pins $net]} {
        set layout_shapes [lsort [lindex [dict get $layout_pins $net] 2]]
        if {[lsort $abstract_shapes] ne $layout_shapes} {
            lappend wrong "$net has [llength $abstract_shapes] shapes in the abstract, unlike the [llength $layout_shapes] of the layout"
        }
    }
    lappend straps "[llength $abstract_shapes] $net"
}
if {[llength $wrong]} {
    foreach line $wrong { puts "  $line" }
    fault "[lindex $wrong 0][more $wrong supply]"
} else {
    puts "pass supply pins on $supply_layer as in the layout: [join $straps { and }] shapes"
}

# check the obstructions
# Every routing layer up to the supply layer carries the block's wires or
# grid, so each must be closed to the core's router.
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { dict set covered [$layer getName] 1 }
}
set open {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {![dict exists $covered [$layer getName]]} { lappend open [$layer getName] }
    if {[$layer getName] eq $supply_layer} break
}
if {[llength $open]} {
    fault "the abstract leaves [join $open {, }] without obstructions"
} else {
    puts "pass obstructions on every routing layer up to $supply_layer"
}

finish
