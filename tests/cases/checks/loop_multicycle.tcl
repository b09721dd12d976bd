# A two-cycle setup exception on one path metric register

foreach cell [all_registers -cells] {
    if {[string match *path_metric_0* [get_full_name $cell]]} {
        set_multicycle_path 2 -setup -to [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        puts "loop_multicycle: two cycles into [get_full_name $cell]"
        break
    }
}
