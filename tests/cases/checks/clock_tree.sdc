# Function mode of the small tree, in ps
create_clock -name clk -period 888.889 [get_ports clk]
set_max_transition -clock_path 80 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports {enable d}]
set_output_delay -clock clk 100 [get_ports q*]
