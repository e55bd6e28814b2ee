# vrx function mode, in ps and fF

# Clocks
# ctl_clk comes from the tile's divide-by-two of clk, with rising edges aligned,
# so both are created on their ports and every path between them is timed.
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name ctl_clk -period 1777.778 [get_ports ctl_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Function mode
# The tile's test controller holds scan_en low in function mode, so the scan
# inputs and the clock gates' test pins are not timed here. The shift mode
# times scan_en to them.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets count from the mean clock arrival at the registers.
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

# Packet ingress
input_budget $core 355 {rx_tvalid rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser[*]}
output_budget $core 355 rx_tready

# DMA read requests
output_budget $core 355 {dmar_req_valid dmar_req_addr[*] dmar_req_len[*] dmar_req_tag[*]}
input_budget $core 355 dmar_req_ready

# DMA read completions. The data ports are held to the ECO's 489 ps from the
# start, so the ECO needs no repair on paths that it does not move. Ready keeps
# its own 400 ps in both revisions.
input_budget $core 489 {dmar_cpl_valid dmar_cpl_data[*] dmar_cpl_tag[*] dmar_cpl_error}
output_budget $core 400 dmar_cpl_ready

# DMA writes, data at the ECO's 489 ps, ready at its own 355 ps
output_budget $core 489 {dmaw_valid dmaw_addr[*] dmaw_data[*] dmaw_strb[*]}
input_budget $core 355 dmaw_ready

# MSI-X requests
output_budget $core 400 {msix_valid msix_vector[*]}
input_budget $core 400 msix_ready

# AXI4-Lite slave
input_budget $control 800 {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}
output_budget $control 800 {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}

# Resets
input_budget $core 355 rst_n
input_budget $control 355 ctl_rst_n

# Test ports, with the ctl_clk registers on scan chains 14 and 15
input_budget $core 355 {test_mode scan_en}
input_budget $core 355 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}
output_budget $core 355 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}
input_budget $control 355 {scan_in[14] scan_in[15]}
output_budget $control 355 {scan_out[14] scan_out[15]}
