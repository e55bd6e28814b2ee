// Four-state run of vrx from an unknown start, all inputs at 0
module xprop_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime HALF_PERIOD = 444.4445;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Control outputs, clk side then ctl_clk side
  wire rx_tready;
  wire dmar_req_valid;
  wire dmar_cpl_ready;
  wire dmaw_valid;
  wire msix_valid;
  wire csr_awready;
  wire csr_wready;
  wire csr_arready;
  wire csr_bvalid;
  wire csr_rvalid;

  vrx dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .rx_tvalid      (1'b0),
    .rx_tready      (rx_tready),
    .rx_tdata       (512'd0),
    .rx_tkeep       (64'd0),
    .rx_tlast       (1'b0),
    .rx_tuser       (22'd0),
    .dmar_req_valid (dmar_req_valid),
    .dmar_req_ready (1'b0),
    .dmar_req_addr  (),
    .dmar_req_len   (),
    .dmar_req_tag   (),
    .dmar_cpl_valid (1'b0),
    .dmar_cpl_ready (dmar_cpl_ready),
    .dmar_cpl_data  (512'd0),
    .dmar_cpl_tag   (10'd0),
    .dmar_cpl_error (1'b0),
    .dmaw_valid     (dmaw_valid),
    .dmaw_ready     (1'b0),
    .dmaw_addr      (),
    .dmaw_data      (),
    .dmaw_strb      (),
    .msix_valid     (msix_valid),
    .msix_ready     (1'b0),
    .msix_vector    (),
    .csr_awvalid    (1'b0),
    .csr_awready    (csr_awready),
    .csr_awaddr     (16'd0),
    .csr_wvalid     (1'b0),
    .csr_wready     (csr_wready),
    .csr_wdata      (32'd0),
    .csr_wstrb      (4'd0),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (1'b0),
    .csr_bresp      (),
    .csr_arvalid    (1'b0),
    .csr_arready    (csr_arready),
    .csr_araddr     (16'd0),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (1'b0),
    .csr_rdata      (),
    .csr_rresp      (),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  localparam int OUTPUTS = 10;
  localparam int CORE_OUTPUTS = 5;

  wire [OUTPUTS-1:0] outputs = {csr_rvalid, csr_bvalid, csr_arready, csr_wready, csr_awready,
                                msix_valid, dmaw_valid, dmar_cpl_ready, dmar_req_valid, rx_tready};
  string names [OUTPUTS] = '{"rx_tready", "dmar_req_valid", "dmar_cpl_ready", "dmaw_valid", "msix_valid",
                             "csr_awready", "csr_wready", "csr_arready", "csr_bvalid", "csr_rvalid"};

  // Both clocks from one process, so that every ctl_clk rising edge falls in
  // the same time step as a clk rising edge.
  initial begin
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  int core_edges = 0;
  int control_edges = 0;
  int checked = 0;
  int first_bad [OUTPUTS];
  int bad_cycles [OUTPUTS];

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge ctl_clk) begin
    control_edges <= control_edges + 1;
  end

  // Checks and reset release at the falling edge of clk, away from every
  // rising edge. A domain is checked from the end of its 8-cycle reset on.
  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if ((i < CORE_OUTPUTS ? core_edges : control_edges) >= RESET_CYCLES) begin
        if (outputs[i] !== 1'b0 && outputs[i] !== 1'b1) begin
          if (bad_cycles[i] == 0)
            first_bad[i] = core_edges;
          bad_cycles[i]++;
        end
      end
    end

    if (core_edges >= RESET_CYCLES)
      checked++;
    if (core_edges == RESET_CYCLES)
      rst_n = 1'b1;
    if (control_edges == RESET_CYCLES)
      ctl_rst_n = 1'b1;

    if (core_edges == 2 * RESET_CYCLES + RUN_CYCLES) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (bad_cycles[i] != 0)
          $display("XPROP unknown %s from clk cycle %0d, in %0d cycles", names[i], first_bad[i], bad_cycles[i]);
      end
      $display("XPROP checked %0d clk cycles", checked);
      $finish;
    end
  end

endmodule
