// Core side of the register crossing. A request from the control side is
// taken when it is high, this side is idle and the context sweep has ended.
// A doorbell or per-queue access is handed to the run tracker, a counter or
// other access is answered at once, and the acknowledge stays high with its
// read data until the request falls. The event counters are kept here too.
module vrx_csr_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_done,

  // request from the control side, held until acknowledged
  input  logic        request,
  input  logic [13:2] address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [3:0]  strobe,
  output logic        acknowledge,
  output logic        busy,
  output logic [31:0] read_data,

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

  logic        queue_access;
  logic        counter_access;
  logic        doorbell_write;
  logic        start;
  logic        direct_answer;
  logic        queue_pending;
  logic        queue_answer;
  logic        capture;
  logic [31:0] capture_data;
  logic [7:0]  events;
  logic [7:0][31:0] counters;
  logic        read_data_clk;

  // Access kind
  // Only the doorbell, the counters and the per-queue block are passed over
  // from the control side, so a few address bits tell them apart.
  assign queue_access   = address[13] | address[12];
  assign counter_access = ~queue_access & address[5];
  assign doorbell_write = ~queue_access & ~address[5] & write & strobe[0];

  assign start         = request & ~busy & ~acknowledge & init_done;
  assign direct_answer = start & ~queue_access & ~doorbell_write;
  assign queue_answer  = queue_pending & qreg_done;
  assign capture       = direct_answer | queue_answer;

  // Run tracker requests
  always_ff @(posedge clk) begin
    if (reset) begin
      doorbell_valid <= 1'b0;
      qreg_valid     <= 1'b0;
      queue_pending  <= 1'b0;
    end else begin
      doorbell_valid <= (doorbell_valid & ~doorbell_ready) | (start & doorbell_write);
      qreg_valid     <= (qreg_valid & ~qreg_ready) | (start & queue_access);
      queue_pending  <= (queue_pending & ~qreg_done) | (start & queue_access);
    end
  end

  assign busy = doorbell_valid | queue_pending;

  assign doorbell_queue  = write_data[7:0];
  assign qreg_write      = write;
  assign qreg_queue      = {address[13], address[11:5]};
  assign qreg_offset     = address[4:2];
  assign qreg_write_data = write_data;
  assign qreg_strobe     = strobe;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      acknowledge <= request;
    end else begin
      acknowledge <= capture | (doorbell_valid & doorbell_ready);
    end
  end

  // Event counters, in register order
  assign events = {count_length_mismatch,
                   count_desc_error,
                   count_cpl_unexpected,
                   count_drop_timeout,
                   count_drop_empty,
                   count_drop_disabled,
                   count_drop_length,
                   count_rx_packet};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    vrx_csr_counter u_counter (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .event_pulse (events[i]),
      .count       (counters[i])
    );
  end

  // Read data, held while the acknowledge is high
  always_comb begin
    if (queue_pending) begin
      capture_data = qreg_read_data;
    end else if (counter_access) begin
      capture_data = counters[address[4:2]];
    end else begin
      capture_data = '0;
    end
  end

  vrx_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= capture_data;
  end

endmodule
