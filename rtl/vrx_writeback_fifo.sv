// Four-entry FIFO of the writeback, head always in slot 0
module vrx_writeback_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             filled,
  output logic             full
);

  logic [3:0]       valid;
  logic [WIDTH-1:0] entry [4];
  logic [3:0]       shifted_valid;
  logic [3:0]       load;

  assign shifted_valid = pop ? {1'b0, valid[3:1]} : valid;
  assign load = {4{push}} & ~shifted_valid & {shifted_valid[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 4'd0;
    end else begin
      valid <= shifted_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (load[i]) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
    if (load[3]) begin
      entry[3] <= push_data;
    end
  end

  assign head = entry[0];
  assign filled = valid[0];
  assign full = valid[3];

endmodule
