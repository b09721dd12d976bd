# rdoq layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# hide fill and the power mesh
# Both would cover the logic and the signal wires.
set width 3000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Instances/Physical/Endcap false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
