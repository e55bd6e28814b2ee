# Shift mode of the small tree: the gate is held open
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports enable]
set_max_transition -clock_path 80 [get_clocks clk]
