# vrx scan shift mode at 100 MHz, in ps and fF

# Clocks
# The tester drives both clock ports at 100 MHz with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode
# The tester holds test_mode high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port has 2 ns in and out, against the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

proc input_budget {clock budget ports} {
    set_input_delay {*}$clock -max $budget [get_ports $ports]
    set_input_delay {*}$clock -min 0 [get_ports $ports]
}

proc output_budget {clock budget ports} {
    set_output_delay {*}$clock -max $budget [get_ports $ports]
    set_output_delay {*}$clock -min 0 [get_ports $ports]
}

# Core clock ports
input_budget $core 2000 {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*]}
output_budget $core 2000 rx_tready
output_budget $core 2000 {dmar_req_valid dmar_req_addr[*] dmar_req_len[*] dmar_req_tag[*]}
input_budget $core 2000 dmar_req_ready
input_budget $core 2000 {dmar_cpl_valid dmar_cpl_data[*] dmar_cpl_tag[*] dmar_cpl_error}
output_budget $core 2000 dmar_cpl_ready
output_budget $core 2000 {dmaw_valid dmaw_addr[*] dmaw_data[*] dmaw_strb[*]}
input_budget $core 2000 dmaw_ready
output_budget $core 2000 {msix_valid msix_vector[*]}
input_budget $core 2000 msix_ready
input_budget $core 2000 rst_n

# Control clock ports
input_budget $control 2000 {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}
output_budget $control 2000 {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}
input_budget $control 2000 ctl_rst_n

# Scan chains, of which 14 and 15 hold the ctl_clk registers
input_budget $core 2000 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
output_budget $core 2000 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}
input_budget $control 2000 {scan_in[14] scan_in[15]}
output_budget $control 2000 {scan_out[14] scan_out[15]}

# Scan enable
# scan_en is left free, so that its paths to every scan flop's SE pin and
# every clock gate's test enable are timed at both clocks. It must settle
# between the last shift edge and the capture edge.
input_budget $core 2000 scan_en
set_input_delay {*}$control -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$control -min 0 -add_delay [get_ports scan_en]
