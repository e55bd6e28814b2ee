// Staging storage, byte lanes 8i to 8i+7 in register file i, and the link
// from each staged beat to the next beat of its packet
module vrx_staging (
  input  logic         clk,
  input  logic         reset,

  input  logic         write,
  input  logic [6:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         link,
  input  logic [6:0]   link_address,

  input  logic         read,
  input  logic [6:0]   read_address,
  output logic [511:0] read_data,

  input  logic [6:0]   lookup_address,
  input  logic         lookup_taken,
  output logic         lookup_valid,
  output logic [6:0]   lookup_next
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

  // Links
  // A beat written has no successor yet, and its predecessor is linked to it
  // in the same cycle. The predecessor can be the same address, so a link is
  // also dropped once the scatter has followed it. A link written in that
  // cycle belongs to the beat now at the address and wins.
  logic       next_valid [128];
  logic [6:0] next_address [128];

  always_ff @(posedge clk) begin
    if (lookup_taken) begin
      next_valid[lookup_address] <= 1'b0;
    end
    if (write_enable) begin
      next_valid[write_address] <= 1'b0;
    end
    if (write_enable & link) begin
      next_valid[link_address] <= 1'b1;
      next_address[link_address] <= write_address;
    end
  end

  assign lookup_valid = next_valid[lookup_address];
  assign lookup_next = next_address[lookup_address];

endmodule
