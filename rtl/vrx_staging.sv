// Staging FIFO storage, byte lanes 8i to 8i+7 in register file i
module vrx_staging (
  input  logic         clk,
  input  logic         reset,

  input  logic         write,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data,

  input  logic         read,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data
);

  // The enables of the units in front come out of their random start state
  // only in the first reset cycle, so reset also holds the macros idle.
  logic write_enable;
  logic read_enable;

  assign write_enable = write & ~reset;
  assign read_enable = read & ~reset;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    vrx_sram_2p_128x64 u_sram (
      .clk           (clk),
      .write         (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*lane +: 64]),
      .read          (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*lane +: 64])
    );
  end

endmodule
