# rdoq layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width 3000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
set height [expr {round($width * double([$die dy]) / [$die dx])}]

# mark the spare groups
# The marks are drawn on the picture afterwards, at the centre of each group.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set marks [open $::env(PICTURE_MARKS) w]
dict for {group centres} $groups {
    set sum_x 0
    set sum_y 0
    foreach {x y} $centres {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $centres] / 2}]
    set pixel_x [expr {round(($sum_x / $count - [$die xMin]) * $width / double([$die dx]))}]
    set pixel_y [expr {round(([$die yMax] - $sum_y / $count) * $height / double([$die dy]))}]
    puts $marks "-draw \"circle $pixel_x,$pixel_y [expr {$pixel_x + $width / 136}],$pixel_y\""
}
close $marks
puts "picture: [dict size $groups] spare groups marked"

# hide fill and the power mesh
# Both would cover the logic and the signal wires.
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $width \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
