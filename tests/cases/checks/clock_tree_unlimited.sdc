# Function mode of the small tree, with no clock-path slew limit
create_clock -name clk -period 888.889 [get_ports clk]
