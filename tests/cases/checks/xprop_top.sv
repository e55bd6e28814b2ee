// Small design with the ports of vrx, for the four-state check's own test
module vrx (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [21:0]  rx_tuser,
  output logic         dmar_req_valid,
  input  logic         dmar_req_ready,
  output logic [59:0]  dmar_req_addr,
  output logic [6:0]   dmar_req_len,
  output logic [9:0]   dmar_req_tag,
  input  logic         dmar_cpl_valid,
  output logic         dmar_cpl_ready,
  input  logic [511:0] dmar_cpl_data,
  input  logic [9:0]   dmar_cpl_tag,
  input  logic         dmar_cpl_error,
  output logic         dmaw_valid,
  input  logic         dmaw_ready,
  output logic [57:0]  dmaw_addr,
  output logic [511:0] dmaw_data,
  output logic [63:0]  dmaw_strb,
  output logic         msix_valid,
  input  logic         msix_ready,
  output logic [10:0]  msix_vector,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [15:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [15:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic reset;
  logic ctl_reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge ctl_clk) begin
    ctl_reset <= ~ctl_rst_n;
  end

  // Core side
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_tready <= 1'b0;
      dmar_req_valid <= 1'b0;
      dmar_cpl_ready <= 1'b0;
      msix_valid <= 1'b0;
    end else begin
      rx_tready <= 1'b1;
      dmar_req_valid <= (dmar_req_valid & ~dmar_req_ready) | rx_tvalid;
      dmar_cpl_ready <= 1'b1;
      msix_valid <= (msix_valid & ~msix_ready) | dmar_cpl_valid;
    end
  end

  valid_register u_write_valid (
    .clk   (clk),
    .reset (reset),
    .start (rx_tvalid & rx_tlast),
    .ready (dmaw_ready),
    .valid (dmaw_valid)
  );

  // Control side
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_arready <= 1'b0;
      csr_bvalid <= 1'b0;
      csr_rvalid <= 1'b0;
    end else begin
      csr_awready <= 1'b1;
      csr_wready <= 1'b1;
      csr_arready <= 1'b1;
      csr_bvalid <= (csr_bvalid & ~csr_bready) | (csr_awvalid & csr_wvalid);
      csr_rvalid <= (csr_rvalid & ~csr_rready) | csr_arvalid;
    end
  end

  assign dmar_req_addr = rx_tdata[59:0];
  assign dmar_req_len = rx_tuser[6:0];
  assign dmar_req_tag = dmar_cpl_tag ^ {9'd0, dmar_cpl_error};
  assign dmaw_addr = dmar_cpl_data[57:0];
  assign dmaw_data = rx_tdata ^ dmar_cpl_data;
  assign dmaw_strb = rx_tkeep;
  assign msix_vector = csr_awaddr[10:0] ^ csr_araddr[10:0];
  assign csr_bresp = csr_wstrb[1:0];
  assign csr_rdata = csr_wdata;
  assign csr_rresp = {test_mode, scan_en};
  assign scan_out = scan_in;

endmodule
