# Function mode of the small tree with a clock-path slew limit of 5 ps, which no tree meets
create_clock -name clk -period 888.889 [get_ports clk]
set_max_transition -clock_path 5 [get_clocks clk]
