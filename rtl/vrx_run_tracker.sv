// Per-queue state of the block. Every operation on a queue (packet, more
// buffers, rollback, completion, doorbell, register access) passes one
// pipeline, and the queue's ring state changes in one stage only, the loop,
// where the context cache is matched, buffers are taken from the window and
// the run is opened or closed. A packet whose window is empty while refills
// are on their way is parked, later packets of its queue park behind it, and
// parked packets issue again, ahead of new ones, once their queue has buffers.
// Configuration and evicted ring state live in two single-port SRAMs that
// every operation reads when it issues.
module vrx_run_tracker #(
  parameter int CACHE_ENTRIES = 12,
  parameter int PARK_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         reset,

  output logic         init_done,
  output logic         flush_valid,
  output logic [7:0]   flush_queue,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [7:0]   pkt_queue,
  input  logic [13:0]  pkt_length,
  input  logic [6:0]   pkt_stage_address,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [7:0]   cmd_queue,
  output logic [13:0]  cmd_length,
  output logic         cmd_drop,
  output logic         cmd_expired,
  output logic [6:0]   cmd_stage_address,
  output logic [2:0]   cmd_count,
  output logic         cmd_complete,
  output logic [255:0] cmd_buffer_address,
  output logic [63:0]  cmd_buffer_length,
  output logic [63:0]  cmd_buffer_id,
  output logic [59:0]  cmd_used_address,
  output logic         cmd_used_wrap,
  output logic [10:0]  cmd_vector,
  output logic [7:0]   cmd_coal_count,
  output logic [15:0]  cmd_coal_timeout,
  output logic [15:0]  cmd_wait_timeout,

  input  logic         more_valid,
  output logic         more_ready,
  input  logic [7:0]   more_queue,
  input  logic [13:0]  more_need,
  output logic         more_reply_valid,
  output logic [2:0]   more_reply_count,
  output logic         more_reply_complete,
  output logic [255:0] more_reply_address,
  output logic [63:0]  more_reply_length,
  output logic [63:0]  more_reply_id,

  input  logic         rollback_valid,
  output logic         rollback_ready,
  input  logic [7:0]   rollback_queue,

  output logic         refill_valid,
  input  logic         refill_ready,
  output logic [7:0]   refill_queue,
  output logic [1:0]   refill_gen,
  output logic [59:0]  refill_address,
  output logic [2:0]   refill_count,
  output logic [2:0]   refill_claim,
  output logic [7:0]   refill_seq,
  output logic         refill_wrap,

  input  logic         fetched_valid,
  output logic         fetched_ready,
  input  logic [7:0]   fetched_queue,
  input  logic [1:0]   fetched_gen,
  input  logic [2:0]   fetched_claimed,
  input  logic [2:0]   fetched_available,
  input  logic         fetched_short,
  input  logic         fetched_error,

  output logic         window_read,
  output logic [7:0]   window_read_queue,
  input  logic [511:0] window_read_data,

  input  logic         doorbell_valid,
  output logic         doorbell_ready,
  input  logic [7:0]   doorbell_queue,

  input  logic         qreg_valid,
  output logic         qreg_ready,
  input  logic         qreg_write,
  input  logic [7:0]   qreg_queue,
  input  logic [2:0]   qreg_offset,
  input  logic [31:0]  qreg_write_data,
  input  logic [3:0]   qreg_strobe,
  output logic         qreg_done,
  output logic [31:0]  qreg_read_data,

  output logic         evict_valid,
  output logic [7:0]   evict_queue,

  output logic         count_rx_packet,
  output logic         count_drop_disabled,
  output logic         count_drop_empty,

  output logic [7:0]   busy_queue,
  output logic [7:0]   busy_queue_early,
  input  logic         busy_ingress,
  input  logic         busy_payload,
  input  logic         busy_used,
  input  logic         busy_reads
);

  localparam int VICTIMS = 8;
  localparam int COMMANDS = 4;
  localparam int REFILLS = 8;

  localparam logic [2:0] OP_PACKET = 3'd0;
  localparam logic [2:0] OP_MORE = 3'd1;
  localparam logic [2:0] OP_ROLLBACK = 3'd2;
  localparam logic [2:0] OP_FETCHED = 3'd3;
  localparam logic [2:0] OP_DOORBELL = 3'd4;
  localparam logic [2:0] OP_QREG = 3'd5;
  localparam logic [2:0] OP_REFILL = 3'd6;

  localparam logic [2:0] NOT_COVERED = 3'd7;

  localparam int ENTRY_BITS = $clog2(CACHE_ENTRIES);
  localparam int SLOT_BITS = $clog2(PARK_ENTRIES);

  typedef struct packed {
    logic        error;
    logic        empty;
    logic        doorbell;
    logic [1:0]  gen;
    logic [2:0]  reach;
    logic        wrap;
    logic [14:0] pos;
    logic [2:0]  fill;
    logic [7:0]  seq;
  } ring_t;

  typedef struct packed {
    logic [15:0] wait_timeout;
    logic [15:0] coal_timeout;
    logic [7:0]  coal_count;
    logic [10:0] vector;
    logic        enable;
    logic [15:0] size;
    logic [59:0] base;
  } config_t;

  typedef struct packed {
    logic        open;
    logic [7:0]  run_seq;
    logic [14:0] run_pos;
    logic        run_wrap;
    ring_t       ring;
  } entry_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  queue_id;
    logic [13:0] length;
    logic [6:0]  stage_address;
    logic        parked;
    logic        expired;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]  gen;
    logic [2:0]  claimed;
    logic [2:0]  available;
    logic        short_read;
    logic        error;
    logic        write;
    logic [2:0]  offset;
    logic [31:0] data;
    logic [3:0]  strobe;
  } op_t;

  typedef struct packed {
    logic [63:0] address;
    logic [15:0] length;
    logic [15:0] id;
  } buffer_t;

  // Valid slots from the head whose stored sequence numbers match, up to the
  // first that does not
  function automatic logic [2:0] usable_count(logic [7:0] seq, logic [2:0] fill, logic [7:0] tag [4]);
    logic [2:0] count;
    logic       run;
    count = 3'd0;
    run = 1'b1;
    for (int i = 0; i < 4; i++) begin
      run = run & (3'(i) < fill) & (tag[(int'(seq[1:0]) + i) % 4] == seq + 8'(i));
      count = count + 3'(run);
    end
    return count;
  endfunction

  localparam ring_t RING_INITIAL = '{error: 1'b0, empty: 1'b1, doorbell: 1'b0, gen: 2'd0, reach: 3'd0,
                                     wrap: 1'b1, pos: 15'd0, fill: 3'd0, seq: 8'd0};

  // Context sweep
  logic [8:0] sweep_count;
  logic       sweep_write;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_count <= 9'd0;
    end else if (~sweep_count[8]) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // The sweep also writes address 0 while reset is held, which the sweep
  // after reset writes again. Gating it with reset put the reset register's
  // fanout in front of every window SRAM's write data (run 019).
  assign init_done = sweep_count[8];
  assign sweep_write = ~sweep_count[8];
  assign sweep_address = sweep_count[7:0];

  // Packet queue
  // Entries stay until their packet commits at the loop, so a replay can
  // rewind the issue pointer to the oldest uncommitted packet.
  logic [7:0]  packet_queue_id [4];
  logic [13:0] packet_length [4];
  logic [6:0]  packet_stage_address [4];
  logic [2:0]  packet_write_pointer;
  logic [2:0]  packet_issue_pointer;
  logic [2:0]  packet_commit_pointer;
  logic        packet_commit;
  logic        packet_replay;
  logic        replay_now;
  logic        packet_pending;

  logic        packet_bypass;

  // A packet arriving at an empty queue issues in the same cycle, which the
  // latency budget needs; its entry is still written for a replay.
  assign pkt_ready = (packet_write_pointer - packet_commit_pointer) != 3'd4;
  assign packet_bypass = (packet_issue_pointer == packet_write_pointer) & pkt_valid & pkt_ready;
  assign packet_pending = (packet_issue_pointer != packet_write_pointer) | packet_bypass;

  always_ff @(posedge clk) begin
    if (pkt_valid & pkt_ready & ~direct_park) begin
      packet_queue_id[packet_write_pointer[1:0]] <= pkt_queue;
      packet_length[packet_write_pointer[1:0]] <= pkt_length;
      packet_stage_address[packet_write_pointer[1:0]] <= pkt_stage_address;
    end
  end

  // Park table
  // A slot holds a parked packet and the cache entry of its queue, which is
  // not evicted while the queue has a parked packet. The slots of one queue
  // form a list from its oldest, the head, and only heads issue. The loop's
  // decisions reach the table through registers, a cycle later.
  logic [PARK_ENTRIES-1:0] slot_valid;
  logic [PARK_ENTRIES-1:0] slot_head;
  logic [PARK_ENTRIES-1:0] slot_issued;
  logic [PARK_ENTRIES-1:0] slot_expired;
  logic [13:0]             slot_length [PARK_ENTRIES];
  logic [6:0]              slot_stage_address [PARK_ENTRIES];
  logic [ENTRY_BITS-1:0]   slot_entry [PARK_ENTRIES];
  logic [15:0]             slot_deadline [PARK_ENTRIES];
  logic [SLOT_BITS-1:0]    slot_next [PARK_ENTRIES];
  logic [SLOT_BITS-1:0]    entry_tail [CACHE_ENTRIES];
  logic [15:0]             entry_wait [CACHE_ENTRIES];
  logic                    direct_park;
  logic                    reset_park_drop;
  logic [ENTRY_BITS-1:0]   reset_park_entry;

  logic                    park_insert;
  logic                    park_release;
  logic                    park_return;
  logic [SLOT_BITS-1:0]    park_slot;
  logic [ENTRY_BITS-1:0]   park_entry;
  logic [13:0]             park_length;
  logic [6:0]              park_stage_address;
  logic [15:0]             park_deadline;
  logic [15:0]             park_wait;

  // Stage registers
  logic   d_valid;
  op_t    d_op;
  logic   p_valid;
  op_t    p_op;
  logic   l_valid;
  op_t    l_op;

  // A completion that only adds to the window of a cached queue can issue
  // beside a packet of another queue. It needs no SRAM read and reaches the
  // loop stage with the packet, where its entry takes the added count in a
  // write of its own.
  logic                  side_issue;
  logic                  d_side_valid;
  logic [7:0]            d_side_queue;
  logic [ENTRY_BITS-1:0] d_side_entry;
  logic [1:0]            d_side_gen;
  logic [2:0]            d_side_available;
  logic                  p_side_valid;
  logic [ENTRY_BITS-1:0] p_side_entry;
  logic [1:0]            p_side_gen;
  logic [2:0]            p_side_available;
  logic                  l_side_valid;
  logic [ENTRY_BITS-1:0] l_side_entry;
  logic [1:0]            l_side_gen;
  logic [2:0]            l_side_available;
  logic                  side_add;
  logic [CACHE_ENTRIES-1:0] side_held;

  // Issue
  logic   issue_stall;
  logic   issue_packet;
  logic   issue_new;
  logic   issue_parked;
  logic   issue_any;
  logic   packet_spacing;
  logic   packet_spacing_old;
  logic   parked_spacing;
  logic   parked_slot;
  logic   packet_slot;
  logic   packet_allowed;
  logic [2:0] packets_in_flight;
  logic [2:0] command_occupancy;
  logic [3:0] refill_occupancy;
  logic [3:0] victims_live;
  logic   victim_write_now;
  logic   config_write_now;
  op_t    issue_op;
  logic   grant_rollback;
  logic   grant_more;
  logic   grant_fetched;
  logic   grant_qreg;
  logic   grant_doorbell;
  logic   grant_refill;
  logic   packet_stall;
  logic   refill_room;
  logic   refill_pick_valid;
  logic [7:0] refill_pick_queue;

  logic   sram_write_wanted;
  logic   victims_full;
  logic   push_pending;
  logic [7:0] push_queue;
  ring_t  push_ring;
  logic   other_valid;
  op_t    other_op;
  logic   other_issue;
  logic   other_capture;
  logic   blocked_other;
  logic [7:0] packet_queued;
  logic [7:0] packet_candidate;
  logic       blocked_packet;
  logic       blocked_parked;
  logic [7:0] packet_issue_queue;
  logic                 pick_valid;
  logic [SLOT_BITS-1:0] pick_slot;
  logic [7:0]           pick_queue;
  logic [13:0]          pick_length;
  logic [6:0]           pick_stage_address;
  logic                 pick_expired;
  logic   victim_write_pending;
  logic [7:0] victim_write_queue;
  ring_t  victim_write_ring;
  logic   config_pending;
  logic [7:0] config_pending_queue;
  config_t config_pending_word;

  assign packets_in_flight = 3'((d_valid & (d_op.kind == OP_PACKET))) + 3'((p_valid & (p_op.kind == OP_PACKET)))
                           + 3'((l_valid & (l_op.kind == OP_PACKET)));

  // A packet takes the SRAM cycle ahead of a pending victim or configuration
  // write. Packets take at most two cycles in three, so the writes still drain.
  assign sram_write_wanted = victim_write_pending | config_pending;
  assign issue_stall = ~init_done | victims_full;

  // Only packets wait for room in the refill queue. A completion must never
  // wait for it, because the descriptor fetch frees its read table only as
  // completions are taken (review row C6). A new packet issues only after a
  // cycle without a packet. A parked packet may follow a new one at once,
  // but not another parked packet, whose choice would be a cycle old, and it
  // never makes a third packet in a row.
  assign packet_stall = refill_occupancy >= 4'd3;
  assign packet_slot = ~issue_stall & ~packet_spacing & ~packet_stall
                     & ((command_occupancy + packets_in_flight) < 3'(COMMANDS));
  assign parked_slot = ~issue_stall & ~(packet_spacing & packet_spacing_old) & ~parked_spacing & ~packet_stall
                     & ((command_occupancy + packets_in_flight) < 3'(COMMANDS));
  assign packet_allowed = packet_slot & packet_pending & ~replay_now;

  // Two operations on one queue never issue in consecutive cycles, which
  // lets the loop use a match made a cycle ahead.

  assign packet_queued = packet_queue_id[packet_issue_pointer[1:0]];
  assign packet_candidate = packet_bypass ? pkt_queue : packet_queued;
  assign blocked_packet = packet_bypass
                        ? ((d_valid & (d_op.queue_id == pkt_queue)) | (d_side_valid & (d_side_queue == pkt_queue)))
                        : ((d_valid & (d_op.queue_id == packet_queued))
                           | (d_side_valid & (d_side_queue == packet_queued)));
  assign blocked_parked = (d_valid & (d_op.queue_id == pick_queue)) | (d_side_valid & (d_side_queue == pick_queue));
  assign blocked_other = (d_valid & (d_op.queue_id == other_op.queue_id))
                       | (d_side_valid & (d_side_queue == other_op.queue_id));

  // Other operations are chosen a cycle ahead into one register, so that
  // only a packet decides late which queue ID goes to the SRAMs. The
  // register takes a new operation only when it is empty, which keeps the
  // ready outputs off the issue decision. A parked packet, chosen a cycle
  // ahead as well, goes ahead of a new one.
  assign issue_parked = parked_slot & pick_valid & ~blocked_parked;
  assign issue_new = packet_allowed & ~blocked_packet & ~issue_parked;
  assign issue_packet = issue_parked | issue_new;
  assign packet_issue_queue = issue_parked ? pick_queue : packet_candidate;
  assign other_issue = other_valid & ~issue_stall & ~sram_write_wanted & ~issue_packet & ~blocked_other;

  // Completion beside a packet
  // Only a result that brought every descriptor it claimed, without error,
  // qualifies. Its entry is held from the victim choice until the result
  // has passed the loop stage, and no packet may allocate at the loop in
  // the cycle that it issues.
  logic                  other_simple;
  logic [CACHE_ENTRIES-1:0] other_match;
  logic [ENTRY_BITS-1:0] other_entry;
  logic                  loop_new_packet;

  always_comb begin
    other_entry = '0;
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      other_match[k] = entry_valid[k] & (entry_queue[k] == other_op.queue_id);
      if (other_match[k]) begin
        other_entry = other_entry | ENTRY_BITS'(k);
      end
    end
  end

  assign other_simple = (other_op.kind == OP_FETCHED) & (other_op.available == other_op.claimed) & ~other_op.short_read
                      & ~other_op.error & (|other_match);
  assign loop_new_packet = l_valid & (l_op.kind == OP_PACKET) & ~l_op.parked;
  assign side_issue = issue_packet & other_valid & other_simple & ~blocked_other & ~loop_new_packet
                    & (other_op.queue_id != packet_issue_queue);
  assign other_capture = ~other_valid;

  always_comb begin
    grant_rollback = 1'b0;
    grant_more = 1'b0;
    grant_fetched = 1'b0;
    grant_qreg = 1'b0;
    grant_doorbell = 1'b0;
    grant_refill = 1'b0;
    if (other_capture) begin
      if (rollback_valid) begin
        grant_rollback = 1'b1;
      end else if (more_valid) begin
        grant_more = 1'b1;
      end else if (fetched_valid) begin
        grant_fetched = 1'b1;
      end else if (refill_pick_valid & refill_room) begin
        grant_refill = 1'b1;
      end else if (qreg_valid) begin
        grant_qreg = 1'b1;
      end else if (doorbell_valid) begin
        grant_doorbell = 1'b1;
      end
    end
  end

  op_t other_next;

  always_comb begin
    other_next = '0;
    if (grant_rollback) begin
      other_next.kind = OP_ROLLBACK;
      other_next.queue_id = rollback_queue;
    end else if (grant_more) begin
      other_next.kind = OP_MORE;
      other_next.queue_id = more_queue;
      other_next.length = more_need;
    end else if (grant_fetched) begin
      other_next.kind = OP_FETCHED;
      other_next.queue_id = fetched_queue;
      other_next.gen = fetched_gen;
      other_next.claimed = fetched_claimed;
      other_next.available = fetched_available;
      other_next.short_read = fetched_short;
      other_next.error = fetched_error;
    end else if (grant_refill) begin
      other_next.kind = OP_REFILL;
      other_next.queue_id = refill_pick_queue;
    end else if (grant_qreg) begin
      other_next.kind = OP_QREG;
      other_next.queue_id = qreg_queue;
      other_next.write = qreg_write;
      other_next.offset = qreg_offset;
      other_next.data = qreg_write_data;
      other_next.strobe = qreg_strobe;
    end else begin
      other_next.kind = OP_DOORBELL;
      other_next.queue_id = doorbell_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      other_valid <= 1'b0;
      victims_full <= 1'b0;
    end else begin
      if (other_capture) begin
        other_valid <= rollback_valid | more_valid | fetched_valid | (refill_pick_valid & refill_room) | qreg_valid
                     | doorbell_valid;
      end else if (other_issue | side_issue) begin
        other_valid <= 1'b0;
      end
      victims_full <= (victims_live + 4'(push_pending)) > 4'(VICTIMS - 5);
    end
    if (other_capture) begin
      other_op <= other_next;
    end
  end

  assign issue_any = issue_packet | other_issue;
  assign rollback_ready = grant_rollback;
  assign more_ready = grant_more;
  assign fetched_ready = grant_fetched;
  assign qreg_ready = grant_qreg;
  assign doorbell_ready = grant_doorbell;

  always_comb begin
    issue_op = other_op;
    if (issue_packet) begin
      issue_op = '0;
      issue_op.kind = OP_PACKET;
      issue_op.queue_id = packet_issue_queue;
      if (issue_parked) begin
        issue_op.length = pick_length;
        issue_op.stage_address = pick_stage_address;
        issue_op.parked = 1'b1;
        issue_op.expired = pick_expired;
        issue_op.slot = pick_slot;
      end else begin
        issue_op.length = packet_bypass ? pkt_length : packet_length[packet_issue_pointer[1:0]];
        issue_op.stage_address = packet_bypass ? pkt_stage_address : packet_stage_address[packet_issue_pointer[1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_write_pointer <= 3'd0;
      packet_issue_pointer <= 3'd0;
      packet_commit_pointer <= 3'd0;
      packet_spacing <= 1'b0;
      packet_spacing_old <= 1'b0;
      parked_spacing <= 1'b0;
    end else begin
      if (pkt_valid & pkt_ready & ~direct_park) begin
        packet_write_pointer <= packet_write_pointer + 3'd1;
      end
      if (replay_now) begin
        packet_issue_pointer <= packet_commit_pointer;
      end else if (issue_new) begin
        packet_issue_pointer <= packet_issue_pointer + 3'd1;
      end
      if (packet_commit) begin
        packet_commit_pointer <= packet_commit_pointer + 3'd1;
      end
      packet_spacing <= issue_packet;
      packet_spacing_old <= packet_spacing;
      parked_spacing <= issue_parked;
    end
  end

  // Context SRAMs
  // Single port: the sweep, a victim write or a configuration write takes the
  // cycle, and no operation issues in it.
  config_t     config_read;
  logic [63:0] ring_read_word;

  assign victim_write_now = init_done & ~issue_packet & victim_write_pending;
  assign config_write_now = init_done & ~issue_packet & ~victim_write_pending & config_pending;

  vrx_sram_256x128 u_config (
    .clk        (clk),
    .enable     (sweep_write | config_write_now | issue_any),
    .write      (sweep_write | config_write_now),
    .address    (issue_packet ? packet_issue_queue : (sweep_write ? sweep_address : (config_write_now ? config_pending_queue : other_op.queue_id))),
    .write_data (sweep_write ? 128'd0 : config_pending_word),
    .read_data  (config_read)
  );

  vrx_sram_256x64 u_ring (
    .clk        (clk),
    .enable     (sweep_write | victim_write_now | issue_any),
    .write      (sweep_write | victim_write_now),
    .address    (issue_packet ? packet_issue_queue : (sweep_write ? sweep_address : (victim_write_now ? victim_write_queue : other_op.queue_id))),
    .write_data (sweep_write ? {29'd0, RING_INITIAL} : {29'd0, victim_write_ring}),
    .read_data  (ring_read_word)
  );

  assign window_read = issue_packet | (other_issue & (other_op.kind == OP_MORE));
  assign window_read_queue = issue_packet ? packet_issue_queue : other_op.queue_id;

  // Stage D: SRAM data out
  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= issue_any;
    end
    d_op <= issue_op;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d_side_valid <= 1'b0;
      p_side_valid <= 1'b0;
      l_side_valid <= 1'b0;
    end else begin
      d_side_valid <= side_issue;
      p_side_valid <= d_side_valid;
      l_side_valid <= p_side_valid;
    end
    d_side_queue <= other_op.queue_id;
    d_side_entry <= other_entry;
    d_side_gen <= other_op.gen;
    d_side_available <= other_op.available;
    p_side_entry <= d_side_entry;
    p_side_gen <= d_side_gen;
    p_side_available <= d_side_available;
    l_side_entry <= p_side_entry;
    l_side_gen <= p_side_gen;
    l_side_available <= p_side_available;
  end

  always_comb begin
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      side_held[k] = (d_side_valid & (d_side_entry == ENTRY_BITS'(k)))
                   | (p_side_valid & (p_side_entry == ENTRY_BITS'(k)))
                   | (l_side_valid & (l_side_entry == ENTRY_BITS'(k)));
    end
  end

  // Context cache
  logic                     entry_valid [CACHE_ENTRIES];
  logic [7:0]               entry_queue [CACHE_ENTRIES];
  entry_t                   entry_state [CACHE_ENTRIES];
  logic [CACHE_ENTRIES-1:0] hit_vector;
  logic                     hit;
  entry_t                   hit_state;
  logic [$clog2(CACHE_ENTRIES)-1:0] hit_index;

  // Victim buffer: evicted and written-through ring states, in SRAM write
  // order. An entry stays visible to the loop for three cycles after its
  // write, which covers every operation that read the SRAM before it.
  logic           victim_valid [VICTIMS];
  logic           victim_written [VICTIMS];
  logic           victim_current [VICTIMS];
  logic [1:0]     victim_age [VICTIMS];
  logic [7:0]     victim_queue [VICTIMS];
  ring_t          victim_ring [VICTIMS];

  // Stage P: precompute for each head slot
  config_t   p_config;
  ring_t     p_ring;
  buffer_t   p_slot [4];
  logic [7:0] p_tag [4];
  logic      p_packet_squash;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= d_valid & ~(replay_now & (d_op.kind == OP_PACKET) & ~d_op.parked);
    end
    p_op <= d_op;
    p_config <= config_read;
    p_ring <= ring_t'(ring_read_word[34:0]);
    for (int s = 0; s < 4; s++) begin
      p_slot[s].address <= window_read_data[128*s +: 64];
      p_slot[s].length <= window_read_data[128*s + 64 +: 16];
      p_slot[s].id <= window_read_data[128*s + 80 +: 16];
      p_tag[s] <= window_read_data[128*s + 96 +: 8];
    end
  end

  assign p_packet_squash = replay_now & (p_op.kind == OP_PACKET) & ~p_op.parked;

  logic [14:0] p_need;
  logic [17:0] p_sum [4][4];
  logic [2:0]  p_cover [4];
  logic        p_config_ok;

  assign p_need = (p_op.kind == OP_PACKET) ? (15'(p_op.length) + 15'd12) : 15'(p_op.length);
  assign p_config_ok = p_config.enable & (p_config.size != 16'd0);

  // Cache and victim match, one cycle ahead of the loop. The issue stage
  // never issues two operations on one queue in consecutive cycles, so the
  // loop's only write in between that can touch this queue is an eviction of
  // its entry, which the loop corrects for.
  logic [CACHE_ENTRIES-1:0] p_match;
  logic                     p_victim_hit;
  ring_t                    p_other_ring;
  logic [2:0]               p_usable [CACHE_ENTRIES];
  logic [2:0]               p_usable_other;
  logic [CACHE_ENTRIES-1:0] entry_parked;
  logic [CACHE_ENTRIES-1:0] parked_view;
  logic                     p_parked;

  always_comb begin
    p_victim_hit = 1'b0;
    p_other_ring = '0;
    for (int v = 0; v < VICTIMS; v++) begin
      if (victim_valid[v] & victim_current[v] & (victim_queue[v] == p_op.queue_id)) begin
        p_victim_hit = 1'b1;
        p_other_ring = p_other_ring | victim_ring[v];
      end
    end
    if (push_pending & (push_queue == p_op.queue_id)) begin
      p_victim_hit = 1'b1;
      p_other_ring = push_ring;
    end
    if (~p_victim_hit) begin
      p_other_ring = p_ring;
    end
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      p_match[k] = entry_valid[k] & (entry_queue[k] == p_op.queue_id);
      p_usable[k] = usable_count(entry_state[k].ring.seq, entry_state[k].ring.fill, p_tag);
    end
    p_usable_other = usable_count(p_other_ring.seq, p_other_ring.fill, p_tag);
  end

  // Queues with parked packets, from the park table and the insert that the
  // loop decided a cycle ago, which the table takes only at the next edge.
  // A release not yet in the table only keeps a queue parked a cycle longer.
  always_comb begin
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      parked_view[k] = entry_parked[k] | (park_insert & (park_entry == ENTRY_BITS'(k)));
    end
  end

  assign p_parked = |(p_match & parked_view);

  // p_sum[h][k]: bytes in the k + 1 buffers from head slot h, as a tree of
  // pair sums so that no sum is more than two adders deep
  logic [17:0] p_pair [4];

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      p_pair[h] = 18'(p_slot[h].length) + 18'(p_slot[(h + 1) % 4].length);
    end
    for (int h = 0; h < 4; h++) begin
      p_sum[h][0] = 18'(p_slot[h].length);
      p_sum[h][1] = p_pair[h];
      p_sum[h][2] = p_pair[h] + 18'(p_slot[(h + 2) % 4].length);
      p_sum[h][3] = p_pair[h] + p_pair[(h + 2) % 4];
      p_cover[h] = NOT_COVERED;
      for (int k = 3; k >= 0; k--) begin
        if (p_sum[h][k] >= 18'(p_need)) begin
          p_cover[h] = 3'(k + 1);
        end
      end
    end
  end

  // Stage L: the loop
  config_t   l_config;
  ring_t     l_other_ring;
  logic [CACHE_ENTRIES-1:0] l_match;
  logic [2:0] l_usable [CACHE_ENTRIES];
  logic [2:0] l_usable_other;
  buffer_t   l_slot [4];
  logic [2:0] l_cover [4];
  logic      l_config_ok;
  logic      l_refill_ok;
  logic      l_parked;
  logic [3:0] l_claim_allowed;
  logic [2:0] l_reach_limit;
  logic      l_write_always;
  logic [15:0] l_size_less [5];

  always_ff @(posedge clk) begin
    if (reset) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= p_valid & ~p_packet_squash;
    end
    l_op <= p_op;
    l_config <= p_config;
    l_other_ring <= p_other_ring;
    l_match <= p_match;
    l_usable <= p_usable;
    l_usable_other <= p_usable_other;
    l_slot <= p_slot;
    l_cover <= p_cover;
    l_config_ok <= p_config_ok;
    l_refill_ok <= p_config_ok & refill_room;
    l_parked <= p_parked;
    busy_queue <= p_op.queue_id;
    for (int k = 0; k < 4; k++) begin
      l_claim_allowed[k] <= p_config.size > 16'(k);
    end
    l_reach_limit <= (p_config.size < 16'd4) ? 3'(p_config.size) : 3'd4;
    l_write_always <= (p_op.kind != OP_PACKET) & (p_op.kind != OP_REFILL) & ~((p_op.kind == OP_QREG) & ~p_op.write);
    for (int k = 0; k < 5; k++) begin
      l_size_less[k] <= p_config.size - 16'(k);
    end
  end

  // Hit: the match made a cycle ahead, less an entry that the loop evicted
  // in between, whose state then comes from the eviction itself
  logic [CACHE_ENTRIES-1:0]         last_evict_vector;
  ring_t                            last_evict_ring;
  logic                             evicted_here;
  logic [2:0]                       usable;

  always_comb begin
    hit_state = '0;
    hit_index = '0;
    usable = 3'd0;
    evicted_here = 1'b0;
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      hit_vector[k] = l_match[k] & ~last_evict_vector[k];
      if (hit_vector[k]) begin
        hit_state = hit_state | entry_state[k];
        hit_index = hit_index | $clog2(CACHE_ENTRIES)'(k);
        usable = usable | l_usable[k];
      end
      if (l_match[k] & last_evict_vector[k]) begin
        evicted_here = 1'b1;
        usable = usable | l_usable[k];
      end
    end
    hit = |hit_vector;
    if (~hit & ~evicted_here) begin
      usable = l_usable_other;
    end
  end

  // State of the operation's queue
  entry_t state;

  always_comb begin
    if (hit) begin
      state = hit_state;
    end else begin
      state = '0;
      state.ring = evicted_here ? last_evict_ring : l_other_ring;
    end
  end

  // Ring position and wrap counter of the operation one stage ahead, when it
  // advances the same entry
  logic        s_advance;
  logic [$clog2(CACHE_ENTRIES)-1:0] s_index;
  logic [14:0] s_pos_new;
  logic [14:0] s_pos_less;
  logic [14:0] s_pos_step;
  logic        s_wrap_new;
  logic        s_forward;
  logic        s_pos_over;
  entry_t      state_now;

  assign s_forward = hit & s_advance & (s_index == hit_index);

  always_comb begin
    state_now = state;
    if (s_forward) begin
      state_now.ring.pos = s_pos_new;
      state_now.ring.wrap = s_wrap_new;
    end
  end

  // Buffers taken
  logic [1:0] head;
  logic [2:0] cover_count;
  logic [2:0] take;
  logic       covered;

  assign head = state.ring.seq[1:0];
  assign cover_count = l_cover[head];

  assign covered = cover_count <= usable;
  assign take = covered ? cover_count : usable;


  // Operation effects
  logic   is_packet;
  logic   is_new;
  logic   is_parked;
  logic   is_more;
  logic   queue_usable;
  logic   window_dry;
  logic   buffers_due;
  logic   park_wanted;
  logic   packet_clear;
  logic   entry_ready;
  logic   packet_drop_disabled;
  logic   packet_drop_empty;
  logic   packet_drop_expired;
  logic   packet_admit;
  logic   packet_wait;
  logic   packet_park;
  logic   parked_hold;
  logic   packet_command;
  logic   park_room;
  logic   allocate;
  logic   no_victim;
  logic   take_buffers;
  entry_t next;
  logic   want_refill;
  logic [2:0] reach_before;
  logic   reading;
  logic   read_current;
  logic   read_partial;
  logic   read_discard;
  logic [31:0] register_view;
  logic [31:0] register_mask;
  logic [31:0] register_new;
  config_t config_next;
  logic   config_changed;

  // A new packet parks behind a parked packet of its queue, whatever its
  // queue's state, and otherwise when no usable buffer is in its window
  // while the ring is not known empty. It waits as before on an open run of
  // its queue, on a miss with every entry held, or on a full park table. A
  // packet is dropped as empty only when the window holds nothing at all, so
  // one whose speculative read missed a new buffer parks and is decided
  // again. A parked packet that still finds no buffer stays in its place.
  assign is_packet = l_valid & (l_op.kind == OP_PACKET) & ~(replay_now & ~l_op.parked);
  assign is_new = is_packet & ~l_op.parked;
  assign is_parked = is_packet & l_op.parked;
  assign is_more = l_valid & (l_op.kind == OP_MORE);
  assign queue_usable = l_config_ok & ~state.ring.error;
  assign window_dry = (state.ring.fill == 3'd0) & state.ring.empty;
  assign buffers_due = (usable == 3'd0) & ~window_dry;
  assign park_wanted = l_parked | (queue_usable & ~state.open & buffers_due);
  assign packet_clear = l_op.parked ? ~l_op.expired : ~l_parked;
  assign entry_ready = hit | ~no_victim;
  assign park_room = ~&slot_valid;
  assign packet_drop_disabled = is_packet & ~queue_usable & ~(is_new & l_parked);
  assign packet_drop_expired = is_parked & queue_usable & l_op.expired;
  assign packet_wait = is_new & ((queue_usable & ~l_parked & (state.open | ~entry_ready)) | (park_wanted & ~park_room));
  assign packet_park = is_new & park_wanted & park_room & entry_ready;
  assign parked_hold = is_parked & queue_usable & ~l_op.expired & (state.open | buffers_due);
  assign packet_drop_empty = is_packet & queue_usable & packet_clear & ~state.open & (usable == 3'd0) & window_dry
                           & entry_ready;
  assign packet_admit = is_packet & queue_usable & packet_clear & ~state.open & (usable != 3'd0) & entry_ready;
  assign packet_command = packet_admit | packet_drop_disabled | packet_drop_empty | packet_drop_expired;
  assign allocate = (packet_admit | packet_park) & ~hit;
  assign take_buffers = packet_admit | (is_more & hit & state.open);

  // A completion beside the packet adds its descriptors when it is of the
  // queue's generation. Its entry is neither the packet's nor a victim.
  assign side_add = l_side_valid & (entry_state[l_side_entry].ring.gen == l_side_gen);

  // Reads of the current generation cover the slots from fill up to reach.
  // Results come back in ring order, so a result's slots start at fill. One
  // that brings fewer descriptors than it claimed leaves a gap before any
  // younger claim, so the younger reads are discarded under a new
  // generation and read again.
  assign reading = state.ring.reach != state.ring.fill;
  assign read_current = l_valid & (l_op.kind == OP_FETCHED) & (l_op.gen == state.ring.gen);
  assign read_partial = l_op.available != l_op.claimed;
  assign read_discard = read_current & read_partial & (state.ring.reach != 3'(state.ring.fill + l_op.claimed));

  always_comb begin
    register_mask = {{8{l_op.strobe[3]}}, {8{l_op.strobe[2]}}, {8{l_op.strobe[1]}}, {8{l_op.strobe[0]}}};
    case (l_op.offset)
      3'd0:    register_view = {l_config.base[27:0], 4'd0};
      3'd1:    register_view = l_config.base[59:28];
      3'd2:    register_view = {16'd0, l_config.size};
      3'd3:    register_view = {5'd0, l_config.vector, 15'd0, l_config.enable};
      3'd4:    register_view = {l_config.coal_timeout, 8'd0, l_config.coal_count};
      3'd5:    register_view = {16'd0, l_config.wait_timeout};
      3'd6:    register_view = {8'd0, hit, state.ring.error, state.open, state.ring.empty, reading,
                                state.ring.fill, state_now.ring.wrap, state_now.ring.pos};
      default: register_view = 32'd0;
    endcase
    register_new = (register_view & ~register_mask) | (l_op.data & register_mask);
    config_next = l_config;
    case (l_op.offset)
      3'd0: config_next.base[27:0] = register_new[31:4];
      3'd1: config_next.base[59:28] = register_new;
      3'd2: config_next.size = register_new[15:0];
      3'd3: begin
        config_next.enable = register_new[0];
        config_next.vector = register_new[26:16];
      end
      3'd4: begin
        config_next.coal_count = register_new[7:0];
        config_next.coal_timeout = register_new[31:16];
      end
      3'd5: config_next.wait_timeout = register_new[15:0];
      default: config_next = l_config;
    endcase
    config_changed = l_valid & (l_op.kind == OP_QREG) & l_op.write & (l_op.offset <= 3'd5);
  end

  // The position advance over the taken buffers is made in the next stage.
  always_comb begin
    next = state_now;
    if (take_buffers) begin
      next.ring.seq = state.ring.seq + 8'(take);
      next.ring.fill = state.ring.fill - take;
      next.ring.reach = state.ring.reach - take;
      if (is_packet) begin
        next.open = ~covered;
        next.run_seq = state.ring.seq;
        next.run_pos = state_now.ring.pos;
        next.run_wrap = state_now.ring.wrap;
      end else begin
        next.open = ~covered;
      end
    end
    case (l_op.kind)
      OP_ROLLBACK: begin
        if (state.open) begin
          next.ring.seq = state.run_seq;
          next.ring.pos = state.run_pos;
          next.ring.wrap = state.run_wrap;
        end
        next.open = 1'b0;
        next.ring.fill = 3'd0;
        next.ring.reach = 3'd0;
        next.ring.gen = state.ring.gen + 2'd1;
        next.ring.doorbell = 1'b0;
        next.ring.empty = 1'b0;
      end
      OP_FETCHED: begin
        if (read_current) begin
          next.ring.fill = state.ring.fill + l_op.available;
          next.ring.error = state.ring.error | l_op.error;
          if (read_partial) begin
            next.ring.reach = state.ring.fill + l_op.available;
          end
          if (read_discard) begin
            next.ring.gen = state.ring.gen + 2'd1;
          end
          if (~l_op.error & l_op.short_read) begin
            next.ring.doorbell = 1'b0;
            next.ring.empty = ~state.ring.doorbell;
          end
        end
      end
      OP_DOORBELL: begin
        next.ring.empty = 1'b0;
        next.ring.doorbell = reading;
      end
      OP_QREG: begin
        if (l_op.write & (l_op.offset == 3'd7) & l_op.strobe[0]) begin
          if (l_op.data[0]) begin
            next.open = 1'b0;
            next.ring.fill = 3'd0;
            next.ring.pos = 15'd0;
            next.ring.wrap = 1'b1;
            next.ring.reach = 3'd0;
            next.ring.gen = state.ring.gen + 2'd1;
            next.ring.doorbell = 1'b0;
            next.ring.empty = 1'b1;
            next.ring.error = 1'b0;
          end
          if (l_op.data[1]) begin
            next.ring.error = 1'b0;
          end
        end
      end
      default: begin
      end
    endcase
    // A refill claims every slot up to the fourth, or up to the ring size
    // on a smaller ring. No read then covers the head's position one lap
    // ahead or beyond, where memory can still hold the descriptor of two
    // laps back with a matching AVAIL bit. The read may be cut shorter, at
    // the 64-byte block or the ring end, and the result then gives back the
    // rest.
    reach_before = next.ring.reach;
    want_refill = l_refill_ok & ~next.ring.error & ~next.ring.empty & (next.ring.reach != 3'd4)
                & l_claim_allowed[next.ring.reach[1:0]];
    if (want_refill) begin
      next.ring.reach = l_reach_limit;
    end
  end

  // Victim choice: a free entry first, else the next entry round robin that
  // holds no open or parked packet and no completion on its way beside a
  // packet. A park decided in the cycle before is not in the table yet, but
  // new packets, the only operations that allocate, are two cycles apart.
  logic [$clog2(CACHE_ENTRIES)-1:0] round_robin;
  logic [$clog2(CACHE_ENTRIES)-1:0] victim_index;
  logic                             free_found;

  always_comb begin
    victim_index = '0;
    free_found = 1'b0;
    no_victim = 1'b1;
    for (int k = CACHE_ENTRIES - 1; k >= 0; k--) begin
      if (~entry_valid[k]) begin
        victim_index = $clog2(CACHE_ENTRIES)'(k);
        free_found = 1'b1;
        no_victim = 1'b0;
      end
    end
    if (~free_found) begin
      for (int j = 2 * CACHE_ENTRIES - 1; j >= 0; j--) begin
        if ((j >= int'(round_robin)) & (j < int'(round_robin) + CACHE_ENTRIES)
            & ~entry_state[j % CACHE_ENTRIES].open & ~entry_parked[j % CACHE_ENTRIES]
            & ~side_held[j % CACHE_ENTRIES]) begin
          victim_index = $clog2(CACHE_ENTRIES)'(j % CACHE_ENTRIES);
          no_victim = 1'b0;
        end
      end
    end
  end

  // Cache and victim buffer updates
  logic  write_through;
  logic  victim_push;
  logic [7:0] victim_push_queue;
  ring_t victim_push_ring;
  logic [$clog2(VICTIMS)-1:0] victim_head;
  logic [$clog2(VICTIMS)-1:0] victim_tail;
  logic [$clog2(VICTIMS)-1:0] victim_write_index;
  logic  evict;

  assign evict = allocate & entry_valid[victim_index];
  assign write_through = l_valid & ~hit & ~allocate & (l_write_always | want_refill);
  assign victim_push = evict | write_through;
  assign victim_push_queue = evict ? entry_queue[victim_index] : l_op.queue_id;
  always_comb begin
    victim_push_ring = evict ? entry_state[victim_index].ring : next.ring;
    if (evict & s_advance & (s_index == victim_index)) begin
      victim_push_ring.pos = s_pos_new;
      victim_push_ring.wrap = s_wrap_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < CACHE_ENTRIES; k++) begin
        entry_valid[k] <= 1'b0;
      end
      round_robin <= '0;
    end else begin
      if (s_advance) begin
        entry_state[s_index].ring.pos <= s_pos_new;
        entry_state[s_index].ring.wrap <= s_wrap_new;
      end
      if (side_add) begin
        entry_state[l_side_entry].ring.fill <= entry_state[l_side_entry].ring.fill + l_side_available;
      end
      if (l_valid & hit) begin
        entry_state[hit_index] <= next;
      end
      if (allocate) begin
        entry_valid[victim_index] <= 1'b1;
        entry_queue[victim_index] <= l_op.queue_id;
        entry_state[victim_index] <= next;
        round_robin <= (victim_index == $clog2(CACHE_ENTRIES)'(CACHE_ENTRIES - 1)) ? '0 : victim_index + 1'b1;
      end
    end
  end

  // A push waits a cycle in its own register, captured with no enable, so
  // the loop's decisions drive only its valid bit. The precompute stage
  // matches it as the newest entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= victim_push;
    end
    push_queue <= victim_push_queue;
    push_ring <= victim_push_ring;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      if (reset) begin
        last_evict_vector[k] <= 1'b0;
      end else begin
        last_evict_vector[k] <= evict & (victim_index == $clog2(CACHE_ENTRIES)'(k));
      end
    end
    last_evict_ring <= victim_push_ring;
  end

  // Eviction notice to the writeback, from the registers above, so the loop
  // drives no new load
  assign evict_valid = |last_evict_vector;
  assign evict_queue = push_queue;

  // Victim entries are written to the SRAM in order, then age out
  always_comb begin
    victims_live = '0;
    for (int v = 0; v < VICTIMS; v++) begin
      victims_live = victims_live + 4'(victim_valid[v]);
    end
    victim_write_pending = 1'b0;
    victim_write_index = victim_head;
    for (int v = VICTIMS - 1; v >= 0; v--) begin
      if (victim_valid[v] & ~victim_written[v]) begin
        victim_write_pending = 1'b1;
      end
    end
    for (int o = VICTIMS - 1; o >= 0; o--) begin
      if (victim_valid[(int'(victim_head) + o) % VICTIMS] & ~victim_written[(int'(victim_head) + o) % VICTIMS]) begin
        victim_write_index = $clog2(VICTIMS)'((int'(victim_head) + o) % VICTIMS);
      end
    end
    victim_write_queue = victim_queue[victim_write_index];
    victim_write_ring = victim_ring[victim_write_index];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int v = 0; v < VICTIMS; v++) begin
        victim_valid[v] <= 1'b0;
      end
      victim_head <= '0;
      victim_tail <= '0;
    end else begin
      for (int v = 0; v < VICTIMS; v++) begin
        if (victim_valid[v] & victim_written[v] & (victim_age[v] != 2'd0)) begin
          victim_age[v] <= victim_age[v] - 2'd1;
        end
        if (push_pending & victim_valid[v] & (victim_queue[v] == push_queue)) begin
          victim_current[v] <= 1'b0;
        end
      end
      if (victim_write_now) begin
        victim_written[victim_write_index] <= 1'b1;
        victim_age[victim_write_index] <= 2'd3;
      end
      if (victim_valid[victim_head] & victim_written[victim_head] & (victim_age[victim_head] == 2'd0)) begin
        victim_valid[victim_head] <= 1'b0;
        victim_head <= (victim_head == $clog2(VICTIMS)'(VICTIMS - 1)) ? '0 : victim_head + 1'b1;
      end
      if (push_pending) begin
        victim_valid[victim_tail] <= 1'b1;
        victim_written[victim_tail] <= 1'b0;
        victim_current[victim_tail] <= 1'b1;
        victim_age[victim_tail] <= 2'd3;
        victim_queue[victim_tail] <= push_queue;
        victim_ring[victim_tail] <= push_ring;
        victim_tail <= (victim_tail == $clog2(VICTIMS)'(VICTIMS - 1)) ? '0 : victim_tail + 1'b1;
      end
    end
  end

  // Packet commit and replay
  // A replay takes effect in the next cycle, which keeps the loop off the
  // issue stage: the packet queue rewinds, and every younger new packet in
  // the pipeline, the one then at the loop included, is cancelled. Parked
  // packets go on, since a parked packet is older than every new packet of
  // its queue.
  assign packet_commit = is_new & ~packet_wait;
  assign packet_replay = packet_wait;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_now <= 1'b0;
    end else begin
      replay_now <= packet_replay;
    end
  end

  // Park outcomes, captured every cycle, with valid bits from the loop
  logic [3:0]  tick_prescale;
  logic [15:0] tick;
  logic        tick_step;
  logic [15:0] wait_limit;

  assign wait_limit = (l_config.wait_timeout == 16'd0) ? 16'd1 : l_config.wait_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      park_insert <= 1'b0;
      park_release <= 1'b0;
      park_return <= 1'b0;
    end else begin
      park_insert <= packet_park;
      park_release <= is_parked & ~parked_hold;
      park_return <= parked_hold;
    end
    park_slot <= l_op.slot;
    park_entry <= allocate ? victim_index : hit_index;
    park_length <= l_op.length;
    park_stage_address <= l_op.stage_address;
    park_deadline <= tick + wait_limit;
    park_wait <= wait_limit;
  end

  // Last configuration write, for the wait timeout copies
  // A packet parked at the loop carries the QWAIT that it read at issue. When
  // a configuration write to its queue reached the SRAM after that read, in
  // one of the three cycles before the park reaches the table, the copy takes
  // the written value instead. A write in the table's own cycle sets the copy
  // itself.
  logic [2:0]  wait_written_recent;
  logic [7:0]  wait_written_queue;
  logic [15:0] wait_written_value;
  logic [15:0] config_wait_limit;
  logic        park_wait_stale;
  logic [15:0] insert_wait;

  assign config_wait_limit = (config_pending_word.wait_timeout == 16'd0) ? 16'd1 : config_pending_word.wait_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_written_recent <= 3'd0;
    end else begin
      wait_written_recent <= {wait_written_recent[1:0], config_write_now};
    end
    if (config_write_now) begin
      wait_written_queue <= config_pending_queue;
      wait_written_value <= config_wait_limit;
    end
  end

  assign park_wait_stale = (|wait_written_recent) & (wait_written_queue == entry_queue[park_entry]);
  assign insert_wait = park_wait_stale ? wait_written_value : park_wait;

  // Wait timeout in units of 16 cycles. A slot expires at the end of the
  // tick named by its deadline, so it is never dropped early.
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_prescale <= 4'd0;
      tick <= 16'd0;
    end else begin
      tick_prescale <= tick_prescale + 4'd1;
      if (tick_step) begin
        tick <= tick + 16'd1;
      end
    end
  end

  assign tick_step = &tick_prescale;

  // Direct park
  // A packet that arrives behind a parked packet of its queue goes straight
  // into the table and takes no issue cycle. It must not pass a packet of
  // its queue still in the packet queue or the pipeline, nor meet a release
  // that may empty its queue's list, and it leaves room for the loop's
  // inserts. Only packets that find the packet queue in use park so, which
  // keeps the bypass of an idle queue as it is.
  logic [CACHE_ENTRIES-1:0] arrival_match;
  logic [ENTRY_BITS-1:0]    arrival_entry;
  logic                     arrival_behind;
  logic                     arrival_after;
  logic [SLOT_BITS:0]       free_count;

  always_comb begin
    logic [1:0] offset;
    arrival_entry = '0;
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      arrival_match[k] = entry_valid[k] & (entry_queue[k] == pkt_queue);
      if (arrival_match[k]) begin
        arrival_entry = arrival_entry | ENTRY_BITS'(k);
      end
    end
    arrival_behind = |(arrival_match & parked_view);
    arrival_after = 1'b0;
    for (int i = 0; i < 4; i++) begin
      offset = 2'(i) - packet_commit_pointer[1:0];
      arrival_after = arrival_after | (({1'b0, offset} < (packet_write_pointer - packet_commit_pointer))
                                       & (packet_queue_id[i] == pkt_queue));
    end
    free_count = '0;
    for (int n = 0; n < PARK_ENTRIES; n++) begin
      free_count = free_count + (SLOT_BITS + 1)'(~slot_valid[n]);
    end
  end

  assign direct_park = pkt_valid & pkt_ready & (packet_issue_pointer != packet_write_pointer) & arrival_behind
                     & ~arrival_after & ~park_release & (free_count >= (SLOT_BITS + 1)'(2));

  // Park table updates
  // The loop's insert and a direct park can come in one cycle. The loop's
  // packet is the older of the two, so it takes the lower free slot and,
  // on one queue, the place ahead of the direct one.
  logic [SLOT_BITS-1:0]  loop_slot;
  logic [SLOT_BITS-1:0]  direct_slot;
  logic                  direct_behind_loop;
  logic [SLOT_BITS-1:0]  direct_before;
  logic [15:0]           direct_deadline;
  logic [PARK_ENTRIES-1:0] valid_before_direct;
  logic [SLOT_BITS-1:0]  release_next;
  logic                  release_last;
  logic                  slot_older [PARK_ENTRIES][PARK_ENTRIES];

  always_comb begin
    logic found;
    loop_slot = '0;
    direct_slot = '0;
    found = 1'b0;
    for (int n = PARK_ENTRIES - 1; n >= 0; n--) begin
      if (~slot_valid[n]) begin
        loop_slot = SLOT_BITS'(n);
      end
    end
    for (int n = 0; n < PARK_ENTRIES; n++) begin
      if (~slot_valid[n] & ~found & ~(park_insert & (loop_slot == SLOT_BITS'(n)))) begin
        direct_slot = SLOT_BITS'(n);
        found = 1'b1;
      end
    end
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      entry_parked[k] = 1'b0;
      for (int n = 0; n < PARK_ENTRIES; n++) begin
        entry_parked[k] = entry_parked[k] | (slot_valid[n] & (slot_entry[n] == ENTRY_BITS'(k)));
      end
    end
    valid_before_direct = slot_valid;
    if (park_insert) begin
      valid_before_direct[loop_slot] = 1'b1;
    end
  end

  // Deadline sums for every entry and both insert waits, made beside the
  // queue lookup, so only a select follows it
  logic [15:0] entry_deadline [CACHE_ENTRIES];
  logic [15:0] arrival_deadline;
  logic [15:0] insert_deadline;
  logic        arrival_at_insert;

  always_comb begin
    arrival_deadline = '0;
    arrival_at_insert = 1'b0;
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      entry_deadline[k] = tick + entry_wait[k];
      arrival_deadline = arrival_deadline | (entry_deadline[k] & {16{arrival_match[k]}});
      arrival_at_insert = arrival_at_insert | (arrival_match[k] & (park_entry == ENTRY_BITS'(k)));
    end
  end

  // Written as a select of two sums, which synthesis would otherwise share.
  assign insert_deadline = ((tick + wait_written_value) & {16{park_wait_stale}})
                         | ((tick + park_wait) & {16{~park_wait_stale}});
  assign direct_behind_loop = park_insert & arrival_at_insert;
  assign direct_before = direct_behind_loop ? loop_slot : entry_tail[arrival_entry];
  assign direct_deadline = direct_behind_loop ? insert_deadline : arrival_deadline;

  assign release_next = slot_next[park_slot];
  assign release_last = entry_tail[slot_entry[park_slot]] == park_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      if (issue_parked) begin
        slot_issued[pick_slot] <= 1'b1;
      end
      if (park_insert) begin
        slot_valid[loop_slot] <= 1'b1;
        slot_head[loop_slot] <= ~entry_parked[park_entry];
        slot_issued[loop_slot] <= 1'b0;
        slot_expired[loop_slot] <= 1'b0;
        slot_length[loop_slot] <= park_length;
        slot_stage_address[loop_slot] <= park_stage_address;
        slot_entry[loop_slot] <= park_entry;
        slot_deadline[loop_slot] <= park_deadline;
        entry_tail[park_entry] <= loop_slot;
        if (entry_parked[park_entry]) begin
          slot_next[entry_tail[park_entry]] <= loop_slot;
        end
      end
      if (direct_park) begin
        slot_valid[direct_slot] <= 1'b1;
        slot_head[direct_slot] <= 1'b0;
        slot_issued[direct_slot] <= 1'b0;
        slot_expired[direct_slot] <= 1'b0;
        slot_length[direct_slot] <= pkt_length;
        slot_stage_address[direct_slot] <= pkt_stage_address;
        slot_entry[direct_slot] <= arrival_entry;
        slot_deadline[direct_slot] <= direct_deadline;
        entry_tail[arrival_entry] <= direct_slot;
        slot_next[direct_before] <= direct_slot;
      end
      if (park_release) begin
        slot_valid[park_slot] <= 1'b0;
        if (~release_last) begin
          slot_head[release_next] <= 1'b1;
        end
      end
      if (park_return) begin
        slot_issued[park_slot] <= 1'b0;
      end
      // Only slots valid before this edge expire, so a packet parked now
      // never takes the deadline of the slot's last packet, or an unreset one.
      // A queue reset drops its parked packets as if they had timed out.
      for (int n = 0; n < PARK_ENTRIES; n++) begin
        if (slot_valid[n] & tick_step & (slot_deadline[n] == tick)) begin
          slot_expired[n] <= 1'b1;
        end
        if (slot_valid[n] & reset_park_drop & (slot_entry[n] == reset_park_entry)) begin
          slot_expired[n] <= 1'b1;
        end
      end
    end
  end

  // Wait timeout of each queue with parked packets, for the direct park
  // A configuration write matches the entries' queues in its SRAM cycle, so
  // an entry that changed queue since the write passed the loop keeps its own.
  always_ff @(posedge clk) begin
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      if (config_write_now & entry_valid[k] & (entry_queue[k] == config_pending_queue)) begin
        entry_wait[k] <= config_wait_limit;
      end else if (park_insert & (park_entry == ENTRY_BITS'(k))) begin
        entry_wait[k] <= insert_wait;
      end
    end
  end

  // Age order: slot_older[i][j], for i below j, is set when slot i holds the
  // older packet. A new packet is younger than every valid slot, and the
  // direct one also than the loop's.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      for (int j = i + 1; j < PARK_ENTRIES; j++) begin
        if (park_insert & (j == int'(loop_slot))) begin
          slot_older[i][j] <= slot_valid[i];
        end
        if (park_insert & (i == int'(loop_slot))) begin
          slot_older[i][j] <= ~slot_valid[j];
        end
        if (direct_park & (j == int'(direct_slot))) begin
          slot_older[i][j] <= valid_before_direct[i];
        end
        if (direct_park & (i == int'(direct_slot))) begin
          slot_older[i][j] <= ~valid_before_direct[j];
        end
      end
    end
  end

  // Next parked packet to issue: the oldest head whose queue can be decided
  // or whose wait has expired. A queue can be decided when its entry shows a
  // buffer in the window, the ring found empty, an error, or no read of the
  // current generation on its way, which also covers a disabled queue. An
  // open run of the queue waits for its close.
  logic [CACHE_ENTRIES-1:0] entry_decided;
  logic [PARK_ENTRIES-1:0] pick_candidate;
  logic [PARK_ENTRIES-1:0] pick_win;
  logic                    pick_found;
  logic [SLOT_BITS-1:0]    pick_next_slot;
  logic [ENTRY_BITS-1:0]   pick_next_entry;
  logic [13:0]             pick_next_length;
  logic [6:0]              pick_next_stage_address;
  logic                    pick_next_expired;

  always_comb begin
    for (int k = 0; k < CACHE_ENTRIES; k++) begin
      entry_decided[k] = ~entry_state[k].open & ((entry_state[k].ring.fill != 3'd0) | entry_state[k].ring.empty
                                                 | entry_state[k].ring.error
                                                 | (entry_state[k].ring.reach == entry_state[k].ring.fill));
    end
    for (int n = 0; n < PARK_ENTRIES; n++) begin
      pick_candidate[n] = slot_valid[n] & slot_head[n] & ~slot_issued[n]
                        & (entry_decided[slot_entry[n]] | slot_expired[n]);
    end
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      pick_win[i] = pick_candidate[i];
      for (int j = 0; j < PARK_ENTRIES; j++) begin
        if (j < i) begin
          pick_win[i] = pick_win[i] & ~(pick_candidate[j] & slot_older[j][i]);
        end
        if (j > i) begin
          pick_win[i] = pick_win[i] & ~(pick_candidate[j] & ~slot_older[i][j]);
        end
      end
    end
    pick_found = |pick_candidate;
    pick_next_slot = '0;
    pick_next_entry = '0;
    pick_next_length = '0;
    pick_next_stage_address = '0;
    pick_next_expired = 1'b0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      if (pick_win[i]) begin
        pick_next_slot = pick_next_slot | SLOT_BITS'(i);
        pick_next_entry = pick_next_entry | slot_entry[i];
        pick_next_length = pick_next_length | slot_length[i];
        pick_next_stage_address = pick_next_stage_address | slot_stage_address[i];
        pick_next_expired = pick_next_expired | slot_expired[i];
      end
    end
  end

  // The choice made in the cycle of an issue still names the issued slot,
  // which is harmless because no parked packet issues in the next cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_found;
    end
    pick_slot <= pick_next_slot;
    pick_queue <= entry_queue[pick_next_entry];
    pick_length <= pick_next_length;
    pick_stage_address <= pick_next_stage_address;
    pick_expired <= pick_next_expired;
  end

  // Buffers taken, in ring order from the head
  logic [255:0] taken_address;
  logic [63:0]  taken_length;
  logic [63:0]  taken_id;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      taken_address[64*i +: 64] = l_slot[(int'(head) + i) % 4].address;
      taken_length[16*i +: 16] = l_slot[(int'(head) + i) % 4].length;
      taken_id[16*i +: 16] = l_slot[(int'(head) + i) % 4].id;
    end
  end

  // Command queue
  typedef struct packed {
    logic [7:0]   queue_id;
    logic [13:0]  length;
    logic         drop;
    logic         expired;
    logic [6:0]   stage_address;
    logic [2:0]   count;
    logic         complete;
    logic [255:0] address;
    logic [63:0]  buffer_length;
    logic [63:0]  id;
    logic [59:0]  used_address;
    logic         used_wrap;
    logic [10:0]  vector;
    logic [7:0]   coal_count;
    logic [15:0]  coal_timeout;
    logic [15:0]  wait_timeout;
  } command_t;

  // The loop's command is captured every cycle with no enable, so the loop
  // drives only a valid bit. The queue behind it keeps the commands that the
  // scatter does not take at once.
  command_t   command [COMMANDS];
  command_t   command_new;
  command_t   command_last;
  command_t   command_head;
  logic       command_last_valid;
  logic [2:0] command_write_pointer;
  logic [2:0] command_read_pointer;
  logic       command_queue_empty;
  logic       command_push;
  logic       command_pop;

  assign command_queue_empty = command_write_pointer == command_read_pointer;
  assign command_push = command_last_valid & ~(command_queue_empty & cmd_ready);
  assign command_pop = ~command_queue_empty & cmd_ready;
  assign command_occupancy = (command_write_pointer - command_read_pointer) + 3'(command_last_valid);

  // Used descriptor address for each position that the forward can give,
  // summed beside the position's compare. Written as selects of separate
  // sums, which synthesis would otherwise share.
  logic [59:0] used_address_held;
  logic [59:0] used_address_less;
  logic [59:0] used_address_step;
  logic [59:0] used_address;

  assign used_address_held = l_config.base + 60'(state.ring.pos);
  assign used_address_less = l_config.base + 60'(s_pos_less);
  assign used_address_step = l_config.base + 60'(s_pos_step);
  assign used_address = (used_address_held & {60{~s_forward}})
                      | (used_address_less & {60{s_forward & s_pos_over}})
                      | (used_address_step & {60{s_forward & ~s_pos_over}});

  always_comb begin
    command_new.queue_id = l_op.queue_id;
    command_new.length = l_op.length;
    command_new.drop = ~packet_admit;
    command_new.expired = packet_drop_expired;
    command_new.stage_address = l_op.stage_address;
    command_new.count = packet_admit ? take : 3'd0;
    command_new.complete = ~packet_admit | covered;
    command_new.address = taken_address;
    command_new.buffer_length = taken_length;
    command_new.id = taken_id;
    command_new.used_address = used_address;
    command_new.used_wrap = state_now.ring.wrap;
    command_new.vector = l_config.vector;
    command_new.coal_count = l_config.coal_count;
    command_new.coal_timeout = l_config.coal_timeout;
    command_new.wait_timeout = l_config.wait_timeout;
  end

  // A valid command is written at the write pointer whether or not the
  // scatter takes it at once, which keeps cmd_ready off the entries' enables.
  // Packets issue only with room for their commands, so that slot is free.
  always_ff @(posedge clk) begin
    command_last <= command_new;
    if (command_last_valid) begin
      command[command_write_pointer[1:0]] <= command_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_last_valid <= 1'b0;
      command_write_pointer <= 3'd0;
      command_read_pointer <= 3'd0;
    end else begin
      command_last_valid <= packet_command;
      if (command_push) begin
        command_write_pointer <= command_write_pointer + 3'd1;
      end
      if (command_pop) begin
        command_read_pointer <= command_read_pointer + 3'd1;
      end
    end
  end

  assign command_head = command_queue_empty ? command_last : command[command_read_pointer[1:0]];
  assign cmd_valid = ~command_queue_empty | command_last_valid;
  assign cmd_queue = command_head.queue_id;
  assign cmd_length = command_head.length;
  assign cmd_drop = command_head.drop;
  assign cmd_expired = command_head.expired;
  assign cmd_stage_address = command_head.stage_address;
  assign cmd_count = command_head.count;
  assign cmd_complete = command_head.complete;
  assign cmd_buffer_address = command_head.address;
  assign cmd_buffer_length = command_head.buffer_length;
  assign cmd_buffer_id = command_head.id;
  assign cmd_used_address = command_head.used_address;
  assign cmd_used_wrap = command_head.used_wrap;
  assign cmd_vector = command_head.vector;
  assign cmd_coal_count = command_head.coal_count;
  assign cmd_coal_timeout = command_head.coal_timeout;
  assign cmd_wait_timeout = command_head.wait_timeout;

  // Reads in flight of a rolled-back or reset queue, and the younger reads
  // that a discard drops, are flushed here and in the descriptor fetch
  logic queue_reset;
  logic give_back;

  assign queue_reset = l_valid & (l_op.kind == OP_QREG) & l_op.write & (l_op.offset == 3'd7) & l_op.strobe[0]
                     & l_op.data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
      give_back <= 1'b0;
      reset_park_drop <= 1'b0;
    end else begin
      flush_valid <= (l_valid & (l_op.kind == OP_ROLLBACK)) | queue_reset | read_discard;
      give_back <= read_current & read_partial;
      reset_park_drop <= queue_reset & hit;
    end
    flush_queue <= l_op.queue_id;
    reset_park_entry <= hit_index;
  end

  // More-buffers reply, register answer, event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      more_reply_valid <= 1'b0;
      count_rx_packet <= 1'b0;
      count_drop_disabled <= 1'b0;
      count_drop_empty <= 1'b0;
    end else begin
      more_reply_valid <= is_more;
      count_rx_packet <= packet_admit;
      count_drop_disabled <= packet_drop_disabled;
      count_drop_empty <= packet_drop_empty;
    end
    more_reply_count <= (hit & state.open) ? take : 3'd0;
    more_reply_complete <= (hit & state.open) ? covered : 1'b1;
    more_reply_address <= taken_address;
    more_reply_length <= taken_length;
    more_reply_id <= taken_id;
  end

  logic answer_now;
  logic queue_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending <= 1'b0;
      answer_now <= 1'b0;
      qreg_done <= 1'b0;
    end else begin
      if (config_changed) begin
        config_pending <= 1'b1;
      end else if (config_write_now) begin
        config_pending <= 1'b0;
      end
      answer_now <= l_valid & (l_op.kind == OP_QREG) & ~config_changed;
      qreg_done <= answer_now | config_write_now;
    end
    if (config_changed) begin
      config_pending_queue <= l_op.queue_id;
      config_pending_word <= config_next;
    end
    if (l_valid & (l_op.kind == OP_QREG)) begin
      qreg_read_data <= (l_op.offset <= 3'd6) ? (register_view | {7'd0, (l_op.offset == 3'd6) & queue_busy, 24'd0})
                                               : 32'd0;
    end
  end

  // Stage S: position advance over the taken buffers
  logic        s_refill;
  logic [7:0]  s_queue;
  logic [1:0]  s_gen;
  logic [7:0]  s_seq;
  logic [2:0]  s_reach;
  logic [2:0]  s_reach_limit;
  logic [14:0] s_pos_base;
  logic        s_wrap_base;
  logic [2:0]  s_take;
  logic [15:0] s_limit;
  logic [15:0] s_size;
  logic [59:0] s_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      s_refill <= 1'b0;
      s_advance <= 1'b0;
    end else begin
      s_refill <= l_valid & want_refill;
      s_advance <= take_buffers & (take != 3'd0);
    end
    s_index <= allocate ? victim_index : hit_index;
    s_queue <= l_op.queue_id;
    s_gen <= next.ring.gen;
    s_seq <= next.ring.seq + 8'(reach_before);
    s_reach <= reach_before;
    s_reach_limit <= l_reach_limit;
    s_pos_base <= next.ring.pos;
    s_wrap_base <= next.ring.wrap;
    s_take <= take_buffers ? take : 3'd0;
    s_limit <= l_size_less[take_buffers ? take : 3'd0];
    s_size <= l_config.size;
    s_base <= l_config.base;
  end

  assign s_pos_over = {1'b0, s_pos_base} >= s_limit;
  assign s_pos_less = 15'({1'b0, s_pos_base} - s_limit);
  assign s_pos_step = s_pos_base + 15'(s_take);
  assign s_pos_new = s_pos_over ? s_pos_less : s_pos_step;
  assign s_wrap_new = s_wrap_base ^ s_pos_over;

  // Stage T: next read position, before the ring end
  logic        t_refill;
  logic [7:0]  t_queue;
  logic [1:0]  t_gen;
  logic [7:0]  t_seq;
  logic [2:0]  t_room;
  logic [15:0] t_position_sum;
  logic [15:0] t_size;
  logic [59:0] t_base;
  logic [43:0] t_base_high_next;
  logic        t_wrap;
  logic        t_over;
  logic        t_flushed;

  always_ff @(posedge clk) begin
    if (reset) begin
      t_refill <= 1'b0;
    end else begin
      t_refill <= s_refill;
    end
    t_queue <= s_queue;
    t_gen <= s_gen;
    t_seq <= s_seq;
    t_room <= s_reach_limit - s_reach;
    t_position_sum <= {1'b0, s_pos_new} + 16'(s_reach);
    t_size <= s_size;
    t_base <= s_base;
    t_base_high_next <= s_base[59:16] + 44'd1;
    t_wrap <= s_wrap_new;
  end

  assign t_over = t_position_sum >= t_size;

  // A flush drops every refill of its queue formed before the operation
  // that raised it. That operation's own refill is at stage S then.
  assign t_flushed = flush_valid & (t_queue == flush_queue);

  // Stage U: address and count, cut at the 64-byte block and the ring end
  logic        u_refill;
  logic [7:0]  u_queue;
  logic [1:0]  u_gen;
  logic [7:0]  u_seq;
  logic [2:0]  u_room;
  logic [15:0] u_position;
  logic [15:0] u_size;
  logic [59:0] u_base;
  logic [43:0] u_base_high_next;
  logic        u_wrap;

  always_ff @(posedge clk) begin
    if (reset) begin
      u_refill <= 1'b0;
    end else begin
      u_refill <= t_refill & ~t_flushed;
    end
    u_queue <= t_queue;
    u_gen <= t_gen;
    u_seq <= t_seq;
    u_room <= t_room;
    u_position <= t_over ? t_position_sum - t_size : t_position_sum;
    u_size <= t_size;
    u_base <= t_base;
    u_base_high_next <= t_base_high_next;
    u_wrap <= t_wrap ^ t_over;
  end

  logic [16:0] u_address_low;
  logic [59:0] u_address;
  logic [15:0] u_to_end;
  logic [2:0]  u_to_block;
  logic [2:0]  u_count;
  logic        u_push;

  // The upper 44 bits take a carry from the low sum only, so their increment
  // is made a stage earlier.
  assign u_address_low = {1'b0, u_base[15:0]} + {1'b0, u_position};
  assign u_address = {u_address_low[16] ? u_base_high_next : u_base[59:16], u_address_low[15:0]};
  assign u_to_end = u_size - u_position;
  assign u_to_block = 3'd4 - 3'(u_address[1:0]);

  always_comb begin
    u_count = u_room;
    if (u_to_block < u_count) begin
      u_count = u_to_block;
    end
    if (u_to_end < 16'(u_count)) begin
      u_count = 3'(u_to_end);
    end
  end

  // A read cut at the block or the ring end asks for fewer descriptors than
  // it claims, so a younger claim of its queue would read past the gap. Its
  // result discards such claims anyway. Until that result has passed the
  // loop, or the queue is flushed, younger refills of the queue leave unread.
  logic [255:0] cut_pending;

  assign u_push = u_refill & ~(flush_valid & (u_queue == flush_queue)) & ~cut_pending[u_queue];

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_pending <= '0;
    end else begin
      if (flush_valid | give_back) begin
        cut_pending[flush_queue] <= 1'b0;
      end
      if (u_push & (u_count != u_room)) begin
        cut_pending[u_queue] <= 1'b1;
      end
    end
  end

  // Refill queue
  typedef struct packed {
    logic [7:0]  queue_id;
    logic [1:0]  gen;
    logic [59:0] address;
    logic [2:0]  count;
    logic [2:0]  claim;
    logic [7:0]  seq;
    logic        wrap;
  } refill_t;

  // A queued refill whose queue is flushed is stale and leaves the queue
  // without going to the descriptor fetch.
  refill_t      refill_entry [REFILLS];
  logic [REFILLS-1:0] refill_stale;
  logic [3:0]   refill_write_pointer;
  logic [3:0]   refill_read_pointer;
  logic         refill_head_stale;
  logic         refill_pop;

  assign refill_occupancy = refill_write_pointer - refill_read_pointer;
  assign refill_head_stale = refill_stale[refill_read_pointer[2:0]];
  assign refill_pop = (refill_valid & refill_ready) | ((refill_occupancy != 4'd0) & refill_head_stale);

  always_ff @(posedge clk) begin
    if (u_push) begin
      refill_entry[refill_write_pointer[2:0]] <= '{queue_id: u_queue, gen: u_gen, address: u_address, count: u_count,
                                                   claim: u_room, seq: u_seq, wrap: u_wrap};
    end
    for (int k = 0; k < REFILLS; k++) begin
      if (u_push & (refill_write_pointer[2:0] == 3'(k))) begin
        refill_stale[k] <= 1'b0;
      end else if (flush_valid & (refill_entry[k].queue_id == flush_queue)) begin
        refill_stale[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_write_pointer <= 4'd0;
      refill_read_pointer <= 4'd0;
    end else begin
      if (u_push) begin
        refill_write_pointer <= refill_write_pointer + 4'd1;
      end
      if (refill_pop) begin
        refill_read_pointer <= refill_read_pointer + 4'd1;
      end
    end
  end

  // Deferred refills
  // An operation decides at the precompute stage whether its refill may go
  // into the queue: the requests already queued, those of the operations
  // at stages L to U and its own must fit in the eight entries. Without
  // room the operation still passes the loop, claims no slots and
  // sets its queue's pending bit. A pending queue is issued again as a
  // refill operation, which has no effect of its own at the loop, so the
  // usual refill rule asks for the read once, at the current generation.
  logic [255:0] refill_pending;
  logic [3:0]   refill_ahead;
  logic [7:0]   refill_search;
  logic [255:0] search_bits;
  logic         search_found;
  logic [7:0]   search_queue;

  assign refill_ahead = refill_occupancy + 4'(l_valid) + 4'(s_refill) + 4'(t_refill) + 4'(u_refill);
  assign refill_room = refill_ahead < 4'(REFILLS);

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_pending <= '0;
    end else begin
      if (grant_refill) begin
        refill_pending[refill_pick_queue] <= 1'b0;
      end
      if (p_valid & ~refill_room) begin
        refill_pending[p_op.queue_id] <= 1'b1;
      end
    end
  end

  // Round robin from the queue after the last one issued: the lowest pending
  // queue at or above the search start, by a tree of pair choices. When
  // there is none the search starts again from queue 0.
  always_comb begin
    logic         node_valid [256];
    logic [7:0]   node_queue [256];
    for (int q = 0; q < 256; q++) begin
      search_bits[q] = refill_pending[q] & (8'(q) >= refill_search);
      node_valid[q] = search_bits[q];
      node_queue[q] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int n = 0; n < (128 >> level); n++) begin
        node_queue[n] = node_valid[2 * n] ? node_queue[2 * n] : (node_queue[2 * n + 1] | (8'd1 << level));
        node_valid[n] = node_valid[2 * n] | node_valid[2 * n + 1];
      end
    end
    search_found = node_valid[0];
    search_queue = node_queue[0];
  end

  // The choice is registered. A granted queue's bit clears one cycle before
  // its stale choice could be seen, and no grant follows a grant directly.
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_search <= 8'd0;
      refill_pick_valid <= 1'b0;
    end else begin
      if (grant_refill) begin
        refill_search <= refill_pick_queue + 8'd1;
      end else if (~search_found) begin
        refill_search <= 8'd0;
      end
      refill_pick_valid <= search_found;
    end
    refill_pick_queue <= search_queue;
  end

  // Queue lookup for QSTATE.BUSY, from a copy of the loop's queue ID
  // A packet is looked up from its ingress handshake on, in the ingress and
  // then here until the scatter takes its command, and a read from its
  // refill request on, here until the descriptor fetch takes it. The other
  // units look up the rest.
  logic [2:0] command_count;
  logic       command_busy;
  logic       refill_busy;

  // The packet queue is matched a cycle ahead, against the queue at the
  // precompute stage, as the ingress matches its own entries. A packet
  // leaves the queue only when it commits at the loop, and no operation of
  // its queue reaches the loop in the next cycle, by when the command
  // register or the park table shows it.
  logic [3:0] packet_match;
  logic       l_queued;

  assign busy_queue_early = p_op.queue_id;

  always_comb begin
    logic [1:0] offset;
    for (int i = 0; i < 4; i++) begin
      offset = 2'(i) - packet_commit_pointer[1:0];
      packet_match[i] = ({1'b0, offset} < (packet_write_pointer - packet_commit_pointer))
                      & (packet_queue_id[i] == p_op.queue_id);
    end
  end

  always_ff @(posedge clk) begin
    l_queued <= |packet_match;
  end

  assign command_count = command_write_pointer - command_read_pointer;

  always_comb begin
    logic [1:0] command_offset;
    logic [2:0] refill_offset;
    command_busy = command_last_valid & ~command_last.drop & (command_last.queue_id == busy_queue);
    for (int k = 0; k < COMMANDS; k++) begin
      command_offset = 2'(k) - command_read_pointer[1:0];
      command_busy = command_busy | (({1'b0, command_offset} < command_count) & ~command[k].drop
                                     & (command[k].queue_id == busy_queue));
    end
    refill_busy = (s_refill & (s_queue == busy_queue)) | (t_refill & (t_queue == busy_queue))
                | (u_refill & (u_queue == busy_queue));
    for (int k = 0; k < REFILLS; k++) begin
      refill_offset = 3'(k) - refill_read_pointer[2:0];
      refill_busy = refill_busy | (({1'b0, refill_offset} < refill_occupancy)
                                   & (refill_entry[k].queue_id == busy_queue));
    end
  end

  assign queue_busy = l_parked | l_queued | busy_ingress | command_busy | refill_busy | busy_payload | busy_used
                    | busy_reads;

  assign refill_valid = (refill_occupancy != 4'd0) & ~refill_head_stale;
  assign refill_queue = refill_entry[refill_read_pointer[2:0]].queue_id;
  assign refill_gen = refill_entry[refill_read_pointer[2:0]].gen;
  assign refill_address = refill_entry[refill_read_pointer[2:0]].address;
  assign refill_count = refill_entry[refill_read_pointer[2:0]].count;
  assign refill_claim = refill_entry[refill_read_pointer[2:0]].claim;
  assign refill_seq = refill_entry[refill_read_pointer[2:0]].seq;
  assign refill_wrap = refill_entry[refill_read_pointer[2:0]].wrap;

endmodule
