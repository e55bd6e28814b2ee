# Shift mode of the scan case, scan_en timed at both clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_case_analysis 1 [get_ports test_mode]
set_input_delay -clock clk -max 2000 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_input_delay -clock ctl_clk -max 2000 -add_delay [get_ports scan_en]
set_input_delay -clock ctl_clk -min 0 -add_delay [get_ports scan_en]
