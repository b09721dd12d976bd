# rdoq block constraints

# Sign-off sets SIGNOFF_MODE to func or shift. Without it this is the flow's
# form: functional clocks with scan_en left free, so that shift paths through
# the lane clock gates are timed and their hold is repaired.
set sdc_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift}} {
    error "rdoq.sdc: unknown mode $sdc_mode"
}

set core_period 1000
set apb_period 10000
if {$sdc_mode eq "shift"} {
    set core_period 10000
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
# Clock pins keep sign-off's 60 ps clock slew at every corner, the slow one included.
set_max_transition -clock_path 60 [get_clocks clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]
# The APB tree is held to the same 60 ps as the core tree.
set_max_transition -clock_path 60 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Scan enable is held only in sign-off's modes.
if {$sdc_mode eq "func"} {
    # Functional mode runs with the scan multiplexers and clock gate test pins off.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode loads the chains through the scan multiplexers.
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# coefficient bus
set coef_inputs [get_ports {coef_valid coef_data[*]}]
set_input_delay {*}$core_edge -max 445 $coef_inputs
set_input_delay {*}$core_edge -min 0 $coef_inputs
set_output_delay {*}$core_edge -max 445 [get_ports coef_ready]
set_output_delay {*}$core_edge -min 0 [get_ports coef_ready]

# result bus
set_input_delay {*}$core_edge -max 445 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max 445 $res_outputs
set_output_delay {*}$core_edge -min 0 $res_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on pclk. The enable is timed on clk,
# so its paths into the APB domain fall under the crossing bound below.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_core_delay [expr {0.2 * $core_period}]
set scan_apb_delay [expr {0.2 * $apb_period}]
set_input_delay {*}$core_edge -max $scan_core_delay $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$apb_edge -max $scan_apb_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $scan_apb_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_edge -max $scan_core_delay [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# reset inputs
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Both resets are asynchronous to either clock and enter only two-flop
# synchronizers. The bound keeps their wires within one core period, and hold
# is not checked because the first stage resolves an edge at any time.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clock domain crossings
# The request and acknowledge toggles cross through two-flop synchronizers, and
# the APB registers that the core reads are stable while a toggle is in flight.
# The bound keeps the skew between bits of a crossing word within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no defined edge pair, so it is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
