# rdoq spare cells

source flow/lib.tcl
flow::load 3_place
set_thread_count [flow::env THREADS]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# read the mix
set mix {}
foreach {kind master_name count} [flow::env SPARE_CELLS] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { flow::fail "spare kind $kind: no master $master_name" }
    lappend mix $kind $master $count
}
set tie_master [$db findMaster [flow::env SPARE_TIE]]
if {$tie_master eq "NULL"} { flow::fail "no tie master [flow::env SPARE_TIE]" }

# take the sites from the placed layout
# The sites come from the placed DEF, which holds the same placement as the
# database, so that the spare check can compute them again.
set sites_file [flow::result 3_spares.sites]
set command [list python3 scripts/spare_sites.py --def [flow::result 3_place.def] \
    --lef {*}[flow::env SC_LEF] {*}[flow::env MACRO_LEF] --pitch [flow::env SPARE_PITCH] \
    --reach "[flow::env SPARE_REACH_X] [flow::env SPARE_REACH_Y]" --halo [flow::env MACRO_HALO] \
    --unit-groups [flow::env SPARE_UNIT_GROUPS] --margin [flow::env SPARE_MARGIN] --out $sites_file]
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    flow::fail "spare sites: $message"
}
set points {}
set stream [open $sites_file]
foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line name x y origin
    lappend points [list $x $y $origin]
}
close $stream
puts "spares: [llength $points] sites from $sites_file"

# choose each group's clock
# A group's flops take the ungated clock of the domain with the most scan
# flops within a pitch around the site, and the scan enable of its nearest
# scan flop. The domain without a group gets the group nearest its flops'
# centre.
lassign [flow::env SPARE_PITCH] pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set scan_flops {}
dict for {clock flops} [flow::scan_domains] {
    foreach inst $flops { lappend scan_flops [list $inst $clock {*}[$inst getLocation]] }
}
set clocks {}
set neighbours {}
foreach point $points {
    lassign $point x y
    set counts {}
    set best ""
    set best_distance 0
    foreach item $scan_flops {
        lassign $item inst clock item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
        if {abs($item_x - $x) <= $pitch_x / 2 && abs($item_y - $y) <= $pitch_y / 2} {
            dict incr counts $clock
        }
    }
    set clock [lindex $best 1]
    set most 0
    dict for {domain count} $counts {
        if {$count > $most} {
            set clock $domain
            set most $count
        }
    }
    lappend clocks $clock
    lappend neighbours [lindex $best 0]
}
dict for {domain flops} [flow::scan_domains] {
    if {$domain in $clocks} continue
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]
    set nearest 0
    set nearest_distance -1
    foreach point $points index [lsearch -all $points *] {
        lassign $point x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
    }
    lset clocks $nearest $domain
    puts "spares: group $nearest takes $domain, nearest the centre of its [llength $flops] flops"
}

# make the groups
# Every input is tied low by the group's own tie cell, and outputs stay open.
# A flop's scan input stays open until the chains are stitched along the tree.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set created {}
set group 0
foreach point $points {
    lassign $point x y
    set name [format spare_%02d $group]
    set low [odb::dbNet_create $block ${name}_low]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $low }
    }
    set clock [lindex $clocks $group]
    set neighbour [lindex $neighbours $group]
    set clock_net [[$block findBTerm $clock] getNet]
    set enable_net [[$neighbour findITerm SE] getNet]
    set members [list $tie]
    foreach {kind master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                switch [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $enable_net }
                    SI {}
                    default { $iterm connect $low }
                }
            }
            lappend members $inst
        }
    }

    # place the group in two rows centred on its point
    set half [expr {([llength $members] + 1) / 2}]
    foreach row [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] offset {0 1} {
        set width 0
        foreach inst $row { incr width [[$inst getMaster] getWidth] }
        set cursor_x [expr {$x - $width / 2}]
        foreach inst $row {
            $inst setLocation $cursor_x [expr {$y + $offset * $row_height}]
            $inst setPlacementStatus PLACED
            incr cursor_x [[$inst getMaster] getWidth]
        }
    }
    lappend created {*}$members
    puts [format "spares: %s at (%.2f, %.2f) um, %d cells, flops on %s, site for %s" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $members] $clock [lindex $point 2]]
    incr group
}

# legalize and fix
global_connect
detailed_placement
check_placement
foreach inst $created {
    $inst setPlacementStatus FIRM
}
flow::check_supplies

# keep the gates out of repair
# The flops stay free until the chains are stitched along the tree, because
# the tree builder cannot connect a cell that is marked dont_touch.
foreach inst $created {
    if {[[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
}
for {set index 0} {$index < $group} {incr index} {
    [$block findNet [format spare_%02d_low $index]] setDoNotTouch 1
}
puts "spares: [llength $created] cells in $group groups"

flow::report_timing 3_spares
flow::save 3_spares
