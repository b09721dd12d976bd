# Trellis alone at the 1.0 GHz clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]

# The step comes from the branch-metric output registers, so its inputs
# arrive a scan flop's clock-to-output after the edge.
set_input_delay 60 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
