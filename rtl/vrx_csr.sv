// Register unit: AXI4-Lite slave on ctl_clk and its core side on clk
module vrx_csr #(
  parameter int CACHE_ENTRIES = 12
) (
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        reset,
  input  logic        ctl_reset,
  input  logic        scan_en,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [15:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [15:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  input  logic        init_done,

  output logic        doorbell_valid,
  input  logic        doorbell_ready,
  output logic [7:0]  doorbell_queue,

  output logic        qreg_valid,
  input  logic        qreg_ready,
  output logic        qreg_write,
  output logic [7:0]  qreg_queue,
  output logic [2:0]  qreg_offset,
  output logic [31:0] qreg_write_data,
  output logic [3:0]  qreg_strobe,
  input  logic        qreg_done,
  input  logic [31:0] qreg_read_data,

  input  logic        count_rx_packet,
  input  logic        count_drop_length,
  input  logic        count_drop_disabled,
  input  logic        count_drop_empty,
  input  logic        count_drop_timeout,
  input  logic        count_cpl_unexpected,
  input  logic        count_desc_error,
  input  logic        count_length_mismatch
);

  // Crossing between ctl_clk and clk
  // The clocks are synchronous, so these are ordinary one-clk-period paths.
  logic        request;
  logic [13:2] address;
  logic        write;
  logic [31:0] write_data;
  logic [3:0]  strobe;
  logic        acknowledge;
  logic        core_busy;
  logic [31:0] core_read_data;

  vrx_csr_slave #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_slave (
    .ctl_clk        (ctl_clk),
    .ctl_reset      (ctl_reset),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .request        (request),
    .address        (address),
    .write          (write),
    .write_data     (write_data),
    .strobe         (strobe),
    .acknowledge    (acknowledge),
    .core_busy      (core_busy),
    .core_read_data (core_read_data)
  );

  vrx_csr_core u_core (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .init_done             (init_done),
    .request               (request),
    .address               (address),
    .write                 (write),
    .write_data            (write_data),
    .strobe                (strobe),
    .acknowledge           (acknowledge),
    .busy                  (core_busy),
    .read_data             (core_read_data),
    .doorbell_valid        (doorbell_valid),
    .doorbell_ready        (doorbell_ready),
    .doorbell_queue        (doorbell_queue),
    .qreg_valid            (qreg_valid),
    .qreg_ready            (qreg_ready),
    .qreg_write            (qreg_write),
    .qreg_queue            (qreg_queue),
    .qreg_offset           (qreg_offset),
    .qreg_write_data       (qreg_write_data),
    .qreg_strobe           (qreg_strobe),
    .qreg_done             (qreg_done),
    .qreg_read_data        (qreg_read_data),
    .count_rx_packet       (count_rx_packet),
    .count_drop_length     (count_drop_length),
    .count_drop_disabled   (count_drop_disabled),
    .count_drop_empty      (count_drop_empty),
    .count_drop_timeout    (count_drop_timeout),
    .count_cpl_unexpected  (count_cpl_unexpected),
    .count_desc_error      (count_desc_error),
    .count_length_mismatch (count_length_mismatch)
  );

endmodule
