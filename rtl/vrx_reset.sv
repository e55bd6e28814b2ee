// Reset port register and distribution
module vrx_reset (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic port_q;
  logic stage_q;

  always_ff @(posedge clk) begin
    port_q  <= ~reset_n;
    stage_q <= port_q;
    reset   <= stage_q;
  end

endmodule
