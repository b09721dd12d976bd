# rdoq scan stitch

# Chains 0 to 6 hold the flops on clk, gated or not, and chain 7 the flops on
# pclk, so no chain crosses a clock domain and no lockup latch is needed. Each
# chain is ordered by location after the first global placement.
set block [ord::get_db_block]
set chain_count [flow::env SCAN_CHAINS]
set core_chains [expr {$chain_count - 1}]
set band [flow::env SCAN_BAND]

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops down the west half of their area and back up the east half, in
# bands that alternate direction, so that each chain starts and ends near the
# north edge where the scan pins are.
proc location_order {flops band_dbu} {
    set placed {}
    foreach flop $flops {
        lappend placed [list $flop {*}[flop_centre $flop]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set ordered {}
    foreach column [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
        set bands {}
        foreach item $column {
            dict lappend bands [expr {[lindex $item 2] / $band_dbu}] $item
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$turn} { set row [lreverse $row] }
            foreach item $row { lappend ordered [lindex $item 0] }
            set turn [expr {!$turn}]
        }
    }
    return $ordered
}

# Remove the tie cell and buffer that held an output port low.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0} { return }
        set next "NULL"
        if {$driver ne ""} {
            set input [flow::single_input $driver]
            if {$input ne ""} { set next [[$driver findITerm $input] getNet] }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# sort flops by domain
set domains [flow::scan_domains]
foreach clock {clk pclk} {
    if {![dict exists $domains $clock]} {
        flow::fail "no scan flops on $clock"
    }
}

# find synchronizer first stages
set first_stages [flow::first_stages [flow::env ASYNC_INPUTS]]
puts "scan: [llength $first_stages] synchronizer first stages"

# split the core domain into chains by location
set band_dbu [$block micronsToDbu $band]
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[flop_centre $inst] }]]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set stripe [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set chains($chain) [location_order [lmap item $stripe { lindex $item 0 }] $band_dbu]
}
set chains($core_chains) [location_order [dict get $domains pclk] $band_dbu]

# keep synchronizer first stages off the chain ends
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops $chains($chain)
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [lindex $flops $index] in $first_stages} {incr index -1} {}
    if {$index < 0} {
        flow::fail "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flops [concat [lrange $flops 0 [expr {$index - 1}]] [lrange $flops [expr {$index + 1}] end] [list [lindex $flops $index]]]
    }
    set chains($chain) $flops
}

# stitch chains
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        flow::fail "scan ports of chain $chain are missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $chains($chain) {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_drivers $tied
    set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
    puts "scan: chain $chain on $clock, [llength $chains($chain)] flops"
}
