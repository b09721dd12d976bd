# The core clock cut to 500 ps

create_clock -name clk -period 500 [get_ports clk]
