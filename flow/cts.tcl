# rdoq clock tree

source flow/lib.tcl
flow::load_corners 3_place
set_thread_count [flow::env LAYOUT_THREADS]
set_dont_use [flow::env PNR_DONT_USE]
set block [ord::get_db_block]

# take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers, which costs hold buffers on every SRAM input. The pins are put
# back on the register tree once it is built.
set sram_clocks {}
foreach macro [flow::macros] {
    set iterm [$macro findITerm clk]
    lappend sram_clocks $macro [$iterm getNet]
    $iterm disconnect
}

# build the trees
# Clock wires are estimated on M5, where the router puts the trunks.
set_wire_rc -clock -layer [flow::env CLOCK_WIRE_LAYER]
set cts_args [list -buf_list [flow::env CTS_BUFFERS] -root_buf [flow::env CTS_ROOT_BUFFER]]
flow::hook cts_options
clock_tree_synthesis {*}$cts_args

# hang the SRAMs on the register tree
# Each SRAM gets a leaf buffer of its own, a twin of the leaf buffer nearest
# its clock pin on the same parent net, so that it is clocked with the
# registers. Hung on a leaf net instead, the SRAM's long wire slowed the edges
# of every register on that leaf past the clock slew limit.
set index 0
foreach {macro net} $sram_clocks {
    set pin [[$macro findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set nearest_distance 0
    foreach leaf [flow::clock_leaves $net] {
        set driver [flow::net_driver $leaf]
        if {$driver eq "" || [flow::single_input $driver] eq ""} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        flow::fail "no leaf buffer of the tree on [$net getName] for [$macro getName]"
    }
    set input [flow::single_input $nearest]
    set parent [[$nearest findITerm $input] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm $input] connect $parent
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $leaf }
    }
    [$macro findITerm clk] connect $leaf
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s on %s beside %s, %.1f um from the pin" [$macro getName] [$buffer getName] \
        [$nearest getName] [$block dbuToMicrons $nearest_distance]]
    incr index
}
global_connect
detailed_placement
report_clock_skew -digits 1

# time against the built tree
flow::read_built_constraints
estimate_parasitics -placement
flow::report_timing 4_cts_unrepaired

# repair setup and hold at both corners
# Hold buffers can land on the shared cost write nets, which span the die, so
# the limits are repaired after them and hold once more.
set before [flow::instance_names]
repair_timing -setup -setup_margin [flow::env SETUP_MARGIN]
set setup_cells [flow::new_instances $before]
set before [flow::instance_names]
repair_timing -hold -hold_margin [flow::env HOLD_MARGIN]
repair_design
repair_timing -hold -hold_margin [flow::env HOLD_MARGIN]
set hold_cells [flow::new_instances $before]
set repair_cells [concat $setup_cells $hold_cells]
puts "repair: [llength $setup_cells] new cells in the setup pass, [llength $hold_cells] in the hold pass"
puts "repair: [flow::macro_input_buffers $repair_cells] new cells ahead of SRAM inputs"
puts "repair: new cells [flow::count_kinds $repair_cells]"

# legalize
detailed_placement
check_placement
global_connect
flow::check_supplies

estimate_parasitics -placement
flow::report_timing 4_cts
flow::report_limits 4_cts
puts [format "utilization: %.1f%% of the core (cells and macros)" [flow::utilization]]
flow::save 4_cts
