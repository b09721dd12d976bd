# rdoq hand-off views

source flow/lib.tcl
set corner [flow::env HANDOFF_CORNER]
set out [flow::env HANDOFF_DIR]
set stage [flow::env HANDOFF_STAGE 6_final]
file mkdir $out

# read one corner alone
# With both corners loaded, the fast model takes the slow clock-to-output,
# which would hide hold misses at the top.
read_lef [flow::env TECH_LEF]
foreach lef [concat [flow::env SC_LEF] [flow::env MACRO_LEF]] {
    read_lef $lef
}
set libraries [flow::env SLOW_LIB_FILES]
if {$corner eq "fast"} {
    set libraries [flow::env FAST_LIB_FILES]
}
foreach lib [concat $libraries [flow::env MACRO_LIB]] {
    read_liberty $lib
}
read_db [flow::result $stage.odb]

# read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the top would see hold better than it is. Each corner reads its
# own copy, because the two sessions may run at once and must not read a file
# that the other is writing.
set project_sdc [flow::env SDC_FILE]
set in [open $project_sdc]
set text [read $in]
close $in
set session_sdc [flow::report handoff_$corner.sdc]
set sdc [open $session_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $sdc $line
    }
}
close $sdc
set ::env(SDC_FILE) $session_sdc
flow::read_built_constraints

# read the parasitics of this corner
# HANDOFF_SPEF names sign-off's extraction of the corner. Without it the
# flow's own extraction serves both corners.
set spef [flow::env HANDOFF_SPEF [flow::result $stage.spef]]
read_spef $spef
puts "handoff: $corner parasitics from $spef"

# stop on nets that the parasitics miss
# A net missing from the file is timed without wire, so a file from another
# database would give a model that is too fast. Drivers of nets without loads
# (unread inputs, unused adder outputs) have no wire to annotate.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    flow::fail "cannot read the report of parasitic annotation"
}
set block [ord::get_db_block]
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend missing $name
            continue
        }
        set net [$bterm getNet]
    } else {
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {$loads > 0} {
        lappend missing $name
    }
}
if {[llength $missing] || $partial > 0} {
    flow::fail "[llength $missing] loaded drivers and $partial partly annotated drivers lack parasitics in $spef, such as [lindex $missing 0]"
}
puts "handoff: $unannotated drivers without parasitics, none with a load"

# write the timing model
write_timing_model -library_name rdoq_$corner [file join $out rdoq_$corner.lib]
puts "handoff: wrote rdoq_$corner.lib"

# write the corner-free views once
# The parasitics view is the file that the slow model was timed with. The
# netlist leaves out fill and taps, which carry no logic and have no timing
# view, so that it links from Liberty alone.
if {$corner eq "slow"} {
    set lef_file [file join $out rdoq.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file

    # move the supply pins behind the signal pins
    # The abstract lists pins in the database's order. The flow's database
    # holds the supply pins last, and a database read from DEF (an ECO's)
    # holds them first, so they are put last to give both the same abstract.
    set in [open $lef_file]
    set lef [read $in]
    close $in
    set supply_pins ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set name [$bterm getName]
        set start [string first "\n  PIN $name\n" $lef]
        set end [string first "\n  END $name\n" $lef $start]
        if {$start < 0 || $end < 0} {
            flow::fail "the abstract has no pin $name"
        }
        set end [expr {$end + [string length "\n  END $name"]}]
        append supply_pins [string range $lef $start [expr {$end - 1}]]
        set lef [string replace $lef $start [expr {$end - 1}]]
    }
    set obstructions [string first "\n  OBS\n" $lef]
    if {$obstructions < 0} {
        flow::fail "the abstract has no obstructions"
    }
    set lef [string range $lef 0 [expr {$obstructions - 1}]]$supply_pins[string range $lef $obstructions end]
    set out_lef [open $lef_file w]
    puts -nonewline $out_lef $lef
    close $out_lef

    file copy -force $spef [file join $out rdoq.spef]
    file copy -force $project_sdc [file join $out rdoq.sdc]
    remove_fillers
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical [file join $out rdoq.v]
    puts "handoff: wrote rdoq.lef, rdoq.v, rdoq.spef and rdoq.sdc"
}
file copy -force $session_sdc [file join $out rdoq_model.sdc]

# note what this session read
# The manifest of the views holds each view to these files.
set inputs [open [flow::report handoff_$corner.inputs] w]
foreach {role path} [list database [flow::result $stage.odb] parasitics $spef constraints $project_sdc] {
    puts $inputs [list $role [file normalize $path] [file size $path] [file mtime $path]]
}
puts $inputs [list mode [flow::env SIGNOFF_MODE flow]]
close $inputs
