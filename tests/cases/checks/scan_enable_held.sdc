# Shift mode of the scan case with scan_en held by case analysis, so no SE pin is timed
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
