// Valid register of a sending port that reset does not clear, so it keeps
// its unknown start value while its receiver is not ready
module valid_register (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic ready,
  output logic valid
);

  always_ff @(posedge clk) begin
    valid <= (valid & ~ready) | start;
  end

endmodule
