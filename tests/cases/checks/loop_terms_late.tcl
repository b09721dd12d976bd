# The ACS term registers 800 ps late

foreach cell [all_registers -cells] {
    if {[string match *u_branch_metric.out_terms_* [get_full_name $cell]]} {
        set_assigned_delay -cell -from [get_pins [get_full_name $cell]/CLK] -to [get_pins [get_full_name $cell]/QN] 800
    }
}
