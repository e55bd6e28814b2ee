// WINDHOEK-VRX virtio-net receive engine, top level
module vrx #(
  parameter int CACHE_ENTRIES = 8,
  parameter int PARK_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  // packet ingress
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [511:0] rx_tdata,
  // The length in rx_tuser decides which bytes are valid, so rx_tkeep is
  // not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  rx_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rx_tlast,
  input  logic [21:0]  rx_tuser,

  // DMA read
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

  // DMA write
  output logic         dmaw_valid,
  input  logic         dmaw_ready,
  output logic [57:0]  dmaw_addr,
  output logic [511:0] dmaw_data,
  output logic [63:0]  dmaw_strb,

  // MSI-X
  output logic         msix_valid,
  input  logic         msix_ready,
  output logic [10:0]  msix_vector,

  // AXI4-Lite slave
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

  // Scan chains are stitched into the netlist, so the RTL uses neither
  // test_mode nor scan_in and ties scan_out to 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // Resets
  logic reset;
  logic ctl_reset;

  vrx_reset u_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  vrx_reset u_ctl_reset (
    .clk     (ctl_clk),
    .reset_n (ctl_rst_n),
    .reset   (ctl_reset)
  );

  // Ingress to staging and run tracker
  logic         init_done;
  logic         flush_valid;
  logic [7:0]   flush_queue;
  logic         stage_write;
  logic [6:0]   stage_write_address;
  logic [511:0] stage_write_data;
  logic         stage_link;
  logic [6:0]   stage_link_address;
  logic         stage_free;
  logic [6:0]   stage_free_address;
  logic         pkt_valid;
  logic         pkt_ready;
  logic [7:0]   pkt_queue;
  logic [13:0]  pkt_length;
  logic [6:0]   pkt_stage_address;

  // Staging to scatter
  logic         stage_read;
  logic [6:0]   stage_read_address;
  logic [511:0] stage_read_data;
  logic [6:0]   stage_link_lookup;
  logic         stage_link_taken;
  logic         stage_link_valid;
  logic [6:0]   stage_link_next;

  // Run tracker and scatter
  logic         cmd_valid;
  logic         cmd_ready;
  logic [7:0]   cmd_queue;
  logic [13:0]  cmd_length;
  logic         cmd_drop;
  logic         cmd_expired;
  logic [6:0]   cmd_stage_address;
  logic [2:0]   cmd_count;
  logic         cmd_complete;
  logic [255:0] cmd_buffer_address;
  logic [63:0]  cmd_buffer_length;
  logic [63:0]  cmd_buffer_id;
  logic [59:0]  cmd_used_address;
  logic         cmd_used_wrap;
  logic [10:0]  cmd_vector;
  logic [7:0]   cmd_coal_count;
  logic [15:0]  cmd_coal_timeout;
  logic [15:0]  cmd_wait_timeout;
  logic         more_valid;
  logic         more_ready;
  logic [7:0]   more_queue;
  logic [13:0]  more_need;
  logic         more_reply_valid;
  logic [2:0]   more_reply_count;
  logic         more_reply_complete;
  logic [255:0] more_reply_address;
  logic [63:0]  more_reply_length;
  logic [63:0]  more_reply_id;
  logic         rollback_valid;
  logic         rollback_ready;
  logic [7:0]   rollback_queue;

  // Run tracker and descriptor fetch
  logic         refill_valid;
  logic         refill_ready;
  logic [7:0]   refill_queue;
  logic [1:0]   refill_gen;
  logic [59:0]  refill_address;
  logic [2:0]   refill_count;
  logic [2:0]   refill_claim;
  logic [7:0]   refill_seq;
  logic         refill_wrap;
  logic         fetched_valid;
  logic         fetched_ready;
  logic [7:0]   fetched_queue;
  logic [1:0]   fetched_gen;
  logic [2:0]   fetched_claimed;
  logic [2:0]   fetched_available;
  logic         fetched_short;
  logic         fetched_error;
  logic         window_read;
  logic [7:0]   window_read_queue;
  logic [511:0] window_read_data;

  // Scatter and writeback
  logic         used_valid;
  logic         used_ready;
  logic [7:0]   used_queue;
  logic [59:0]  used_address;
  logic [15:0]  used_id;
  logic [15:0]  used_length;
  logic         used_wrap;
  logic [10:0]  used_vector;
  logic [7:0]   used_coal_count;
  logic [15:0]  used_coal_timeout;
  logic         wb_valid;
  logic         wb_ready;
  logic [57:0]  wb_address;
  logic [511:0] wb_data;
  logic [63:0]  wb_strobe;
  logic         wb_taken;
  logic         staging_empty;
  logic         evict_valid;
  logic [7:0]   evict_queue;

  // Registers to run tracker
  logic         doorbell_valid;
  logic         doorbell_ready;
  logic [7:0]   doorbell_queue;
  logic         qreg_valid;
  logic         qreg_ready;
  logic         qreg_write;
  logic [7:0]   qreg_queue;
  logic [2:0]   qreg_offset;
  logic [31:0]  qreg_write_data;
  logic [3:0]   qreg_strobe;
  logic         qreg_done;
  logic [31:0]  qreg_read_data;

  // Queue lookup for QSTATE.BUSY
  logic [7:0]   busy_queue;
  logic [7:0]   busy_queue_early;
  logic         busy_ingress;
  logic         busy_payload;
  logic         busy_used;
  logic         busy_reads;

  // Event pulses
  logic         count_rx_packet;
  logic         count_drop_length;
  logic         count_drop_disabled;
  logic         count_drop_empty;
  logic         count_drop_timeout;
  logic         count_cpl_unexpected;
  logic         count_desc_error;
  logic         count_length_mismatch;

  vrx_ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .ready_in              (init_done),
    .rx_tvalid             (rx_tvalid),
    .rx_tready             (rx_tready),
    .rx_tdata              (rx_tdata),
    .rx_tlast              (rx_tlast),
    .rx_tuser              (rx_tuser),
    .stage_write           (stage_write),
    .stage_write_address   (stage_write_address),
    .stage_write_data      (stage_write_data),
    .stage_link            (stage_link),
    .stage_link_address    (stage_link_address),
    .stage_free            (stage_free),
    .stage_free_address    (stage_free_address),
    .stage_empty           (staging_empty),
    .pkt_valid             (pkt_valid),
    .pkt_ready             (pkt_ready),
    .pkt_queue             (pkt_queue),
    .pkt_length            (pkt_length),
    .pkt_stage_address     (pkt_stage_address),
    .count_drop_length     (count_drop_length),
    .count_length_mismatch (count_length_mismatch),
    .busy_queue_early      (busy_queue_early),
    .busy_ingress          (busy_ingress)
  );

  vrx_staging u_staging (
    .clk            (clk),
    .reset          (reset),
    .write          (stage_write),
    .write_address  (stage_write_address),
    .write_data     (stage_write_data),
    .link           (stage_link),
    .link_address   (stage_link_address),
    .read           (stage_read),
    .read_address   (stage_read_address),
    .read_data      (stage_read_data),
    .lookup_address (stage_link_lookup),
    .lookup_taken   (stage_link_taken),
    .lookup_valid   (stage_link_valid),
    .lookup_next    (stage_link_next)
  );

  vrx_run_tracker #(
    .CACHE_ENTRIES (CACHE_ENTRIES),
    .PARK_ENTRIES  (PARK_ENTRIES)
  ) u_run_tracker (
    .clk                 (clk),
    .reset               (reset),
    .init_done           (init_done),
    .flush_valid         (flush_valid),
    .flush_queue         (flush_queue),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_queue           (pkt_queue),
    .pkt_length          (pkt_length),
    .pkt_stage_address   (pkt_stage_address),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_queue           (cmd_queue),
    .cmd_length          (cmd_length),
    .cmd_drop            (cmd_drop),
    .cmd_expired         (cmd_expired),
    .cmd_stage_address   (cmd_stage_address),
    .cmd_count           (cmd_count),
    .cmd_complete        (cmd_complete),
    .cmd_buffer_address  (cmd_buffer_address),
    .cmd_buffer_length   (cmd_buffer_length),
    .cmd_buffer_id       (cmd_buffer_id),
    .cmd_used_address    (cmd_used_address),
    .cmd_used_wrap       (cmd_used_wrap),
    .cmd_vector          (cmd_vector),
    .cmd_coal_count      (cmd_coal_count),
    .cmd_coal_timeout    (cmd_coal_timeout),
    .cmd_wait_timeout    (cmd_wait_timeout),
    .more_valid          (more_valid),
    .more_ready          (more_ready),
    .more_queue          (more_queue),
    .more_need           (more_need),
    .more_reply_valid    (more_reply_valid),
    .more_reply_count    (more_reply_count),
    .more_reply_complete (more_reply_complete),
    .more_reply_address  (more_reply_address),
    .more_reply_length   (more_reply_length),
    .more_reply_id       (more_reply_id),
    .rollback_valid      (rollback_valid),
    .rollback_ready      (rollback_ready),
    .rollback_queue      (rollback_queue),
    .refill_valid        (refill_valid),
    .refill_ready        (refill_ready),
    .refill_queue        (refill_queue),
    .refill_gen          (refill_gen),
    .refill_address      (refill_address),
    .refill_count        (refill_count),
    .refill_claim        (refill_claim),
    .refill_seq          (refill_seq),
    .refill_wrap         (refill_wrap),
    .fetched_valid       (fetched_valid),
    .fetched_ready       (fetched_ready),
    .fetched_queue       (fetched_queue),
    .fetched_gen         (fetched_gen),
    .fetched_claimed     (fetched_claimed),
    .fetched_available   (fetched_available),
    .fetched_short       (fetched_short),
    .fetched_error       (fetched_error),
    .window_read         (window_read),
    .window_read_queue   (window_read_queue),
    .window_read_data    (window_read_data),
    .doorbell_valid      (doorbell_valid),
    .doorbell_ready      (doorbell_ready),
    .doorbell_queue      (doorbell_queue),
    .qreg_valid          (qreg_valid),
    .qreg_ready          (qreg_ready),
    .qreg_write          (qreg_write),
    .qreg_queue          (qreg_queue),
    .qreg_offset         (qreg_offset),
    .qreg_write_data     (qreg_write_data),
    .qreg_strobe         (qreg_strobe),
    .qreg_done           (qreg_done),
    .qreg_read_data      (qreg_read_data),
    .evict_valid         (evict_valid),
    .evict_queue         (evict_queue),
    .count_rx_packet     (count_rx_packet),
    .count_drop_disabled (count_drop_disabled),
    .count_drop_empty    (count_drop_empty),
    .busy_queue          (busy_queue),
    .busy_queue_early    (busy_queue_early),
    .busy_ingress        (busy_ingress),
    .busy_payload        (busy_payload),
    .busy_used           (busy_used),
    .busy_reads          (busy_reads)
  );

  vrx_desc_fetch u_desc_fetch (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .flush_valid          (flush_valid),
    .flush_queue          (flush_queue),
    .refill_valid         (refill_valid),
    .refill_ready         (refill_ready),
    .refill_queue         (refill_queue),
    .refill_gen           (refill_gen),
    .refill_address       (refill_address),
    .refill_count         (refill_count),
    .refill_claim         (refill_claim),
    .refill_seq           (refill_seq),
    .refill_wrap          (refill_wrap),
    .fetched_valid        (fetched_valid),
    .fetched_ready        (fetched_ready),
    .fetched_queue        (fetched_queue),
    .fetched_gen          (fetched_gen),
    .fetched_claimed      (fetched_claimed),
    .fetched_available    (fetched_available),
    .fetched_short        (fetched_short),
    .fetched_error        (fetched_error),
    .window_read          (window_read),
    .window_read_queue    (window_read_queue),
    .window_read_data     (window_read_data),
    .busy_queue           (busy_queue),
    .busy_reads           (busy_reads),
    .dmar_req_valid       (dmar_req_valid),
    .dmar_req_ready       (dmar_req_ready),
    .dmar_req_addr        (dmar_req_addr),
    .dmar_req_len         (dmar_req_len),
    .dmar_req_tag         (dmar_req_tag),
    .dmar_cpl_valid       (dmar_cpl_valid),
    .dmar_cpl_ready       (dmar_cpl_ready),
    .dmar_cpl_data        (dmar_cpl_data),
    .dmar_cpl_tag         (dmar_cpl_tag),
    .dmar_cpl_error       (dmar_cpl_error),
    .count_cpl_unexpected (count_cpl_unexpected),
    .count_desc_error     (count_desc_error)
  );

  vrx_scatter u_scatter (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_queue           (cmd_queue),
    .cmd_length          (cmd_length),
    .cmd_drop            (cmd_drop),
    .cmd_expired         (cmd_expired),
    .cmd_stage_address   (cmd_stage_address),
    .cmd_count           (cmd_count),
    .cmd_complete        (cmd_complete),
    .cmd_buffer_address  (cmd_buffer_address),
    .cmd_buffer_length   (cmd_buffer_length),
    .cmd_buffer_id       (cmd_buffer_id),
    .cmd_used_address    (cmd_used_address),
    .cmd_used_wrap       (cmd_used_wrap),
    .cmd_vector          (cmd_vector),
    .cmd_coal_count      (cmd_coal_count),
    .cmd_coal_timeout    (cmd_coal_timeout),
    .cmd_wait_timeout    (cmd_wait_timeout),
    .more_valid          (more_valid),
    .more_ready          (more_ready),
    .more_queue          (more_queue),
    .more_need           (more_need),
    .more_reply_valid    (more_reply_valid),
    .more_reply_count    (more_reply_count),
    .more_reply_complete (more_reply_complete),
    .more_reply_address  (more_reply_address),
    .more_reply_length   (more_reply_length),
    .more_reply_id       (more_reply_id),
    .rollback_valid      (rollback_valid),
    .rollback_ready      (rollback_ready),
    .rollback_queue      (rollback_queue),
    .stage_read          (stage_read),
    .stage_read_address  (stage_read_address),
    .stage_read_data     (stage_read_data),
    .stage_link_lookup   (stage_link_lookup),
    .stage_link_taken    (stage_link_taken),
    .stage_link_valid    (stage_link_valid),
    .stage_link_next     (stage_link_next),
    .stage_free          (stage_free),
    .stage_free_address  (stage_free_address),
    .used_valid          (used_valid),
    .used_ready          (used_ready),
    .used_queue          (used_queue),
    .used_address        (used_address),
    .used_id             (used_id),
    .used_length         (used_length),
    .used_wrap           (used_wrap),
    .used_vector         (used_vector),
    .used_coal_count     (used_coal_count),
    .used_coal_timeout   (used_coal_timeout),
    .wb_valid            (wb_valid),
    .wb_ready            (wb_ready),
    .wb_address          (wb_address),
    .wb_data             (wb_data),
    .wb_strobe           (wb_strobe),
    .wb_taken            (wb_taken),
    .dmaw_valid          (dmaw_valid),
    .dmaw_ready          (dmaw_ready),
    .dmaw_addr           (dmaw_addr),
    .dmaw_data           (dmaw_data),
    .dmaw_strb           (dmaw_strb),
    .count_drop_timeout  (count_drop_timeout),
    .busy_queue          (busy_queue),
    .busy_payload        (busy_payload)
  );

  vrx_writeback #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_writeback (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .used_valid        (used_valid),
    .used_ready        (used_ready),
    .used_queue        (used_queue),
    .used_address      (used_address),
    .used_id           (used_id),
    .used_length       (used_length),
    .used_wrap         (used_wrap),
    .used_vector       (used_vector),
    .used_coal_count   (used_coal_count),
    .used_coal_timeout (used_coal_timeout),
    .staging_empty     (staging_empty),
    .evict_valid       (evict_valid),
    .evict_queue       (evict_queue),
    .busy_queue        (busy_queue),
    .busy_used         (busy_used),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_address        (wb_address),
    .wb_data           (wb_data),
    .wb_strobe         (wb_strobe),
    .wb_taken          (wb_taken),
    .msix_valid        (msix_valid),
    .msix_ready        (msix_ready),
    .msix_vector       (msix_vector)
  );

  vrx_csr #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_csr (
    .clk                   (clk),
    .ctl_clk               (ctl_clk),
    .reset                 (reset),
    .ctl_reset             (ctl_reset),
    .scan_en               (scan_en),
    .csr_awvalid           (csr_awvalid),
    .csr_awready           (csr_awready),
    .csr_awaddr            (csr_awaddr),
    .csr_wvalid            (csr_wvalid),
    .csr_wready            (csr_wready),
    .csr_wdata             (csr_wdata),
    .csr_wstrb             (csr_wstrb),
    .csr_bvalid            (csr_bvalid),
    .csr_bready            (csr_bready),
    .csr_bresp             (csr_bresp),
    .csr_arvalid           (csr_arvalid),
    .csr_arready           (csr_arready),
    .csr_araddr            (csr_araddr),
    .csr_rvalid            (csr_rvalid),
    .csr_rready            (csr_rready),
    .csr_rdata             (csr_rdata),
    .csr_rresp             (csr_rresp),
    .init_done             (init_done),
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
