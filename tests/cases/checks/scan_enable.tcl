# Four scan flops on clk and ctl_clk, one behind a clock gate
set netlist tests/cases/checks/scan_enable.v
set top scan_enable_case
set die {0 0 20 20}
set core {2 2 18 18}
