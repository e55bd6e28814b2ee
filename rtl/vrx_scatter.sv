// Writes each packet, behind its 12-byte virtio-net header, into the packet's
// buffers on the DMA write channel, reading its staging beats along their
// links from the first beat's address and freeing each as it is loaded or
// dropped. The cut stage issues one output beat a cycle, up to the nearest end
// of the 64-byte block, the buffer or the stream, and keeps the last two
// staging beats in a window, with the header standing in for the beat before
// the first. The merge stage picks each byte from one of the two and rotates in
// steps of 8 bytes, and the shift stage rotates the rest. Used descriptor beats
// from the writeback take a slot of the cut stage.
module vrx_scatter (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [7:0]    cmd_queue,
  input  logic [13:0]   cmd_length,
  input  logic          cmd_drop,
  input  logic          cmd_expired,
  input  logic [6:0]    cmd_stage_address,
  input  logic [2:0]    cmd_count,
  input  logic          cmd_complete,
  input  logic [255:0]  cmd_buffer_address,
  input  logic [63:0]   cmd_buffer_length,
  input  logic [63:0]   cmd_buffer_id,
  input  logic [59:0]   cmd_used_address,
  input  logic          cmd_used_wrap,
  input  logic [10:0]   cmd_vector,
  input  logic [7:0]    cmd_coal_count,
  input  logic [15:0]   cmd_coal_timeout,
  input  logic [15:0]   cmd_wait_timeout,

  output logic          more_valid,
  input  logic          more_ready,
  output logic [7:0]    more_queue,
  output logic [13:0]   more_need,
  input  logic          more_reply_valid,
  input  logic [2:0]    more_reply_count,
  input  logic          more_reply_complete,
  input  logic [255:0]  more_reply_address,
  input  logic [63:0]   more_reply_length,
  input  logic [63:0]   more_reply_id,

  output logic          rollback_valid,
  input  logic          rollback_ready,
  output logic [7:0]    rollback_queue,

  output logic          stage_read,
  output logic [6:0]    stage_read_address,
  input  logic [511:0]  stage_read_data,
  output logic [6:0]    stage_link_lookup,
  output logic          stage_link_taken,
  input  logic          stage_link_valid,
  input  logic [6:0]    stage_link_next,
  output logic          stage_free,
  output logic [6:0]    stage_free_address,

  output logic          used_valid,
  input  logic          used_ready,
  output logic [7:0]    used_queue,
  output logic [59:0]   used_address,
  output logic [15:0]   used_id,
  output logic [15:0]   used_length,
  output logic          used_wrap,
  output logic [10:0]   used_vector,
  output logic [7:0]    used_coal_count,
  output logic [15:0]   used_coal_timeout,

  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [57:0]   wb_address,
  input  logic [511:0]  wb_data,
  input  logic [63:0]   wb_strobe,
  output logic          wb_taken,

  output logic          dmaw_valid,
  input  logic          dmaw_ready,
  output logic [57:0]   dmaw_addr,
  output logic [511:0]  dmaw_data,
  output logic [63:0]   dmaw_strb,

  output logic          count_drop_timeout,

  input  logic [7:0]    busy_queue,
  output logic          busy_payload
);

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_RUN     = 3'd1;
  localparam logic [2:0] PHASE_WAIT    = 3'd2;
  localparam logic [2:0] PHASE_REWRITE = 3'd3;
  localparam logic [2:0] PHASE_DROP    = 3'd4;

  // The header is the last 12 lanes of the beat before the packet's first
  localparam logic [5:0] HEADER_LANE = 6'd52;

  function automatic logic [13:0] saturate_length(input logic [15:0] length);
    saturate_length = (length[15:14] != 2'b00) ? 14'h3FFF : length[13:0];
  endfunction

  // Packet state
  logic [2:0]        phase;

  // A buffer takes at most 9,228 bytes of the stream, so its blocks cross at
  // most one 256-block boundary. The loop counts the low 8 bits with a wrap
  // flag, and the stages after it add the flag to the upper bits.
  logic [49:0]       block_upper;
  logic              block_wrapped;
  logic [7:0]        block_lower;
  logic [5:0]        lane;
  logic [6:0]        block_room;
  logic [13:0]       buffer_left;
  logic [14:0]       buffer_surplus;
  logic [13:0]       stream_left;
  logic [13:0]       buffer_start_left;
  logic [15:0]       buffer_id;
  logic [5:0]        piece_lane;
  logic [5:0]        piece_room;
  logic              in_header;
  logic [15:0]       buffer_count;
  logic              buffers_complete;

  logic [1:0]        list_count;
  logic [2:0][57:0]  list_block;
  logic [2:0][5:0]   list_lane;
  logic [2:0][13:0]  list_length;
  logic [2:0][15:0]  list_id;

  logic [7:0]        packet_queue;
  logic [59:0]       packet_used_address;
  logic              packet_used_wrap;
  logic [10:0]       packet_vector;
  logic [7:0]        packet_coal_count;
  logic [15:0]       packet_coal_timeout;
  logic [15:0]       packet_wait_timeout;
  logic              packet_open;
  logic              packet_admitted;

  logic [6:0]        head_address;
  logic              head_valid;
  logic [7:0]        load_left;
  logic              stage_valid;

  logic [58:0]       header10_block;
  logic [5:0]        header10_lane;
  logic [58:0]       header11_block;
  logic [5:0]        header11_lane;
  logic              header_adjacent;
  logic              rewrite_second;

  logic [3:0]        wait_prescale;
  logic [15:0]       wait_left;
  logic              more_outstanding;

  // Merge stage
  logic              merge_valid;
  logic [58:0]       merge_block;
  logic [5:0]        merge_lane;
  logic [6:0]        merge_count;
  logic [5:0]        merge_rotate;
  logic [63:0]       merge_low_lanes;
  logic [7:0]        merge_low_header;
  logic [7:0]        merge_high_header;
  logic [15:0]       merge_header_count;
  logic              merge_writeback;
  logic [7:0]        merge_queue;

  logic [511:0]      window_low;
  logic [511:0]      window_high;

  // Shift stage
  logic              shift_valid;
  logic [511:0]      shift_data;
  logic [58:0]       shift_block;
  logic [63:0]       shift_strobe;
  logic [2:0]        shift_amount;
  logic              shift_writeback;
  logic [7:0]        shift_queue;

  // Bytes of this beat
  logic              stream_fits_block;
  logic              buffer_fits_block;
  logic              stream_fits_buffer;
  logic              take_stream;
  logic              take_buffer;
  logic [6:0]        beat_bytes;
  logic              advance;
  logic              stream_advance;
  logic [5:0]        beat_rotate;

  // Buffer bytes left minus stream bytes left stays the same within a buffer,
  // so its sign replaces a 14-bit compare in the loop.
  assign stream_fits_block  = stream_left <= {7'd0, block_room};
  assign buffer_fits_block  = buffer_left <= {7'd0, block_room};
  assign stream_fits_buffer = ~buffer_surplus[14];

  assign take_stream    = stream_fits_block & stream_fits_buffer;
  assign take_buffer    = ~take_stream & buffer_fits_block;
  assign stream_advance = stream_left > {8'd0, piece_room};
  assign beat_rotate    = lane - piece_lane;

  // The beat loads the next staging beat when it runs past the current one
  always_comb begin
    if (take_stream) begin
      beat_bytes = stream_left[6:0];
      advance    = stream_advance;
    end else if (take_buffer) begin
      beat_bytes = buffer_left[6:0];
      advance    = buffer_left > {8'd0, piece_room};
    end else begin
      beat_bytes = block_room;
      advance    = block_room > {1'b0, piece_room};
    end
  end

  // Issue
  logic              run_phase;
  logic              rewrite_phase;
  logic              rewrite_last;
  logic              used_free;
  logic              merge_free;
  logic              shift_free;
  logic              beat_ready;
  logic              packet_loaded;
  logic              beat_token;
  logic              issue;
  logic              run_issue;
  logic              advance_taken;
  logic              token_issue;
  logic              writeback_inflight;
  logic              writeback_slot;
  logic              cmd_accept;

  assign run_phase     = phase == PHASE_RUN;
  assign rewrite_phase = phase == PHASE_REWRITE;
  assign rewrite_last  = rewrite_second | header_adjacent;
  assign used_free     = ~used_valid | used_ready;

  // A beat waits for the next staging beat while the packet has one unloaded,
  // whether it needs it or not, so that issue does not wait for advance
  assign packet_loaded = load_left == 8'd0;
  assign beat_ready    = (run_phase & (stage_valid | packet_loaded)) | rewrite_phase;
  assign beat_token    = run_phase ? (take_stream & ~packet_open) : rewrite_last;

  // Every beat waits for a free used register, so that issue does not wait for
  // the beat's own decode
  assign issue         = beat_ready & merge_free & used_free & ~writeback_slot;
  assign run_issue     = issue & run_phase;
  assign advance_taken = run_issue & advance;
  assign token_issue   = issue & beat_token;

  // A writeback beat takes the cut stage's slot ahead of any packet beat. Its
  // used descriptor left after the packet's last beat issued, so the pipeline
  // order keeps it behind that payload.
  assign writeback_inflight = merge_valid & merge_writeback;
  assign writeback_slot     = wb_valid & ~writeback_inflight & ~reset;

  // A command loads in the cycle that issues the last beat of the packet before,
  // so cmd_ready is decoded from that beat in the same cycle.
  logic              payload_done;
  logic              rewrite_done;
  logic              last_issue;

  assign payload_done = run_phase & take_stream & ~packet_open & (stage_valid | packet_loaded);
  assign rewrite_done = rewrite_phase & rewrite_last;
  assign last_issue   = (payload_done | rewrite_done) & merge_free & used_free & ~writeback_slot;
  assign cmd_ready    = ~reset & ((phase == PHASE_IDLE) | last_issue);
  assign cmd_accept   = cmd_valid & cmd_ready;

  // Next beat
  logic [13:0]       stream_after_block;
  logic [13:0]       stream_after_buffer;
  logic [13:0]       buffer_after_block;
  logic              buffer_switch;
  logic              enter_wait;
  logic              reply_taken;
  logic              reply_load;
  logic              timeout_now;
  logic              drop_done;
  logic [15:0]       wait_timeout;
  logic [15:0]       wait_limit;
  logic              wait_expired;
  logic              wait_ending;
  logic              retry_request;
  logic              start_request;
  logic [7:0]        packet_beats;

  assign stream_after_block  = stream_left - {7'd0, block_room};
  assign stream_after_buffer = 14'(15'd0 - buffer_surplus);
  assign buffer_after_block  = buffer_left - {7'd0, block_room};

  assign buffer_switch = run_issue & take_buffer;
  assign reply_taken   = more_reply_valid & more_outstanding;
  assign reply_load    = reply_taken & (phase == PHASE_WAIT) & (more_reply_count != 3'd0);
  assign enter_wait    = (cmd_accept & ~cmd_drop & (cmd_count == 3'd0)) | (buffer_switch & (list_count == 2'd0));

  assign wait_timeout  = cmd_accept ? cmd_wait_timeout : packet_wait_timeout;
  assign wait_limit    = (wait_timeout == 16'd0) ? 16'd1 : wait_timeout;
  assign wait_expired  = wait_left == 16'd0;
  // No retry in the cycle that the timer runs out, so the drop comes on time
  assign wait_ending   = (wait_prescale == 4'hF) & (wait_left == 16'd1);
  assign start_request = enter_wait & ~(cmd_accept ? cmd_complete : buffers_complete);
  assign retry_request = (phase == PHASE_WAIT) & (wait_prescale[2:0] == 3'd7) & ~more_valid & ~more_outstanding & ~wait_expired & ~wait_ending & ~buffers_complete;
  assign timeout_now   = (phase == PHASE_WAIT) & wait_expired & ~more_valid & ~more_outstanding;

  assign packet_beats  = 8'(({1'b0, cmd_length} + 15'd63) >> 6);

  logic [13:0]       command_length;
  logic [13:0]       command_stream;
  logic [13:0]       reply_length;

  assign command_length = saturate_length(cmd_buffer_length[15:0]);
  assign command_stream = cmd_length + 14'd12;
  assign reply_length   = saturate_length(more_reply_length[15:0]);

  logic              cut_write;
  logic              cut_clk;

  // The data path selects by phase and by the beat's decode alone, so the late
  // issue and cmd_accept reach only the clock gate. The last beat of a packet
  // writes nothing here, since its buffer ID and length still serve the rewrite.
  assign cut_write = cmd_accept | reply_load | (run_issue & ~take_stream);

  vrx_clock_gate u_cut_gate (
    .clk         (clk),
    .enable      (cut_write),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    if (run_phase & ~take_stream) begin
      if (take_buffer) begin
        block_upper       <= list_block[0][57:8];
        block_wrapped     <= 1'b0;
        block_lower       <= list_block[0][7:0];
        lane              <= list_lane[0];
        block_room        <= 7'd64 - {1'b0, list_lane[0]};
        buffer_left       <= list_length[0];
        buffer_surplus    <= {1'b0, list_length[0]} + buffer_surplus;
        buffer_start_left <= stream_after_buffer;
        buffer_id         <= list_id[0];
        stream_left       <= stream_after_buffer;
        piece_lane        <= piece_lane + buffer_left[5:0];
        piece_room        <= piece_room - buffer_left[5:0];
      end else begin
        block_wrapped     <= block_wrapped | (&block_lower);
        block_lower       <= block_lower + 8'd1;
        lane              <= 6'd0;
        block_room        <= 7'd64;
        buffer_left       <= buffer_after_block;
        stream_left       <= stream_after_block;
        piece_lane        <= piece_lane - lane;
        piece_room        <= beat_rotate;
      end
      in_header <= in_header & ~advance;
    end else if (phase == PHASE_WAIT) begin
      block_upper       <= more_reply_address[63:14];
      block_wrapped     <= 1'b0;
      block_lower       <= more_reply_address[13:6];
      lane              <= more_reply_address[5:0];
      block_room        <= 7'd64 - {1'b0, more_reply_address[5:0]};
      buffer_left       <= reply_length;
      buffer_surplus    <= {1'b0, reply_length} - {1'b0, stream_left};
      buffer_start_left <= stream_left;
      buffer_id         <= more_reply_id[15:0];
    end else begin
      block_upper       <= cmd_buffer_address[63:14];
      block_wrapped     <= 1'b0;
      block_lower       <= cmd_buffer_address[13:6];
      lane              <= cmd_buffer_address[5:0];
      block_room        <= 7'd64 - {1'b0, cmd_buffer_address[5:0]};
      buffer_left       <= command_length;
      buffer_surplus    <= {1'b0, command_length} - {1'b0, command_stream};
      stream_left       <= command_stream;
      buffer_start_left <= command_stream;
      buffer_id         <= cmd_buffer_id[15:0];
      piece_lane        <= HEADER_LANE;
      piece_room        <= 6'd0 - HEADER_LANE;
      in_header         <= 1'b1;
    end
  end

  // Phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else if (cmd_accept) begin
      if (cmd_drop) begin
        phase <= PHASE_DROP;
      end else if (cmd_count == 3'd0) begin
        phase <= PHASE_WAIT;
      end else begin
        phase <= PHASE_RUN;
      end
    end else if (run_issue & take_stream) begin
      phase <= packet_open ? PHASE_REWRITE : PHASE_IDLE;
    end else if (enter_wait) begin
      phase <= PHASE_WAIT;
    end else if (reply_load) begin
      phase <= PHASE_RUN;
    end else if (timeout_now) begin
      phase <= PHASE_DROP;
    end else if (rewrite_phase & issue & rewrite_last) begin
      phase <= PHASE_IDLE;
    end else if ((phase == PHASE_DROP) & drop_done) begin
      phase <= PHASE_IDLE;
    end
  end

  // Buffer list
  logic              list_write;
  logic              list_clk;

  assign list_write = cmd_accept | reply_load | buffer_switch;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_count <= 2'd0;
    end else if (cmd_accept) begin
      list_count <= (cmd_count == 3'd0) ? 2'd0 : 2'(cmd_count - 3'd1);
    end else if (reply_load) begin
      list_count <= 2'(more_reply_count - 3'd1);
    end else if (buffer_switch & (list_count != 2'd0)) begin
      list_count <= list_count - 2'd1;
    end
  end

  vrx_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_write),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // Buffers 1 to 3 of a command or reply, since buffer 0 goes straight to the cut
  always_ff @(posedge list_clk) begin
    if (run_phase & ~take_stream) begin
      list_block[0]  <= list_block[1];
      list_lane[0]   <= list_lane[1];
      list_length[0] <= list_length[1];
      list_id[0]     <= list_id[1];
      list_block[1]  <= list_block[2];
      list_lane[1]   <= list_lane[2];
      list_length[1] <= list_length[2];
      list_id[1]     <= list_id[2];
    end else if (phase == PHASE_WAIT) begin
      for (int k = 0; k < 3; k++) begin
        list_block[k]  <= more_reply_address[64 * (k + 1) + 6 +: 58];
        list_lane[k]   <= more_reply_address[64 * (k + 1) +: 6];
        list_length[k] <= saturate_length(more_reply_length[16 * (k + 1) +: 16]);
        list_id[k]     <= more_reply_id[16 * (k + 1) +: 16];
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        list_block[k]  <= cmd_buffer_address[64 * (k + 1) + 6 +: 58];
        list_lane[k]   <= cmd_buffer_address[64 * (k + 1) +: 6];
        list_length[k] <= saturate_length(cmd_buffer_length[16 * (k + 1) +: 16]);
        list_id[k]     <= cmd_buffer_id[16 * (k + 1) +: 16];
      end
    end
  end

  // Packet registers
  logic              packet_clk;

  vrx_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (cmd_accept),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_queue        <= cmd_queue;
    packet_used_address <= cmd_used_address;
    packet_used_wrap    <= cmd_used_wrap;
    packet_vector       <= cmd_vector;
    packet_coal_count   <= cmd_coal_count;
    packet_coal_timeout <= cmd_coal_timeout;
    packet_wait_timeout <= cmd_wait_timeout;
    packet_open         <= ~cmd_complete;
    packet_admitted     <= ~cmd_drop;
  end

  // Buffer count for num_buffers
  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      buffer_count     <= {13'd0, cmd_count};
      buffers_complete <= cmd_complete;
    end else if (reply_taken) begin
      buffer_count     <= buffer_count + {13'd0, more_reply_count};
      buffers_complete <= buffers_complete | more_reply_complete;
    end
  end

  // Wait for more buffers
  always_ff @(posedge clk) begin
    if (enter_wait) begin
      wait_prescale <= 4'd0;
      wait_left     <= wait_limit;
    end else if (phase == PHASE_WAIT) begin
      wait_prescale <= wait_prescale + 4'd1;
      if ((wait_prescale == 4'hF) & ~wait_expired) begin
        wait_left <= wait_left - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      more_valid       <= 1'b0;
      more_outstanding <= 1'b0;
    end else begin
      if (start_request | retry_request) begin
        more_valid <= 1'b1;
      end else if (more_ready) begin
        more_valid <= 1'b0;
      end
      if (more_valid & more_ready) begin
        more_outstanding <= 1'b1;
      end else if (more_reply_valid) begin
        more_outstanding <= 1'b0;
      end
    end
  end

  assign more_queue = packet_queue;
  assign more_need  = stream_left;

  // Timeout and rollback
  always_ff @(posedge clk) begin
    if (reset) begin
      rollback_valid     <= 1'b0;
      count_drop_timeout <= 1'b0;
    end else begin
      if (timeout_now) begin
        rollback_valid <= 1'b1;
      end else if (rollback_ready) begin
        rollback_valid <= 1'b0;
      end
      // A packet dropped while parked past its wait timeout counts here too
      count_drop_timeout <= timeout_now | (cmd_accept & cmd_drop & cmd_expired);
    end
  end

  assign rollback_queue = packet_queue;

  // Staging reads
  // head_address is the next beat to load while head_valid is set, and
  // otherwise the last beat loaded, whose link is followed as soon as the
  // ingress writes the next beat. Staging read data is valid only in the
  // cycle after the read, so the head beat is read again in every cycle
  // until the window takes it.
  logic              drop_step;
  logic              follow;
  logic              head_last;
  logic              head_again;

  assign drop_step  = (phase == PHASE_DROP) & head_valid;
  assign follow     = ~head_valid & ~packet_loaded & stage_link_valid;
  assign head_last  = head_valid ? (load_left == 8'd1) : packet_loaded;
  assign head_again = head_valid & ~advance_taken;
  assign drop_done  = packet_loaded & ~rollback_valid;

  // A command is accepted only once the packet before has no beat left to
  // read, so the new packet's first beat takes the read port then.
  assign stage_link_lookup  = head_address;
  assign stage_read_address = head_again ? head_address : (head_last ? cmd_stage_address : stage_link_next);
  assign stage_read         = head_again ? (phase != PHASE_DROP)
                                         : (head_last ? (cmd_accept & ~cmd_drop)
                                                      : ((phase != PHASE_DROP) & stage_link_valid));

  // Staging drops a link once it has been followed, since the ingress may
  // link a freed beat to itself. The drop is asked in every cycle of the
  // wait, which clears nothing until the link is there, so it comes from
  // flops and not through the lookup.
  assign stage_link_taken   = ~head_valid & ~packet_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      load_left   <= 8'd0;
      stage_valid <= 1'b0;
    end else begin
      if (cmd_accept) begin
        head_address <= cmd_stage_address;
        head_valid   <= 1'b1;
        load_left    <= packet_beats;
      end else if (advance_taken | drop_step) begin
        if (stage_link_valid) begin
          head_address <= stage_link_next;
        end
        head_valid <= stage_link_valid;
        load_left  <= load_left - 8'd1;
      end else if (follow) begin
        head_address <= stage_link_next;
        head_valid   <= 1'b1;
      end
      stage_valid <= stage_read;
    end
  end

  // A beat is freed once the window has taken it or the drop has passed it
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_free <= 1'b0;
    end else begin
      stage_free <= advance_taken | drop_step;
    end
    stage_free_address <= head_address;
  end

  // Header bytes 10 and 11, for the num_buffers rewrite
  logic [7:0]        header_reach;
  logic              header10_here;
  logic              header11_here;
  logic              record10;
  logic              record11;
  logic              header10_clk;
  logic              header11_clk;

  // A header piece with piece_lane 0 has been used up
  assign header_reach  = {2'd0, piece_lane} + {1'b0, beat_bytes};
  assign header10_here = in_header & (piece_lane != 6'd0) & (piece_lane <= 6'd62) & (header_reach > 8'd62);
  assign header11_here = in_header & (piece_lane != 6'd0) & (header_reach > 8'd63);
  assign record10      = run_issue & header10_here;
  assign record11      = run_issue & header11_here;

  vrx_clock_gate u_header10_gate (
    .clk         (clk),
    .enable      (record10),
    .test_enable (scan_en),
    .gated_clk   (header10_clk)
  );

  always_ff @(posedge header10_clk) begin
    header10_block  <= {block_upper, block_wrapped, block_lower};
    header10_lane   <= beat_rotate + 6'd62;
    header_adjacent <= header11_here;
  end

  vrx_clock_gate u_header11_gate (
    .clk         (clk),
    .enable      (record11),
    .test_enable (scan_en),
    .gated_clk   (header11_clk)
  );

  always_ff @(posedge header11_clk) begin
    header11_block <= {block_upper, block_wrapped, block_lower};
    header11_lane  <= beat_rotate + 6'd63;
  end

  always_ff @(posedge clk) begin
    if (reset | cmd_accept) begin
      rewrite_second <= 1'b0;
    end else if (rewrite_phase & issue) begin
      rewrite_second <= 1'b1;
    end
  end

  // Beat fields
  logic [58:0]       cut_block;
  logic [5:0]        cut_lane;
  logic [6:0]        cut_count;
  logic [5:0]        cut_rotate;
  logic              cut_low_select;
  logic [63:0]       cut_low_lanes;
  logic              cut_low_header;
  logic              cut_high_header;
  logic [7:0]        cut_low_group_header;
  logic [7:0]        cut_high_group_header;

  // A rewrite beat carries the header piece alone and turns its lane 62 or 63
  // onto the recorded byte
  always_comb begin
    if (rewrite_phase) begin
      cut_block       = rewrite_second ? header11_block : header10_block;
      cut_lane        = rewrite_second ? header11_lane : header10_lane;
      cut_count       = rewrite_last & ~rewrite_second ? 7'd2 : 7'd1;
      cut_rotate      = rewrite_second ? header11_lane + 6'd1 : header10_lane + 6'd2;
      cut_low_select  = 1'b0;
      cut_low_header  = 1'b0;
      cut_high_header = 1'b1;
    end else begin
      cut_block       = {block_upper, block_wrapped, block_lower};
      cut_lane        = lane;
      cut_count       = beat_bytes;
      cut_rotate      = beat_rotate;
      cut_low_select  = advance & (piece_lane != 6'd0);
      cut_low_header  = advance & in_header;
      cut_high_header = ~advance & in_header;
    end
  end

  // Lanes at or above piece_lane come from the older staging beat
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      cut_low_lanes[i] = cut_low_select & (6'(i) >= piece_lane);
    end
  end

  // Header selects, one copy for each 8-byte group of the merged beat
  // A single header flop drove all 512 bits of the merge and was the worst
  // setup path of run 014. Each copy is also qualified by its own group's
  // lane selects, which changes no merged byte but keeps synthesis from
  // merging the copies back into one flop.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      cut_low_group_header[g] = cut_low_header & (|cut_low_lanes[8 * g +: 8]);
      cut_high_group_header[g] = cut_high_header & ~(&cut_low_lanes[8 * g +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else if (merge_free) begin
      merge_valid <= issue | writeback_slot;
    end
  end

  logic              merge_clk;

  vrx_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_free),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_block        <= cut_block;
    merge_lane         <= cut_lane;
    merge_count        <= cut_count;
    merge_rotate       <= cut_rotate;
    merge_low_lanes    <= cut_low_lanes;
    merge_low_header   <= cut_low_group_header;
    merge_high_header  <= cut_high_group_header;
    merge_header_count <= buffer_count;
    merge_writeback    <= writeback_slot;
    merge_queue        <= packet_queue;
  end

  // Staging window
  logic              window_clk;

  vrx_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance_taken),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_low  <= window_high;
    window_high <= stage_read_data;
  end

  // Merge stage
  logic [511:0]      header_word;
  logic [511:0]      low_data;
  logic [511:0]      high_data;
  logic [511:0]      merged_data;
  logic [511:0]      coarse_data;

  assign header_word = {merge_header_count, 496'd0};

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      low_data[64 * g +: 64] = merge_low_header[g] ? header_word[64 * g +: 64] : window_low[64 * g +: 64];
      high_data[64 * g +: 64] = merge_high_header[g] ? header_word[64 * g +: 64] : window_high[64 * g +: 64];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      merged_data[8 * i +: 8] = merge_low_lanes[i] ? low_data[8 * i +: 8] : high_data[8 * i +: 8];
    end
  end

  vrx_scatter_rotate #(
    .STEP_BYTES (8)
  ) u_coarse_rotate (
    .data_in  (merged_data),
    .amount   (merge_rotate[5:3]),
    .data_out (coarse_data)
  );

  // Shift stage
  logic              shift_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else if (shift_free) begin
      shift_valid <= merge_valid;
    end
  end

  vrx_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_free),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  logic [6:0]        merge_stop;
  logic [63:0]       merge_strobe;

  assign merge_stop = {1'b0, merge_lane} + merge_count;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      merge_strobe[j] = (7'(j) >= {1'b0, merge_lane}) & (7'(j) < merge_stop);
    end
  end

  // The writeback beat is taken as it enters the shift stage
  assign wb_ready = writeback_inflight & shift_free;

  // The upper block address takes its wrap in two halves, the lower one here
  // and the carry in the shift stage, since 50 bits of carry do not fit beside
  // the rotation in one cycle.
  logic [25:0]       merge_upper_low;

  assign merge_upper_low = {1'b0, merge_block[33:9]} + {25'd0, merge_block[8]};

  always_ff @(posedge shift_clk) begin
    if (merge_writeback) begin
      shift_data   <= wb_data;
      shift_block  <= {wb_address[57:33], 1'b0, wb_address[32:0]};
      shift_strobe <= wb_strobe;
      shift_amount <= 3'd0;
    end else begin
      shift_data   <= coarse_data;
      shift_block  <= {merge_block[58:34], merge_upper_low, merge_block[7:0]};
      shift_strobe <= merge_strobe;
      shift_amount <= merge_rotate[2:0];
    end
    shift_writeback <= merge_writeback;
    shift_queue     <= merge_queue;
  end

  logic [511:0]      fine_data;

  vrx_scatter_rotate #(
    .STEP_BYTES (1)
  ) u_fine_rotate (
    .data_in  (shift_data),
    .amount   (shift_amount),
    .data_out (fine_data)
  );

  logic              port_ready;
  logic              port_busy;

  assign shift_free = ~shift_valid | port_ready;
  assign merge_free = ~merge_valid | shift_free;

  vrx_scatter_port u_port (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (shift_valid),
    .in_ready        (port_ready),
    .in_address      ({shift_block[58:34] + {24'd0, shift_block[33]}, shift_block[32:0]}),
    .in_data         (fine_data),
    .in_strobe       (shift_strobe),
    .in_writeback    (shift_writeback),
    .in_queue        (shift_queue),
    .dmaw_valid      (dmaw_valid),
    .dmaw_ready      (dmaw_ready),
    .dmaw_addr       (dmaw_addr),
    .dmaw_data       (dmaw_data),
    .dmaw_strb       (dmaw_strb),
    .writeback_taken (wb_taken),
    .busy_queue      (busy_queue),
    .busy            (port_busy)
  );

  // Used descriptor
  logic              used_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      used_valid <= 1'b0;
    end else if (token_issue) begin
      used_valid <= 1'b1;
    end else if (used_ready) begin
      used_valid <= 1'b0;
    end
  end

  vrx_clock_gate u_used_gate (
    .clk         (clk),
    .enable      (token_issue),
    .test_enable (scan_en),
    .gated_clk   (used_clk)
  );

  always_ff @(posedge used_clk) begin
    used_queue        <= packet_queue;
    used_address      <= packet_used_address;
    used_id           <= buffer_id;
    used_length       <= {2'd0, buffer_start_left};
    used_wrap         <= packet_used_wrap;
    used_vector       <= packet_vector;
    used_coal_count   <= packet_coal_count;
    used_coal_timeout <= packet_coal_timeout;
  end

  // Queue lookup for QSTATE.BUSY
  // An admitted packet is looked up here until its used descriptor goes to
  // the writeback. Its payload beats are looked up until dmaw takes them,
  // because a packet dropped on its wait timeout leaves beats in the
  // pipeline with no used descriptor behind them.
  logic              packet_busy;
  logic              used_busy;
  logic              merge_busy;
  logic              shift_busy;

  assign packet_busy  = (phase != PHASE_IDLE) & packet_admitted & (packet_queue == busy_queue);
  assign used_busy    = used_valid & (used_queue == busy_queue);
  assign merge_busy   = merge_valid & ~merge_writeback & (merge_queue == busy_queue);
  assign shift_busy   = shift_valid & ~shift_writeback & (shift_queue == busy_queue);
  assign busy_payload = packet_busy | used_busy | merge_busy | shift_busy | port_busy;

endmodule
