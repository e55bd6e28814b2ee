// Small FIFO of the writeback, head always in slot 0
module vrx_writeback_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        push_flag,
  input  logic [DEPTH-1:0]            keep,
  input  logic                        pop,
  output logic [WIDTH-1:0]            head,
  output logic                        filled,
  output logic                        full,
  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry,
  output logic [DEPTH-1:0]            flag
);

  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] stored_flag;
  logic [DEPTH-1:0] kept_flag;
  logic [DEPTH-1:0] shifted_flag;
  logic [DEPTH-1:0] load;

  assign shifted_valid = pop ? {1'b0, valid[DEPTH-1:1]} : valid;
  assign load = {DEPTH{push}} & ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};

  // Entry flags
  // A cycle without its entry's keep bit clears a flag at the clock edge. The
  // output is the stored flag, not yet masked by this cycle's keep, so a
  // user that needs the masked flag applies keep itself.
  assign flag = stored_flag;
  assign kept_flag = stored_flag & keep;
  assign shifted_flag = pop ? {1'b0, kept_flag[DEPTH-1:1]} : kept_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_flag <= '0;
    end else begin
      stored_flag <= (shifted_flag & ~load) | (load & {DEPTH{push_flag}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (load[i]) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
    if (load[DEPTH-1]) begin
      entry[DEPTH-1] <= push_data;
    end
  end

  assign head = entry[0];
  assign filled = valid[0];
  assign full = valid[DEPTH-1];

endmodule
