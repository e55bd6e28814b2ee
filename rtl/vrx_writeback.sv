// Used descriptor writeback and MSI-X coalescing. Used descriptors pass a
// two-entry intake queue into one hold slot per context cache entry, each
// holding one queue's used descriptors in one 64-byte block of its ring, and a
// slot goes to the scatter as one beat once its block is complete, its timer
// or its queue's MSI-X request is due, it is evicted, or staging runs empty.
// Each beat handed over is kept in order until wb_taken reports it on dmaw, and
// is then counted into its queue's coalescing entry (one per cache entry as
// well), which raises an MSI-X request by count, by timeout, or early when one
// queue more than the entries needs a place. Which slot and which coalescing
// entry hold each queue is kept in match vectors that are written along with
// the tables, so no cycle compares queue IDs across them.
module vrx_writeback #(
  parameter int CACHE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         used_valid,
  output logic         used_ready,
  input  logic [7:0]   used_queue,
  input  logic [59:0]  used_address,
  input  logic [15:0]  used_id,
  input  logic [15:0]  used_length,
  input  logic         used_wrap,
  input  logic [10:0]  used_vector,
  input  logic [7:0]   used_coal_count,
  input  logic [15:0]  used_coal_timeout,

  input  logic         staging_empty,
  input  logic         evict_valid,
  input  logic [7:0]   evict_queue,

  input  logic [7:0]   busy_queue,
  output logic         busy_used,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [57:0]  wb_address,
  output logic [511:0] wb_data,
  output logic [63:0]  wb_strobe,
  input  logic         wb_taken,

  output logic         msix_valid,
  input  logic         msix_ready,
  output logic [10:0]  msix_vector
);

  localparam int SLOTS = CACHE_ENTRIES;
  localparam int ENTRIES = CACHE_ENTRIES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int INTAKE_WIDTH = 136;

  // Intake queue
  logic                          intake_push;
  logic                          intake_pop;
  logic                          intake_filled;
  logic                          intake_full;
  logic [1:0]                    intake_valid;
  logic [1:0][INTAKE_WIDTH-1:0]  intake_entry;
  logic [INTAKE_WIDTH-1:0]       intake_head;
  logic [1:0]                    intake_late;
  logic                          used_late;
  logic [1:0]                    intake_keep;

  assign used_ready = ~reset & ~intake_full;
  assign intake_push = used_valid & used_ready;

  vrx_writeback_fifo #(
    .WIDTH (INTAKE_WIDTH),
    .DEPTH (2)
  ) u_intake (
    .clk       (clk),
    .reset     (reset),
    .push      (intake_push),
    .push_data ({used_queue, used_address, used_id, used_length, used_wrap, used_vector, used_coal_count, used_coal_timeout}),
    .push_flag (used_late),
    .keep      (intake_keep),
    .pop       (intake_pop),
    .head      (intake_head),
    .filled    (intake_filled),
    .full      (intake_full),
    .valid     (intake_valid),
    .entry     (intake_entry),
    .flag      (intake_late)
  );

  logic [7:0]  new_queue;
  logic [57:0] new_block;
  logic [1:0]  new_lane;
  logic [15:0] new_id;
  logic [15:0] new_length;
  logic        new_wrap;
  logic [10:0] new_vector;
  logic [7:0]  new_threshold;
  logic [15:0] new_timeout;
  logic [7:0]  second_queue;
  logic [57:0] second_block;
  logic        second_wrap;

  assign {new_queue, new_block, new_lane, new_id, new_length, new_wrap, new_vector, new_threshold, new_timeout} = intake_head;
  assign second_queue = intake_entry[1][INTAKE_WIDTH-1 -: 8];
  assign second_block = intake_entry[1][INTAKE_WIDTH-9 -: 58];
  assign second_wrap = intake_entry[1][35];

  // Intake positions after this cycle, as the FIFO moves its entries
  logic [1:0] intake_shifted;
  logic [1:0] intake_load;

  assign intake_shifted = intake_pop ? {1'b0, intake_valid[1]} : intake_valid;
  assign intake_load[0] = intake_push & ~intake_shifted[0];
  assign intake_load[1] = intake_push & ~intake_shifted[1] & intake_shifted[0];

  // Hold slots
  // A slot holds descriptors while any lane bit is set. The lanes of a slot
  // rise from one descriptor to the next, which in-order use gives within a
  // block, so each lane holds one descriptor at most.
  logic [3:0]        slot_lanes [SLOTS];
  logic [7:0]        slot_queue [SLOTS];
  logic [57:0]       slot_block [SLOTS];
  logic [SLOTS-1:0]  slot_wrap;
  logic [3:0][15:0]  slot_id [SLOTS];
  logic [3:0][15:0]  slot_length [SLOTS];
  logic [10:0]       slot_vector [SLOTS];
  logic [7:0]        slot_threshold [SLOTS];
  logic [15:0]       slot_timeout [SLOTS];
  logic [15:0]       slot_timer [SLOTS];
  logic [SLOTS-1:0]  slot_timer_zero;
  logic [SLOTS-1:0]  slot_release;
  logic [SLOTS-1:0]  slot_late;
  logic [SLOTS-1:0]  slot_late_now;
  logic [SLOTS-1:0]  slot_valid;
  logic [SLOTS-1:0]  offer;
  logic              offer_valid;
  logic              handover;

  // Coalescing entries
  logic [ENTRIES-1:0] coal_valid;
  logic [7:0]         coal_queue [ENTRIES];
  logic [7:0]         coal_count [ENTRIES];
  logic [15:0]        coal_timer [ENTRIES];
  logic [ENTRIES-1:0] coal_timer_zero;
  logic [10:0]        coal_vector [ENTRIES];
  logic [ENTRIES-1:0] entry_expired;

  assign entry_expired = coal_valid & coal_timer_zero;

  // Match vectors
  // intake_slot: the valid slot of an intake entry's queue. intake_same: that
  // slot holds the entry's block and wrap counter. intake_clear: it holds no
  // lane at or above the entry's lane. intake_held: the number of lanes it
  // holds. intake_coal, slot_coal and inflight_coal: the coalescing entries,
  // valid or not, that hold the queue of an intake entry, a slot and a beat
  // handed over, so a bit is read together with coal_valid. Vectors of empty
  // intake and inflight positions are not kept up to date and are never read.
  logic [1:0][SLOTS-1:0]   intake_slot;
  logic [1:0]              intake_same;
  logic [1:0]              intake_clear;
  logic [1:0][2:0]         intake_held;
  logic [1:0][ENTRIES-1:0] intake_coal;
  logic [ENTRIES-1:0]      slot_coal [SLOTS];
  logic [3:0][ENTRIES-1:0] inflight_coal;

  // Intake head against the slots
  logic [SLOTS-1:0]  slot_hit;
  logic [3:0]        hit_lanes;
  logic              hit_offered;
  logic              joins;
  logic [SLOTS-1:0]  slot_free;
  logic              slot_join;
  logic              slot_start;
  logic [SLOTS-1:0]  start_slot;
  logic [SLOTS-1:0]  join_slot;
  logic              release_hit;
  logic              release_victim;
  logic [SLOT_BITS-1:0] victim;
  logic [SLOTS-1:0]  due;

  assign slot_hit = intake_slot[0];

  always_comb begin
    hit_lanes = 4'd0;
    for (int h = 0; h < SLOTS; h++) begin
      hit_lanes = hit_lanes | ({4{slot_hit[h]}} & slot_lanes[h]);
    end
  end

  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      slot_free[h] = ~slot_valid[h];
      for (int j = 0; j < h; j++) begin
        slot_free[h] = slot_free[h] & slot_valid[j];
      end
    end
  end

  assign hit_offered = |(slot_hit & offer);
  assign joins = intake_same[0] & intake_clear[0];

  assign slot_join = intake_filled & |slot_hit & ~hit_offered & joins;
  assign slot_start = intake_filled & ~|slot_hit & ~&slot_valid;
  assign intake_pop = slot_join | slot_start;

  // The same decisions per slot, from registers in fewer steps. At most one
  // slot holds the head's queue, so hit_offered is that slot's offer bit,
  // and a free slot exists exactly when not every slot holds.
  assign start_slot = {SLOTS{intake_filled & ~|slot_hit}} & slot_free;
  assign join_slot = {SLOTS{intake_filled & joins}} & slot_hit & ~offer;

  // A descriptor that cannot join releases its queue's slot, and a queue that
  // finds every slot holding releases the next one in turn, unless a beat is
  // already on its way out. Either waits at the head for the slot to empty.
  assign release_hit = intake_filled & |slot_hit & ~hit_offered & ~joins;
  assign release_victim = intake_filled & ~|slot_hit & &slot_valid & ~|due & ~offer_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= '0;
    end else if (release_victim) begin
      victim <= (victim == SLOT_BITS'(SLOTS - 1)) ? '0 : victim + 1'b1;
    end
  end

  // Slot update
  // slot_valid is 1 exactly while a lane bit is set.
  always_ff @(posedge clk) begin
    for (int h = 0; h < SLOTS; h++) begin
      if (reset) begin
        slot_lanes[h] <= 4'd0;
        slot_valid[h] <= 1'b0;
      end else if (start_slot[h]) begin
        slot_lanes[h] <= 4'd1 << new_lane;
        slot_valid[h] <= 1'b1;
      end else if (join_slot[h]) begin
        slot_lanes[h] <= slot_lanes[h] | (4'd1 << new_lane);
      end else if (handover && offer[h]) begin
        slot_lanes[h] <= 4'd0;
        slot_valid[h] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < SLOTS; h++) begin
      if (reset || !slot_valid[h] || (handover && offer[h])) begin
        slot_release[h] <= 1'b0;
      end else if ((release_hit && slot_hit[h])
                   || (release_victim && victim == SLOT_BITS'(h))
                   || (evict_valid && slot_queue[h] == evict_queue)) begin
        slot_release[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < SLOTS; h++) begin
      if (start_slot[h] || join_slot[h]) begin
        slot_id[h][new_lane] <= new_id;
        slot_length[h][new_lane] <= new_length;
        slot_vector[h] <= new_vector;
        slot_threshold[h] <= new_threshold;
        slot_timeout[h] <= new_timeout;
      end
      if (start_slot[h]) begin
        slot_queue[h] <= new_queue;
        slot_block[h] <= new_block;
        slot_wrap[h] <= new_wrap;
        slot_timer[h] <= new_timeout;
        slot_timer_zero[h] <= new_timeout == 16'd0;
      end else if (slot_valid[h] && !slot_timer_zero[h]) begin
        slot_timer[h] <= slot_timer[h] - 16'd1;
        slot_timer_zero[h] <= slot_timer[h] == 16'd1;
      end
    end
  end

  // Release conditions
  // The queue's request is due when its held and counted descriptors reach
  // the count, or when its coalescing entry's timer has run out. The entry
  // keeps its timer at 0 until its request is pushed, so the slot stays due.
  // Each slot keeps these as registered flags: slot_enough when its held
  // descriptors alone reach the count, slot_reach when they do with the
  // counted ones, slot_expired when its entry's timer has run out.
  logic [SLOTS-1:0] slot_enough;
  logic [SLOTS-1:0] slot_reach;
  logic [SLOTS-1:0] slot_expired;
  logic [SLOTS-1:0] count_due;

  // A late slot is not waited for, so its queue's waiting request neither
  // releases it nor counts toward it.
  assign slot_late_now = slot_late & slot_expired;

  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      count_due[h] = slot_enough[h] | (~slot_late_now[h] & slot_reach[h]);
      due[h] = slot_valid[h]
             & (slot_lanes[h][3]
                | slot_timer_zero[h]
                | slot_release[h]
                | staging_empty
                | count_due[h]
                | (slot_expired[h] & ~slot_late[h]));
    end
  end

  // A slot started while its queue's request waits is late, so that request
  // does not wait for it. The mark lasts only as long as that request waits,
  // so a later entry of the queue waits for the slot again.
  always_ff @(posedge clk) begin
    for (int h = 0; h < SLOTS; h++) begin
      if (reset) begin
        slot_late[h] <= 1'b0;
      end else if (start_slot[h]) begin
        slot_late[h] <= intake_late[0] & intake_keep[0];
      end else begin
        slot_late[h] <= slot_late_now[h];
      end
    end
  end

  // Offer, one slot at a time in turn
  // The turn is one-hot. Slot k is ahead of slot h when the turn lies in
  // h + 1 to k, counted around, and a slot is picked when no slot ahead of it
  // is a candidate. offer_valid is 1 exactly while a slot is on offer.
  logic [SLOTS-1:0] turn;
  logic [SLOTS-1:0] ahead [SLOTS];
  logic [SLOTS-1:0] candidate;
  logic             inflight_full;
  logic             offer_free;
  logic [SLOTS-1:0] pick;

  assign offer_free = ~offer_valid | handover;
  assign candidate = due & ~offer;

  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      for (int k = 0; k < SLOTS; k++) begin
        ahead[h][k] = 1'b0;
        for (int d = 1; d <= (k - h + SLOTS) % SLOTS; d++) begin
          ahead[h][k] = ahead[h][k] | turn[(h + d) % SLOTS];
        end
      end
      pick[h] = candidate[h] & ~|(candidate & ahead[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer <= '0;
      offer_valid <= 1'b0;
      turn <= SLOTS'(1);
    end else if (offer_free) begin
      offer <= pick;
      offer_valid <= |candidate;
      if (|candidate) begin
        turn <= {pick[SLOTS-2:0], pick[SLOTS-1]};
      end
    end
  end

  // Offered beat
  // The offered slot takes no descriptor until wb_ready, so the beat holds.
  assign wb_valid = offer_valid & ~inflight_full;
  assign handover = wb_valid & wb_ready;

  logic [3:0]  offer_lanes;
  logic        offer_wrap;
  logic [7:0]  offer_queue;
  logic [10:0] offer_vector;
  logic [7:0]  offer_threshold;
  logic [15:0] offer_timeout;
  logic        offer_expired;
  logic        offer_late;
  logic [2:0]  offer_total;
  logic [8:0]  offer_short;
  logic [ENTRIES-1:0] offer_coal;

  always_comb begin
    wb_address = 58'd0;
    offer_lanes = 4'd0;
    offer_wrap = 1'b0;
    offer_queue = 8'd0;
    offer_vector = 11'd0;
    offer_threshold = 8'd0;
    offer_timeout = 16'd0;
    offer_expired = 1'b0;
    offer_late = 1'b0;
    offer_coal = '0;
    for (int h = 0; h < SLOTS; h++) begin
      wb_address = wb_address | ({58{offer[h]}} & slot_block[h]);
      offer_lanes = offer_lanes | ({4{offer[h]}} & slot_lanes[h]);
      offer_wrap = offer_wrap | (offer[h] & slot_wrap[h]);
      offer_queue = offer_queue | ({8{offer[h]}} & slot_queue[h]);
      offer_vector = offer_vector | ({11{offer[h]}} & slot_vector[h]);
      offer_threshold = offer_threshold | ({8{offer[h]}} & slot_threshold[h]);
      offer_timeout = offer_timeout | ({16{offer[h]}} & slot_timeout[h]);
      offer_expired = offer_expired | (offer[h] & slot_timer_zero[h]);
      offer_late = offer_late | (offer[h] & slot_late_now[h]);
      offer_coal = offer_coal | ({ENTRIES{offer[h]}} & slot_coal[h]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] length;
      logic [15:0] id;
      length = 16'd0;
      id = 16'd0;
      for (int h = 0; h < SLOTS; h++) begin
        if (offer[h] && slot_lanes[h][lane]) begin
          length = length | slot_length[h][lane];
          id = id | slot_id[h][lane];
        end
      end
      wb_data[128*lane +: 128] = {offer_wrap, 7'd0, offer_wrap, 7'd0, id, 16'd0, length, 64'd0};
      wb_strobe[16*lane +: 16] = {{8{offer_lanes[lane]}}, 8'd0};
    end
  end

  assign offer_total = {2'd0, offer_lanes[0]} + {2'd0, offer_lanes[1]} + {2'd0, offer_lanes[2]} + {2'd0, offer_lanes[3]};

  // Coalescing count less the beat's total, negative when the beat alone
  // reaches it
  assign offer_short = {1'b0, offer_threshold} - {6'd0, offer_total};

  // Beats handed over, in order
  // A beat that wb_taken has reported is counted into its coalescing entry
  // when that can complete, which for an eviction needs room in the request
  // queue. Until then it stays in the FIFO and holds back new beats. A beat
  // that its hold timer released raises its request as soon as it is counted.
  logic [2:0]  taken_count;
  logic        absorb;
  logic [3:0]  inflight_valid;
  logic [3:0][47:0] inflight_entry;
  logic [3:0]  inflight_late;
  logic [3:0]  inflight_keep;
  logic [47:0] beat;
  logic [7:0]  beat_queue;
  logic [2:0]  beat_total;
  logic [10:0] beat_vector;
  logic [8:0]  beat_short;
  logic [15:0] beat_timeout;
  logic        beat_expired;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_count <= 3'd0;
    end else begin
      taken_count <= taken_count + {2'd0, wb_taken} - {2'd0, absorb};
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  vrx_writeback_fifo #(
    .WIDTH (48),
    .DEPTH (4)
  ) u_inflight (
    .clk       (clk),
    .reset     (reset),
    .push      (handover),
    .push_data ({offer_queue, offer_total, offer_vector, offer_short, offer_timeout, offer_expired}),
    .push_flag (offer_late),
    .keep      (inflight_keep),
    .pop       (absorb),
    .head      (beat),
    .filled    (),
    .full      (inflight_full),
    .valid     (inflight_valid),
    .entry     (inflight_entry),
    .flag      (inflight_late)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {beat_queue, beat_total, beat_vector, beat_short, beat_timeout, beat_expired} = beat;

  // Inflight positions after this cycle, as the FIFO moves its entries
  logic [3:0] inflight_shifted;
  logic [3:0] inflight_load;

  assign inflight_shifted = absorb ? {1'b0, inflight_valid[3:1]} : inflight_valid;
  assign inflight_load = {4{handover}} & ~inflight_shifted & {inflight_shifted[2:0], 1'b1};

  // Used descriptors of the queue asked about
  // Entries of the FIFO below taken_count have been reported by wb_taken.
  logic [1:0] busy_intake;
  logic [SLOTS-1:0] busy_slot;
  logic [3:0] busy_inflight;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      busy_intake[k] = intake_valid[k] & (intake_entry[k][INTAKE_WIDTH-1 -: 8] == busy_queue);
    end
    for (int h = 0; h < SLOTS; h++) begin
      busy_slot[h] = slot_valid[h] & (slot_queue[h] == busy_queue);
    end
    for (int k = 0; k < 4; k++) begin
      busy_inflight[k] = inflight_valid[k] & (3'(k) >= taken_count) & (inflight_entry[k][47 -: 8] == busy_queue);
    end
  end

  assign busy_used = |busy_intake | |busy_slot | |busy_inflight;

  // Coalescing entries
  // A timer counts down from the timeout, and 0 means that the entry's request
  // waits for the request queue. Descriptors counted into it meanwhile are
  // announced by that request, since it goes out after they were taken.
  logic [ENTRIES*(ENTRIES-1)/2-1:0] age;
  logic [ENTRIES-1:0] older [ENTRIES];

  // Allocation order, one bit per pair of entries
  function automatic int pair(int first, int second);
    return first * (2 * ENTRIES - 1 - first) / 2 + second - first - 1;
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = age[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~age[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Descriptors in flight at an expired entry
  // An entry whose timer has run out holds its request while its queue has a
  // descriptor in the intake queue, a slot or a beat not yet counted, so that
  // the request announces them. Descriptors that arrive while it waits are
  // marked late and are not waited for, so a busy queue cannot hold the
  // request back for ever. Only the waits of an expired entry are read, and
  // the late marks of its queue hold while it is expired, so the marks are
  // read here as stored.
  logic [ENTRIES-1:0] used_coal;
  logic [ENTRIES-1:0] entry_waits;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      used_coal[i] = coal_queue[i] == used_queue;
    end
  end

  assign used_late = |(used_coal & entry_expired);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      intake_keep[k] = |(intake_coal[k] & entry_expired);
    end
    for (int k = 0; k < 4; k++) begin
      inflight_keep[k] = |(inflight_coal[k] & entry_expired);
    end
  end

  always_comb begin
    entry_waits = '0;
    for (int k = 0; k < 2; k++) begin
      entry_waits = entry_waits | ({ENTRIES{intake_valid[k] & ~intake_late[k]}} & intake_coal[k]);
    end
    for (int h = 0; h < SLOTS; h++) begin
      entry_waits = entry_waits | ({ENTRIES{slot_valid[h] & ~slot_late[h]}} & slot_coal[h]);
    end
    for (int k = 0; k < 4; k++) begin
      entry_waits = entry_waits | ({ENTRIES{inflight_valid[k] & ~inflight_late[k]}} & inflight_coal[k]);
    end
  end

  // Match, requests and choices
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] request;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] oldest_valid;
  logic [ENTRIES-1:0] oldest_request;
  logic        evict;
  logic [ENTRIES-1:0] claim;
  logic        claimed;
  logic        push_normal;
  logic [ENTRIES-1:0] pushed;
  logic [ENTRIES-1:0] request_pick;
  logic        request_push;
  logic [10:0] request_data;
  logic        request_full;

  assign hit = inflight_coal[0] & coal_valid;
  assign request = entry_expired & ~entry_waits;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_first[i] = ~coal_valid[i];
      oldest_valid[i] = coal_valid[i];
      oldest_request[i] = request[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          free_first[i] = free_first[i] & coal_valid[j];
        end
        if (j != i) begin
          oldest_valid[i] = oldest_valid[i] & (~coal_valid[j] | older[i][j]);
          oldest_request[i] = oldest_request[i] & (~request[j] | older[i][j]);
        end
      end
    end
  end

  assign absorb = (taken_count != 3'd0) & (|hit | ~&coal_valid | ~request_full);
  assign evict = absorb & ~|hit & &coal_valid;
  assign claim = (!absorb || |hit) ? '0 : evict ? oldest_valid : free_first;
  assign claimed = absorb & ~|hit;
  assign push_normal = ~evict & |request & ~request_full;
  assign pushed = push_normal ? oldest_request : '0;
  assign request_pick = evict ? oldest_valid : pushed;
  assign request_push = evict | push_normal;

  always_comb begin
    request_data = 11'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      request_data = request_data | ({11{request_pick[i]}} & coal_vector[i]);
    end
  end

  // Entry update
  // A count reaches the coalescing count with the beat when it reaches
  // beat_short, which leaves the sum out of the compare. A timer at 0 stays
  // there, and its count is not changed. A pushed entry's timer is 0, so it keeps its
  // count and timer when its queue's beat is counted, and its vector is not
  // read again before a claim writes it.
  logic       fire_first;
  logic       fire_now;
  logic [8:0] sum [ENTRIES];
  logic [ENTRIES-1:0] timer_one;
  logic [ENTRIES-1:0] fire;
  logic [ENTRIES-1:0] stop;

  assign fire_now = (beat_timeout == 16'd0) | beat_expired;
  assign fire_first = fire_now | beat_short[8] | (beat_short == 9'd0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      sum[i] = {1'b0, coal_count[i]} + {6'd0, beat_total};
      timer_one[i] = coal_timer[i] == 16'd1;
      fire[i] = fire_now | beat_short[8] | ({1'b0, coal_count[i]} >= beat_short);
      stop[i] = coal_timer_zero[i] | (absorb & hit[i] & fire[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (claim[i]) begin
        coal_queue[i] <= beat_queue;
        coal_vector[i] <= beat_vector;
        coal_count[i] <= {5'd0, beat_total};
        coal_timer[i] <= fire_first ? 16'd0 : beat_timeout;
        coal_timer_zero[i] <= fire_first;
      end else begin
        if (absorb && hit[i]) begin
          coal_vector[i] <= beat_vector;
        end
        if (absorb && hit[i] && !coal_timer_zero[i]) begin
          coal_count[i] <= sum[i][7:0];
        end
        coal_timer[i] <= stop[i] ? 16'd0 : coal_timer[i] - 16'd1;
        coal_timer_zero[i] <= stop[i] | timer_one[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        coal_valid[i] <= 1'b0;
      end else if (claim[i]) begin
        coal_valid[i] <= 1'b1;
      end else if (pushed[i]) begin
        coal_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j && claim[i]) begin
          age[pair(i, j)] <= 1'b0;
        end else if (i < j && claim[j]) begin
          age[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Queue compares for the match vectors
  // Each compares a new queue, block or coalescing entry with the tables as
  // they stand, and the vectors take the result at the write.
  logic [SLOTS-1:0]   used_slot;
  logic [SLOTS-1:0]   used_slot_same;
  logic               used_same;
  logic               used_twin;
  logic               used_twin_same;
  logic               second_twin;
  logic               second_twin_same;
  logic [SLOTS-1:0]   beat_slot;
  logic               used_beat;
  logic               second_beat;
  logic               head_beat;
  logic [3:0]         inflight_beat;
  logic               offer_beat;
  logic [SLOTS-1:0]   slot_keep;
  logic [3:0]         used_slot_lanes;
  logic [3:0]         head_base;
  logic               used_clear;
  logic               used_twin_clear;
  logic               second_twin_clear;
  logic [3:0]         joined_lanes;

  always_comb begin
    used_slot_lanes = 4'd0;
    offer_beat = 1'b0;
    for (int h = 0; h < SLOTS; h++) begin
      used_slot[h] = slot_valid[h] & (slot_queue[h] == used_queue);
      used_slot_same[h] = (slot_block[h] == used_address[59:2]) & (slot_wrap[h] == used_wrap);
      used_slot_lanes = used_slot_lanes | ({4{used_slot[h]}} & slot_lanes[h]);
      beat_slot[h] = slot_queue[h] == beat_queue;
      offer_beat = offer_beat | (offer[h] & beat_slot[h]);
      slot_keep[h] = ~(handover & offer[h]);
    end
    for (int k = 0; k < 4; k++) begin
      inflight_beat[k] = inflight_entry[k][47 -: 8] == beat_queue;
    end
  end

  assign used_same = |(used_slot & used_slot_same);
  assign used_twin = used_queue == new_queue;
  assign used_twin_same = (used_address[59:2] == new_block) & (used_wrap == new_wrap);
  assign second_twin = second_queue == new_queue;
  assign second_twin_same = (second_block == new_block) & (second_wrap == new_wrap);
  assign used_beat = used_queue == beat_queue;
  assign second_beat = second_queue == beat_queue;
  assign head_beat = new_queue == beat_queue;

  // Lanes of the head's slot after a join or start, against the lane of the
  // descriptor that takes the head's place
  assign head_base = {1'b0, |slot_hit ? intake_held[0] : 3'd0} + 4'd1;
  assign joined_lanes = (slot_join ? hit_lanes : 4'd0) | (4'd1 << new_lane);
  assign used_clear = (used_slot_lanes >> used_address[1:0]) == 4'd0;
  assign used_twin_clear = (joined_lanes >> used_address[1:0]) == 4'd0;
  assign second_twin_clear = (joined_lanes >> intake_entry[1][69:68]) == 4'd0;

  // Intake match vectors
  // A slot that starts takes the head's queue and block, so only a later
  // descriptor of the head's queue can match it.
  logic [SLOTS-1:0]   used_slot_next;
  logic [SLOTS-1:0]   second_slot_next;
  logic [SLOTS-1:0]   head_slot_next;
  logic               used_same_next;
  logic               second_same_next;
  logic               used_clear_next;
  logic               second_clear_next;
  logic [2:0]         used_held_next;
  logic [2:0]         second_held_next;
  logic [ENTRIES-1:0] used_coal_next;
  logic [ENTRIES-1:0] second_coal_next;
  logic [ENTRIES-1:0] head_coal_next;

  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      used_slot_next[h] = start_slot[h] ? used_twin : used_slot[h] & slot_keep[h];
      second_slot_next[h] = start_slot[h] ? second_twin : intake_slot[1][h] & slot_keep[h];
      head_slot_next[h] = start_slot[h] | (intake_slot[0][h] & slot_keep[h]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      used_coal_next[i] = claim[i] ? used_beat : used_coal[i];
      second_coal_next[i] = claim[i] ? second_beat : intake_coal[1][i];
      head_coal_next[i] = claim[i] ? head_beat : intake_coal[0][i];
    end
  end

  assign used_same_next = (slot_start & used_twin) ? used_twin_same : used_same;
  assign second_same_next = (slot_start & second_twin) ? second_twin_same : intake_same[1];
  assign used_clear_next = (intake_pop & used_twin) ? used_twin_clear : used_clear;
  assign second_clear_next = (intake_pop & second_twin) ? second_twin_clear : intake_clear[1];
  assign used_held_next = (intake_pop & used_twin) ? head_base[2:0] : 3'($countones(used_slot_lanes));
  assign second_held_next = (intake_pop & second_twin) ? head_base[2:0] : intake_held[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_slot <= '0;
      intake_coal <= '0;
    end else begin
      if (intake_load[0]) begin
        intake_slot[0] <= used_slot_next;
        intake_coal[0] <= used_coal_next;
      end else if (intake_pop) begin
        intake_slot[0] <= second_slot_next;
        intake_coal[0] <= second_coal_next;
      end else begin
        intake_slot[0] <= head_slot_next;
        intake_coal[0] <= head_coal_next;
      end
      if (intake_load[1]) begin
        intake_slot[1] <= used_slot_next;
        intake_coal[1] <= used_coal_next;
      end else begin
        intake_slot[1] <= second_slot_next;
        intake_coal[1] <= second_coal_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_load[0]) begin
      intake_same[0] <= used_same_next;
      intake_clear[0] <= used_clear_next;
      intake_held[0] <= used_held_next;
    end else if (intake_pop) begin
      intake_same[0] <= second_same_next;
      intake_clear[0] <= second_clear_next;
      intake_held[0] <= second_held_next;
    end
    if (intake_load[1]) begin
      intake_same[1] <= used_same_next;
      intake_clear[1] <= used_clear_next;
      intake_held[1] <= used_held_next;
    end else begin
      intake_same[1] <= second_same_next;
      intake_clear[1] <= second_clear_next;
      intake_held[1] <= second_held_next;
    end
  end

  // Slot and inflight match vectors
  always_ff @(posedge clk) begin
    for (int h = 0; h < SLOTS; h++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (reset) begin
          slot_coal[h][i] <= 1'b0;
        end else if (claim[i]) begin
          slot_coal[h][i] <= start_slot[h] ? head_beat : beat_slot[h];
        end else begin
          slot_coal[h][i] <= start_slot[h] ? intake_coal[0][i] : slot_coal[h][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (reset) begin
          inflight_coal[k][i] <= 1'b0;
        end else if (inflight_load[k]) begin
          inflight_coal[k][i] <= claim[i] ? offer_beat : offer_coal[i];
        end else if (absorb && k < 3) begin
          inflight_coal[k][i] <= claim[i] ? inflight_beat[(k + 1) % 4] : inflight_coal[(k + 1) % 4][i];
        end else begin
          inflight_coal[k][i] <= claim[i] ? inflight_beat[k] : inflight_coal[k][i];
        end
      end
    end
  end

  // Count and timer flags of the slots
  // The head's queue takes the held count of the slot it joins or starts (no
  // lanes held before a start), and the slot of the beat's queue takes what
  // the beat does to its coalescing entry. Each flag chooses among compares
  // made from registers, so only the choice waits for this cycle's
  // decisions.
  logic [7:0]         head_count;
  logic               head_gone;
  logic               head_absorb;
  logic               head_stays;
  logic               head_beat_entry;
  logic               head_enough;
  logic               head_reach;
  logic               head_expired;
  logic [7:0]         hit_count;
  logic               hit_zero;
  logic               hit_fire;
  logic [2:0]         slot_held [SLOTS];
  logic [SLOTS-1:0]   gone;
  logic [SLOTS-1:0]   beat_entry;
  logic [SLOTS-1:0]   stays;
  logic [SLOTS-1:0]   slot_reach_next;
  logic [SLOTS-1:0]   slot_expired_next;

  always_comb begin
    head_count = 8'd0;
    head_gone = 1'b0;
    head_absorb = 1'b0;
    head_stays = 1'b0;
    head_beat_entry = 1'b0;
    hit_count = 8'd0;
    hit_zero = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_count = head_count | ({8{intake_coal[0][i] & coal_valid[i]}} & coal_count[i]);
      head_gone = head_gone | (intake_coal[0][i] & coal_valid[i] & (claim[i] | pushed[i]));
      head_absorb = head_absorb | (intake_coal[0][i] & hit[i] & ~coal_timer_zero[i]);
      head_stays = head_stays | (intake_coal[0][i] & coal_valid[i] & (coal_timer_zero[i] | timer_one[i]));
      head_beat_entry = head_beat_entry | (intake_coal[0][i] & hit[i]);
      hit_count = hit_count | ({8{hit[i]}} & coal_count[i]);
      hit_zero = hit_zero | (hit[i] & coal_timer_zero[i]);
    end
  end

  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      slot_held[h] = 3'($countones(slot_lanes[h]));
      gone[h] = |(slot_coal[h] & coal_valid & (claim | pushed));
      beat_entry[h] = |(slot_coal[h] & hit);
      stays[h] = |(slot_coal[h] & coal_valid & (coal_timer_zero | timer_one));
    end
  end

  assign hit_fire = fire_now | beat_short[8] | ({1'b0, hit_count} >= beat_short);
  assign head_enough = {1'b0, new_threshold} <= {5'd0, head_base};

  // The head's slot
  always_comb begin
    if (claimed & head_beat) begin
      head_reach = {6'd0, beat_total} + {5'd0, head_base} >= {1'b0, new_threshold};
      head_expired = fire_first;
    end else if (head_gone) begin
      head_reach = 1'b0;
      head_expired = 1'b0;
    end else if (absorb & head_absorb) begin
      head_reach = {1'b0, hit_count} + {6'd0, beat_total} + {5'd0, head_base} >= {1'b0, new_threshold};
      head_expired = head_stays | hit_fire;
    end else begin
      head_reach = {1'b0, head_count} + {5'd0, head_base} >= {1'b0, new_threshold};
      head_expired = head_stays | (absorb & head_beat_entry & hit_fire);
    end
  end

  // Every other slot
  always_comb begin
    for (int h = 0; h < SLOTS; h++) begin
      if (claimed & beat_slot[h]) begin
        slot_reach_next[h] = {6'd0, beat_total} + {6'd0, slot_held[h]} >= {1'b0, slot_threshold[h]};
        slot_expired_next[h] = fire_first;
      end else if (gone[h]) begin
        slot_reach_next[h] = 1'b0;
        slot_expired_next[h] = 1'b0;
      end else if (absorb & beat_entry[h] & ~hit_zero) begin
        slot_reach_next[h] = {1'b0, hit_count} + {6'd0, beat_total} + {6'd0, slot_held[h]} >= {1'b0, slot_threshold[h]};
        slot_expired_next[h] = stays[h] | hit_fire;
      end else begin
        slot_reach_next[h] = slot_reach[h];
        slot_expired_next[h] = stays[h] | (absorb & beat_entry[h] & hit_fire);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < SLOTS; h++) begin
      if (start_slot[h] || join_slot[h]) begin
        slot_enough[h] <= head_enough;
        slot_reach[h] <= head_reach;
      end else begin
        slot_reach[h] <= slot_reach_next[h];
      end
      if (start_slot[h]) begin
        slot_expired[h] <= head_expired;
      end else begin
        slot_expired[h] <= slot_expired_next[h];
      end
    end
  end

  // MSI-X request queue
  logic [10:0] request_head;
  logic        request_waiting;
  logic        skid_valid;
  logic [10:0] skid_vector;
  logic        port_enable;
  logic        port_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  vrx_writeback_fifo #(
    .WIDTH (11),
    .DEPTH (4)
  ) u_request (
    .clk       (clk),
    .reset     (reset),
    .push      (request_push),
    .push_data (request_data),
    .push_flag (1'b0),
    .keep      (4'd0),
    .pop       (request_waiting & ~skid_valid),
    .head      (request_head),
    .filled    (request_waiting),
    .full      (request_full),
    .valid     (),
    .entry     (),
    .flag      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MSI-X port register and skid
  assign port_enable = msix_ready | ~msix_valid | reset;

  vrx_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    msix_valid <= ~reset & (skid_valid | request_waiting);
    msix_vector <= skid_valid ? skid_vector : request_head;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~port_enable & (skid_valid | request_waiting);
    end
    if (!skid_valid) begin
      skid_vector <= request_head;
    end
  end

endmodule
