// AXI4-Stream slave that writes each packet into staging and hands its record,
// with the address of its first beat, to the run tracker. Every beat takes a
// free staging beat chosen a cycle ahead, is linked to the beat before it in
// its packet, and is freed again by the scatter in any order. A packet always
// takes ceil(L/64) staging beats: a short one is padded with zero beats, while
// the extra beats of a long one and every beat of a packet of illegal length
// are discarded. rx_tready is decided a cycle ahead and keeps room for the
// beat already in flight.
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
  output logic         stage_link,
  output logic [6:0]   stage_link_address,
  input  logic         stage_free,
  input  logic [6:0]   stage_free_address,
  output logic         stage_empty,

  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [7:0]   pkt_queue,
  output logic [13:0]  pkt_length,
  output logic [6:0]   pkt_stage_address,

  output logic         count_drop_length,
  output logic         count_length_mismatch,

  input  logic [7:0]   busy_queue_early,
  output logic         busy_ingress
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
  logic [6:0]   record_address [4];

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
  logic       beat_write;
  logic       stage_room;
  logic       record_room;

  // Staged beats are counted as they are taken and freed, so the count
  // matches the free map in every cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_beats <= 8'd0;
    end else begin
      staged_beats <= staged_beats + 8'(beat_write) - 8'(stage_free);
    end
  end

  assign stage_empty = staged_beats == 8'd0;
  assign record_room = ~record_valid[3];

  // Free map and the next beat to take
  // The choice is registered, so the beat taken in this cycle is left out of
  // the next choice, and a beat freed now is seen a cycle later. The beat
  // before the next one may be taken again once the scatter has freed it.
  // The beat is then linked to itself, and staging drops that link when the
  // scatter follows it, so a packet gets through with a single free beat.
  logic [127:0] beat_free;
  logic [127:0] free_candidates;
  logic         free_found;
  logic [6:0]   free_first;
  logic         take_valid;
  logic [6:0]   take_address;
  logic [6:0]   previous_address;

  always_comb begin
    free_candidates = beat_free;
    if (beat_write) begin
      free_candidates[take_address] = 1'b0;
    end
    free_found = 1'b0;
    free_first = 7'd0;
    for (int b = 127; b >= 0; b--) begin
      if (free_candidates[b]) begin
        free_found = 1'b1;
        free_first = 7'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_free <= '1;
      take_valid <= 1'b0;
    end else begin
      if (beat_write) begin
        beat_free[take_address] <= 1'b0;
      end
      if (stage_free) begin
        beat_free[stage_free_address] <= 1'b1;
      end
      take_valid <= free_found;
    end
    take_address <= free_first;
  end

  assign stage_room = take_valid;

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
  // Every beat after the first of a packet is linked to the beat before it.
  assign beat_write = (take & stage_beat) | pad_write;

  always_ff @(posedge clk) begin
    if (beat_write) begin
      previous_address <= take_address;
    end
  end

  // Transport register toward the staging SRAMs in the south-east
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 1'b0;
      stage_link <= 1'b0;
    end else begin
      stage_write <= beat_write;
      stage_link <= beat_write & ~first_beat;
    end
    stage_write_address <= take_address;
    stage_link_address <= previous_address;
    stage_write_data <= port_data & {512{state != PAD}};
  end

  // Ready for the next cycle
  // A beat accepted now is in the port register next cycle and must go on
  // then. free_found already leaves out the beat taken now, so it is the
  // room for that beat.
  logic record_margin;
  logic beat_room;

  assign record_margin = ~record_valid[2];
  assign beat_room = (state_next == DISCARD) | (free_found & ((state_next == STAGE) | record_margin));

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
  logic [6:0]  shifted_address [4];
  logic [3:0]  record_load;

  assign record_pop = record_valid[0] & pkt_ready;

  assign shifted_valid = record_pop ? {1'b0, record_valid[3:1]} : record_valid;
  assign record_load = {4{record_push}} & ~shifted_valid & {shifted_valid[2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shifted_queue[i] = record_pop ? record_queue[i+1] : record_queue[i];
      shifted_length[i] = record_pop ? record_length[i+1] : record_length[i];
      shifted_address[i] = record_pop ? record_address[i+1] : record_address[i];
    end
    shifted_queue[3] = record_queue[3];
    shifted_length[3] = record_length[3];
    shifted_address[3] = record_address[3];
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
      record_address[i] <= record_load[i] ? take_address : shifted_address[i];
    end
  end

  assign pkt_valid = record_valid[0];
  assign pkt_queue = record_queue[0];
  assign pkt_length = record_length[0];
  assign pkt_stage_address = record_address[0];

  // Event pulses
  always_ff @(posedge clk) begin
    count_drop_length <= ~reset & take & drop_packet;
    count_length_mismatch <= ~reset & take & stage_beat & (last_needed ^ port_last);
  end

  // Queue lookup for QSTATE.BUSY
  // The match is registered against the queue that reaches the run
  // tracker's loop in the next cycle, so the loop sees this unit's packets
  // as they were a cycle earlier. A packet leaves here only for the run
  // tracker, which looks it up from that edge on, or for a drop, so none
  // is missed.
  // While a short packet is padded, the beat in the port register is
  // already the next packet's first beat.
  logic       port_first;
  logic       port_match;
  logic [3:0] record_match;

  assign port_first = beat_valid & ((state == IDLE) | (state == PAD));
  assign port_match = port_first & (port_user[7:0] == busy_queue_early);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      record_match[i] = record_valid[i] & (record_queue[i] == busy_queue_early);
    end
  end

  always_ff @(posedge clk) begin
    busy_ingress <= port_match | (|record_match);
  end

endmodule
