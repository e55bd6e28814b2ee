// Valid register of a sending port, cleared by reset
module valid_register (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic ready,
  output logic valid
);

  always_ff @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= (valid & ~ready) | start;
  end

endmodule
