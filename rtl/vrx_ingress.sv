// AXI4-Stream slave that writes each packet into the staging FIFO and hands
// its record to the run tracker. Beats are written straight from the port
// register, and a packet always takes ceil(L/64) staging beats: a short one is
// padded with zero beats, while the extra beats of a long one and every beat
// of a packet of illegal length are discarded. rx_tready is decided a cycle
// ahead and keeps room for the beat already in flight.
module vrx_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ready_in,

  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic         rx_tlast,
  input  logic [21:0]  rx_tuser,

  output logic         stage_write,
  output logic [6:0]   stage_write_address,
  output logic [511:0] stage_write_data,
  output logic [7:0]   stage_write_pointer,
  input  logic [7:0]   stage_read_pointer,

  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [7:0]   pkt_queue,
  output logic [13:0]  pkt_length,

  output logic         count_drop_length,
  output logic         count_length_mismatch
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] STAGE = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;
  localparam logic [1:0] PAD = 2'd3;

  localparam logic [13:0] MAX_LENGTH = 14'd9216;

  logic         port_clk;
  logic         port_valid;
  logic         port_done;
  logic [511:0] port_data;
  logic         port_last;
  logic [21:0]  port_user;

  logic [1:0]   state;
  logic [1:0]   state_next;
  logic [7:0]   remaining;
  logic [7:0]   remaining_next;

  logic [3:0]   record_valid;
  logic [7:0]   record_queue [4];
  logic [13:0]  record_length [4];

  // Port register
  // It loads only while rx_tready is high, so a beat that cannot go on yet
  // waits here. port_done marks a beat that has already gone on.
  vrx_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rx_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_valid <= rx_tvalid;
    port_data <= rx_tdata;
    port_last <= rx_tlast;
    port_user <= rx_tuser;
  end

  // First beat decode
  logic [13:0] length;
  logic [7:0]  beats_after_first;
  logic        length_ok;

  assign length = port_user[21:8];
  assign beats_after_first = 8'((length - 14'd1) >> 6);
  assign length_ok = (length != 14'd0) && (length <= MAX_LENGTH);

  // Room in staging and in the record queue
  logic [7:0] staged_beats;
  logic [7:0] write_pointer;
  logic       beat_write;
  logic       stage_room;
  logic       record_room;

  // The count of staged beats is a register, loaded with one of two values
  // made from the scatter's pointer of the cycle before, so neither the
  // subtraction nor the pointer from across the block sits in front of the
  // write decision. A release seen a cycle late only makes staging look
  // fuller.
  logic [7:0] staged_if_idle;
  logic [7:0] staged_if_write;

  assign staged_if_idle = write_pointer - stage_read_pointer;
  assign staged_if_write = staged_if_idle + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_beats <= 8'd0;
    end else begin
      staged_beats <= beat_write ? staged_if_write : staged_if_idle;
    end
  end

  assign stage_room = ~staged_beats[7];
  assign record_room = ~record_valid[3];

  // Beat handling
  logic       beat_valid;
  logic       first_beat;
  logic       drop_packet;
  logic       stage_beat;
  logic       take;
  logic       pad_write;
  logic [7:0] beats_needed;
  logic       last_needed;
  logic       record_push;

  assign beat_valid = port_valid & ~port_done;
  assign first_beat = state == IDLE;
  assign drop_packet = first_beat & ~length_ok;
  assign stage_beat = (first_beat & length_ok) | (state == STAGE);
  assign take = beat_valid & (state != PAD) & (~stage_beat | (stage_room & (~first_beat | record_room)));
  assign pad_write = (state == PAD) & stage_room;
  assign beats_needed = first_beat ? beats_after_first : remaining - 8'd1;
  assign last_needed = beats_needed == 8'd0;
  assign record_push = take & first_beat & length_ok;

  always_comb begin
    state_next = state;
    remaining_next = remaining;
    if (take & stage_beat) begin
      remaining_next = beats_needed;
      if (last_needed) begin
        state_next = port_last ? IDLE : DISCARD;
      end else begin
        state_next = port_last ? PAD : STAGE;
      end
    end else if (take) begin
      state_next = port_last ? IDLE : DISCARD;
    end else if (pad_write) begin
      remaining_next = beats_needed;
      if (last_needed) begin
        state_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
    remaining <= remaining_next;
  end

  // Staging write, zeros while padding
  assign beat_write = (take & stage_beat) | pad_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
    end else if (beat_write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Transport register toward the staging SRAMs in the south-east. The
  // pointer that the scatter reads follows it, so a beat is announced only
  // once it is in the SRAM.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 1'b0;
      stage_write_pointer <= 8'd0;
    end else begin
      stage_write <= beat_write;
      stage_write_pointer <= write_pointer;
    end
    stage_write_address <= write_pointer[6:0];
    stage_write_data <= port_data & {512{state != PAD}};
  end

  // Ready for the next cycle
  // A beat accepted now is in the port register next cycle and must go on
  // then, so the checks keep room for one beat more than the next one.
  logic stage_margin;
  logic record_margin;
  logic beat_room;

  assign stage_margin = staged_beats < 8'd127;
  assign record_margin = ~record_valid[2];
  assign beat_room = (state_next == DISCARD) | (stage_margin & ((state_next == STAGE) | record_margin));

  always_ff @(posedge clk) begin
    rx_tready <= ~reset & ready_in & (state_next != PAD) & beat_room;
    port_done <= reset | (~rx_tready & (port_done | take));
  end

  // Packet record queue
  // The head sits in slot 0, so the run tracker reads the queue ID from a flop.
  logic        record_pop;
  logic [3:0]  shifted_valid;
  logic [7:0]  shifted_queue [4];
  logic [13:0] shifted_length [4];
  logic [3:0]  record_load;

  assign record_pop = record_valid[0] & pkt_ready;

  assign shifted_valid = record_pop ? {1'b0, record_valid[3:1]} : record_valid;
  assign record_load = {4{record_push}} & ~shifted_valid & {shifted_valid[2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shifted_queue[i] = record_pop ? record_queue[i+1] : record_queue[i];
      shifted_length[i] = record_pop ? record_length[i+1] : record_length[i];
    end
    shifted_queue[3] = record_queue[3];
    shifted_length[3] = record_length[3];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 4'd0;
    end else begin
      record_valid <= shifted_valid | record_load;
    end
    for (int i = 0; i < 4; i++) begin
      record_queue[i] <= record_load[i] ? port_user[7:0] : shifted_queue[i];
      record_length[i] <= record_load[i] ? length : shifted_length[i];
    end
  end

  assign pkt_valid = record_valid[0];
  assign pkt_queue = record_queue[0];
  assign pkt_length = record_length[0];

  // Event pulses
  always_ff @(posedge clk) begin
    count_drop_length <= ~reset & take & drop_packet;
    count_length_mismatch <= ~reset & take & stage_beat & (last_needed ^ port_last);
  end

endmodule
