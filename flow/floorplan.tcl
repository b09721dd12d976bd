# rdoq floorplan

source flow/lib.tcl
source flow/pins.tcl

flow::read_views
read_verilog [flow::env SYNTH_NETLIST]
link_design [flow::env DESIGN_NAME]
flow::read_constraints
flow::check_constraints
flow::set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} { return [[ord::get_db_block] dbuToMicrons $dbu] }
proc snap {value grid {origin 0}} { return [expr {$origin + round(($value - $origin) / $grid) * $grid}] }
proc snap_down {value grid {origin 0}} { return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}] }

# size the core
# The scan flops replace the plain ones in this stage, so their area is counted now.
set plain_flop [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_flop [$db findMaster [flow::env SCAN_FLOP]]
set flop_growth [microns [expr {[$scan_flop getWidth] - [$plain_flop getWidth]}]]
set flop_height [microns [$plain_flop getHeight]]
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set cell_area [expr {[flow::cell_area] + $flop_count * $flop_growth * $flop_height}]
set macro_area [flow::macro_area]
set utilization [expr {[flow::env CORE_UTILIZATION] / 100.0}]
set aspect [flow::env CORE_ASPECT]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site [$plain_flop getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin [flow::env CORE_MARGIN]
# The die, margins included, is the 2:1 rectangle, so the core is one margin
# lower than half its width. Solve the core's area for its width.
set linear [expr {2 * $margin * ($aspect - 1)}]
set core_width [snap [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}] $site_width]
# Once the RTL is frozen, CORE_WIDTH fixes the outline.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set core_width [snap $::env(CORE_WIDTH) $site_width]
}
set core_height [snap [expr {$aspect * $core_width + $linear}] $row_height]
puts [format "core: %.1f um2 of cells, %.1f um2 of macros, %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join [flow::env PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal [flow::env MIN_ROUTING_LAYER]-[flow::env MAX_ROUTING_LAYER]

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set centre [expr {($x0 + $x1) / 2}]

# find macro roles
# A lane's macros are clocked by its clock gate, or feed registers behind it.
# The cost SRAMs share their write data with other macros, while each
# coefficient buffer is written from its own lane.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            }
        }
        if {[llength $inputs] == 1 && ![$master isSequential] && ![string match ICG* [$master getName]]} {
            return [driver_of [[$inst findITerm [lindex $inputs 0]] getNet]]
        }
        return $inst
    }
    return ""
}

proc by_name {a b} { string compare [$a getName] [$b getName] }

# Register banks inside the lanes have clock gates of their own, below the
# lane gate, so the lane gates are found by name.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^g_lane\\?\[[0-9]+\\?\]\.u_clock_gate\.u_cell$} [$inst getName]]} {
        lappend clock_gates $inst
    }
}
set clock_gates [lsort -command by_name $clock_gates]
if {[llength $clock_gates] != 2} {
    flow::fail "expected one lane clock gate a lane, found [llength $clock_gates]"
}

proc lane_of {macro clock_gates} {
    set gate [driver_of [[$macro findITerm clk] getNet]]
    set lane [lsearch $clock_gates $gate]
    if {$lane >= 0} { return $lane }
    set votes {0 0}
    foreach iterm [$macro getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            set lane [lsearch $clock_gates [driver_of [[$inst findITerm CLK] getNet]]]
            if {$lane >= 0} { lset votes $lane [expr {[lindex $votes $lane] + 1}] }
        }
    }
    if {[lindex $votes 0] == [lindex $votes 1]} {
        flow::fail "cannot tell the lane of [$macro getName]"
    }
    return [expr {[lindex $votes 1] > [lindex $votes 0]}]
}

proc write_sources {macro} {
    set sources {}
    foreach iterm [$macro getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
        set source [driver_of [$iterm getNet]]
        if {$source ne "" && ![string match TIE* [[$source getMaster] getName]]} {
            lappend sources $source
        }
    }
    return [lsort -unique $sources]
}

set wide_macros [flow::macros_of fakeram7_256x256]
set survivor_macros [flow::macros_of fakeram_256x64]
if {[llength $wide_macros] != 6 || [llength $survivor_macros] != 1} {
    flow::fail "expected six 256x256 macros and one 256x64, found [llength $wide_macros] and [llength $survivor_macros]"
}
foreach macro $wide_macros {
    set sources([$macro getName]) [write_sources $macro]
}
foreach lane {0 1} {
    set cost($lane) {}
    set coefficient($lane) {}
}
foreach macro $wide_macros {
    set shared 0
    foreach other $wide_macros {
        if {$other eq $macro} continue
        set common 0
        foreach source $sources([$macro getName]) {
            if {$source in $sources([$other getName])} { incr common }
        }
        if {$common > [llength $sources([$macro getName])] / 2} { set shared 1 }
    }
    set lane [lane_of $macro $clock_gates]
    if {$shared} {
        lappend cost($lane) $macro
    } else {
        lappend coefficient($lane) $macro
    }
}
foreach lane {0 1} {
    if {[llength $cost($lane)] != 2 || [llength $coefficient($lane)] != 1} {
        flow::fail "lane $lane has [llength $cost($lane)] cost SRAMs and [llength $coefficient($lane)] coefficient buffers"
    }
    set cost($lane) [lsort -command by_name $cost($lane)]
}

# place the macro row
# Along the north edge each lane has, from its outer edge inward, cost SRAM A
# and cost SRAM B facing one shared channel, then the coefficient buffer back
# to back with B and facing the centre gap. Lane 1 mirrors lane 0.
set macro_width [microns [[[lindex $wide_macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $wide_macros 0] getMaster] getHeight]]
set pair_channel [flow::env COST_CHANNEL]
set coefficient_channel [flow::env COEFFICIENT_CHANNEL]
set macro_grid [flow::env MACRO_GRID]
set row_y [snap_down [expr {$y1 - $macro_height}] $macro_grid]

set west_a $x0
set west_b [snap [expr {$west_a + $macro_width + $pair_channel}] $site_width $x0]
# The coefficient buffer abuts cost SRAM B back to back. A gap of less than
# a wire spacing between them would leave spacing faults on M1 to M4.
set west_c [expr {$west_b + $macro_width}]
set east_a [snap_down [expr {$x1 - $macro_width}] $site_width $x0]
set east_b [snap_down [expr {$east_a - $pair_channel - $macro_width}] $site_width $x0]
set east_c [expr {$east_b - $macro_width}]
set gap [expr {$east_c - $west_c - $macro_width}]
puts [format "macro row: centre gap %.2f um between the coefficient buffers" $gap]
if {$gap < 2 * $coefficient_channel + [flow::env CENTRE_COLUMN]} {
    flow::fail [format "the core is too narrow for the macro row (centre gap %.2f um)" $gap]
}

place_macro -macro_name [[lindex $cost(0) 0] getName] -location [list $west_a $row_y] -orientation MY
place_macro -macro_name [[lindex $cost(0) 1] getName] -location [list $west_b $row_y] -orientation R0
place_macro -macro_name [[lindex $coefficient(0) 0] getName] -location [list $west_c $row_y] -orientation MY
place_macro -macro_name [[lindex $cost(1) 0] getName] -location [list $east_a $row_y] -orientation R0
place_macro -macro_name [[lindex $cost(1) 1] getName] -location [list $east_b $row_y] -orientation MY
place_macro -macro_name [[lindex $coefficient(1) 0] getName] -location [list $east_c $row_y] -orientation R0

# place the survivor SRAM
# It sits in the south band between the two trellises, with its pins facing a
# channel centred on the block.
set survivor [lindex $survivor_macros 0]
set survivor_channel [flow::env SURVIVOR_CHANNEL]
set survivor_x [snap [expr {$centre + $survivor_channel / 2}] $site_width $x0]
set survivor_y [snap [expr {$y0 + [flow::env SURVIVOR_OFFSET]}] $macro_grid]
place_macro -macro_name [$survivor getName] -location [list $survivor_x $survivor_y] -orientation R0

foreach macro [flow::macros] {
    $macro setPlacementStatus FIRM
}
flow::check_macros

# place pins
# Each edge keeps its order from the pin list. The south buses are centred on
# their handshakes, which sit over the distributor and the output merger.
set pin_layer [flow::env PIN_LAYER]
set pin_pitch [microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]
set die_top [expr {$y1 + $margin}]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set listed [lsort [concat $pin_order(south) $pin_order(north)]]
if {$ports ne $listed} {
    flow::fail "the pin order does not list exactly the ports of the design"
}

set south_count [llength $pin_order(south)]
set south_middle [expr {([lsearch -exact $pin_order(south) coef_ready] + [lsearch -exact $pin_order(south) res_ready]) / 2.0}]
set south_room [expr {min(($centre - $x0) / $south_middle, ($x1 - $centre) / ($south_count - 1 - $south_middle))}]
set south_pitch [expr {floor(0.95 * $south_room / $pin_pitch) * $pin_pitch}]
set index 0
foreach pin $pin_order(south) {
    set x [expr {$centre + ($index - $south_middle) * $south_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
    incr index
}

set north_count [llength $pin_order(north)]
set north_room [expr {$gap / ($north_count - 1)}]
set north_pitch [expr {floor(0.8 * $north_room / $pin_pitch) * $pin_pitch}]
set index 0
foreach pin $pin_order(north) {
    set x [expr {$centre + ($index - ($north_count - 1) / 2.0) * $north_pitch}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_top] -force_to_die_boundary
    incr index
}
puts [format "pins: %d south at %.3f um, %d north at %.3f um" $south_count $south_pitch $north_count $north_pitch]

# insert taps
# The halo keeps rows, and so cells, off the macro edges.
set halo [flow::env MACRO_HALO]
tapcell -distance [flow::env TAP_DISTANCE] -tapcell_master [flow::env TAP_CELL] -endcap_master [flow::env TAP_CELL] \
    -halo_width_x $halo -halo_width_y $halo

# build power grid
source flow/pdn.tcl

# swap in scan flops
source flow/scan_swap.tcl
global_connect

flow::check_macros
flow::check_supplies
puts [format "utilization: %.1f%% of the core (cells and macros)" [flow::utilization]]
flow::save 2_floorplan
