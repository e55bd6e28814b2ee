// Left byte rotation of a 64-byte beat by up to seven steps
module vrx_scatter_rotate #(
  parameter int STEP_BYTES = 1
) (
  input  logic [511:0] data_in,
  input  logic [2:0]   amount,
  output logic [511:0] data_out
);

  localparam int STEP_BITS = 8 * STEP_BYTES;

  logic [511:0] by_four;
  logic [511:0] by_two;

  // Byte i moves to lane (i + amount * STEP_BYTES) mod 64
  assign by_four  = amount[2] ? {data_in[511 - 4 * STEP_BITS:0], data_in[511:512 - 4 * STEP_BITS]} : data_in;
  assign by_two   = amount[1] ? {by_four[511 - 2 * STEP_BITS:0], by_four[511:512 - 2 * STEP_BITS]} : by_four;
  assign data_out = amount[0] ? {by_two[511 - STEP_BITS:0], by_two[511:512 - STEP_BITS]} : by_two;

endmodule
