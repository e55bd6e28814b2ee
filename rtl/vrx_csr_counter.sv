// 32-bit event counter, clocked only when it counts or is reset
module vrx_csr_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic gated_clk;

  vrx_clock_gate u_gate (
    .clk         (clk),
    .enable      (event_pulse | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
