// Refill requests from the run tracker become DMA reads of the guest's ring,
// and a table of outstanding reads keeps what each completion needs. A
// completion is checked in ring order, and its available prefix is written
// into the queue's window slots, one SRAM per slot, as soon as it arrives.
// Its result goes back to the run tracker only when every older read of the
// queue has gone back, so descriptors join the window in ring order even
// when the DMA engine returns reads out of order.
module vrx_desc_fetch #(
  parameter int OUTSTANDING_READS = 24
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         flush_valid,
  input  logic [7:0]   flush_queue,

  input  logic         refill_valid,
  output logic         refill_ready,
  input  logic [7:0]   refill_queue,
  input  logic [1:0]   refill_gen,
  input  logic [59:0]  refill_address,
  input  logic [2:0]   refill_count,
  input  logic [2:0]   refill_claim,
  input  logic [7:0]   refill_seq,
  input  logic         refill_wrap,

  output logic         fetched_valid,
  input  logic         fetched_ready,
  output logic [7:0]   fetched_queue,
  output logic [1:0]   fetched_gen,
  output logic [2:0]   fetched_claimed,
  output logic [2:0]   fetched_available,
  output logic         fetched_short,
  output logic         fetched_error,

  input  logic         window_read,
  input  logic [7:0]   window_read_queue,
  output logic [511:0] window_read_data,

  input  logic [7:0]   busy_queue,
  output logic         busy_reads,

  output logic         dmar_req_valid,
  input  logic         dmar_req_ready,
  output logic [59:0]  dmar_req_addr,
  output logic [6:0]   dmar_req_len,
  output logic [9:0]   dmar_req_tag,

  input  logic         dmar_cpl_valid,
  output logic         dmar_cpl_ready,
  input  logic [511:0] dmar_cpl_data,
  input  logic [9:0]   dmar_cpl_tag,
  input  logic         dmar_cpl_error,

  output logic         count_cpl_unexpected,
  output logic         count_desc_error
);

  localparam int INDEX_BITS = $clog2(OUTSTANDING_READS);

  typedef struct packed {
    logic [7:0]  queue_id;
    logic [1:0]  gen;
    logic [59:0] address;
    logic [2:0]  count;
    logic [2:0]  claim;
    logic [7:0]  seq;
    logic        wrap;
    logic [1:0]  rotation;
  } request_t;

  // Request queue, two entries. Issue moves only the read pointer, which
  // keeps it off the entries' enables. A request whose queue is flushed
  // while it waits is stale and is dropped instead of issued. The rotation
  // of the read's lanes into window slots (first lane less the sequence
  // number) is taken here, so the read table only copies it.
  request_t   request [2];
  request_t   head;
  logic [1:0] request_valid;
  logic [1:0] request_stale;
  logic [1:0] request_valid_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       request_push;
  logic       head_valid;
  logic       head_stale;
  logic       head_drop;
  logic       issue;
  logic       pop;

  assign request_push = refill_valid & refill_ready;
  assign head = request[read_pointer];
  assign head_valid = request_valid[read_pointer];
  assign head_stale = request_stale[read_pointer] | (flush_valid & (head.queue_id == flush_queue));
  assign head_drop = head_valid & head_stale;
  assign pop = issue | head_drop;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      request_valid_next[k] = (request_valid[k] & ~(pop & (read_pointer == 1'(k)))) | (request_push & (write_pointer == 1'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      refill_ready <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      write_pointer <= write_pointer ^ request_push;
      read_pointer <= read_pointer ^ pop;
      refill_ready <= ~(&request_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (request_push & (write_pointer == 1'(k))) begin
        request[k] <= {refill_queue, refill_gen, refill_address, refill_count, refill_claim, refill_seq, refill_wrap, refill_address[1:0] - refill_seq[1:0]};
        request_stale[k] <= flush_valid & (refill_queue == flush_queue);
      end else if (flush_valid & (request[k].queue_id == flush_queue)) begin
        request_stale[k] <= 1'b1;
      end
    end
  end

  // Outstanding reads. An entry lives from issue until its result has gone
  // back (done, then released), or until its completion returns when it
  // has been flushed (stale).
  logic [OUTSTANDING_READS-1:0] entry_valid;
  logic [OUTSTANDING_READS-1:0] entry_stale;
  logic [OUTSTANDING_READS-1:0] entry_done;
  logic [9:0]                   entry_tag       [OUTSTANDING_READS];
  logic [1:0]                   entry_gen       [OUTSTANDING_READS];
  logic [2:0]                   entry_claim     [OUTSTANDING_READS];
  logic [1:0]                   entry_first     [OUTSTANDING_READS];
  logic [1:0]                   entry_last      [OUTSTANDING_READS];
  logic [1:0]                   entry_rotation  [OUTSTANDING_READS];
  logic [7:0]                   entry_seq       [OUTSTANDING_READS];
  logic                         entry_wrap      [OUTSTANDING_READS];
  logic [1:0]                   entry_older     [OUTSTANDING_READS];
  logic [2:0]                   entry_available [OUTSTANDING_READS];
  logic                         entry_error     [OUTSTANDING_READS];

  // Busy lookup for the register view
  always_comb begin
    busy_reads = 1'b0;
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      busy_reads = busy_reads | (entry_valid[k] & (entry_tag[k][9:2] == busy_queue));
    end
    for (int k = 0; k < 2; k++) begin
      busy_reads = busy_reads | (request_valid[k] & (request[k].queue_id == busy_queue));
    end
  end

  // Release: one result a cycle, from a read that is done and has no older
  // read of its queue left in the table
  logic [OUTSTANDING_READS-1:0] releasable;
  logic [OUTSTANDING_READS-1:0] release_vector;
  logic                         release_now;
  logic [9:0]                   release_tag;
  logic [1:0]                   release_gen;
  logic [2:0]                   release_claim;
  logic [1:0]                   release_first;
  logic [1:0]                   release_last;
  logic [2:0]                   release_available;
  logic                         release_error;

  always_comb begin
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      releasable[k] = entry_valid[k] & entry_done[k] & ~entry_stale[k] & (entry_older[k] == 2'd0);
    end
  end

  assign release_vector = releasable & ~(releasable - 1'b1);
  assign release_now = (|releasable) & (~fetched_valid | fetched_ready);

  always_comb begin
    release_tag = '0;
    release_gen = '0;
    release_claim = '0;
    release_first = '0;
    release_last = '0;
    release_available = '0;
    release_error = 1'b0;
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      release_tag = release_tag | (entry_tag[k] & {10{release_vector[k]}});
      release_gen = release_gen | (entry_gen[k] & {2{release_vector[k]}});
      release_claim = release_claim | (entry_claim[k] & {3{release_vector[k]}});
      release_first = release_first | (entry_first[k] & {2{release_vector[k]}});
      release_last = release_last | (entry_last[k] & {2{release_vector[k]}});
      release_available = release_available | (entry_available[k] & {3{release_vector[k]}});
      release_error = release_error | (entry_error[k] & release_vector[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_valid <= 1'b0;
    end else if (release_now) begin
      fetched_valid <= 1'b1;
    end else if (fetched_ready) begin
      fetched_valid <= 1'b0;
    end
    if (release_now) begin
      fetched_queue <= release_tag[9:2];
      fetched_gen <= release_gen;
      fetched_claimed <= release_claim;
      fetched_available <= release_available;
      fetched_short <= release_available != ({1'b0, release_last} - {1'b0, release_first} + 3'd1);
      fetched_error <= release_error;
    end
  end

  // Issue from the head. The tag's low bits take the first number, counting
  // up from the request's generation, that no read of the queue holds, so
  // with one read at a time they follow the generation.
  logic [OUTSTANDING_READS-1:0] head_same_queue;
  logic [OUTSTANDING_READS-1:0] free_entry;
  logic [3:0]                   number_busy;
  logic [3:0]                   number_older;
  logic [1:0]                   head_number;
  logic [1:0]                   head_older;
  logic                         number_free;
  logic                         skid_valid;

  always_comb begin
    number_busy = 4'd0;
    number_older = 4'd0;
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      head_same_queue[k] = entry_valid[k] & (entry_tag[k][9:2] == head.queue_id);
      for (int n = 0; n < 4; n++) begin
        if (head_same_queue[k] & (entry_tag[k][1:0] == 2'(n))) begin
          number_busy[n] = 1'b1;
          number_older[n] = number_older[n] | (~entry_stale[k] & ~(release_now & release_vector[k]));
        end
      end
    end
    head_number = head.gen;
    number_free = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (~number_busy[2'(head.gen + 2'(i))]) begin
        head_number = head.gen + 2'(i);
        number_free = 1'b1;
      end
    end
    head_older = 2'(3'(number_older[0]) + 3'(number_older[1]) + 3'(number_older[2]) + 3'(number_older[3]));
  end

  assign free_entry = ~entry_valid & (entry_valid + 1'b1);
  assign issue = head_valid & ~head_stale & ~skid_valid & number_free & ~(&entry_valid);

  // Completion port register
  logic                  completion_clk;
  logic                  completion_valid;
  logic [511:0]          completion_data;
  logic [9:0]            completion_tag;
  logic                  completion_error;
  logic                  lookup;
  logic                  load_result;
  logic                  has_write;
  logic                  write_pending;
  logic [7:0]            pending_seq;
  logic [7:0]            pending_queue;
  logic [INDEX_BITS-1:0] pending_index;
  logic                  write_active;
  logic                  write_now;
  logic                  completion_valid_next;
  logic                  matched_next;
  logic                  write_pending_next;

  vrx_clock_gate u_completion_gate (
    .clk         (clk),
    .enable      (dmar_cpl_ready),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completion_data <= dmar_cpl_data;
    completion_tag <= dmar_cpl_tag;
    completion_error <= dmar_cpl_error;
  end

  // Tag compare, made a cycle ahead on the value that the port register
  // takes, so the lookup starts from a register. Only entries valid in that
  // cycle compare, so a read issued in the cycle before cannot match. No
  // real completion is lost by it, since a request leaves the port register
  // a cycle after its issue.
  // The port's tag and the held one are compared apart and selected last,
  // since the port's tag arrives late in the cycle.
  logic [OUTSTANDING_READS-1:0] tag_equal;
  logic [OUTSTANDING_READS-1:0] port_tag_equal;
  logic [OUTSTANDING_READS-1:0] held_tag_equal;

  always_comb begin
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      port_tag_equal[k] = entry_tag[k] == dmar_cpl_tag;
      held_tag_equal[k] = entry_tag[k] == completion_tag;
    end
  end

  always_ff @(posedge clk) begin
    tag_equal <= entry_valid & ((port_tag_equal & {OUTSTANDING_READS{dmar_cpl_ready}})
                              | (held_tag_equal & {OUTSTANDING_READS{~dmar_cpl_ready}}));
  end

  // Ready is also high in the cycle that checks the port register's
  // completion, which is certain once its lookup is done and no write is
  // pending. A window write that a window read delays moves into the
  // pending copy, so the port register is free at the end of that cycle and
  // takes a completion every other cycle.
  assign completion_valid_next = dmar_cpl_ready ? dmar_cpl_valid : completion_valid & ~lookup;
  assign matched_next = completion_valid & ~lookup;
  assign write_pending_next = write_active & window_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_valid <= 1'b0;
      dmar_cpl_ready <= 1'b0;
    end else begin
      completion_valid <= completion_valid_next;
      dmar_cpl_ready <= ~completion_valid_next | (matched_next & ~write_pending_next);
    end
  end

  // Table lookup, a cycle ahead of the checks. Only reads still waiting for
  // their completion match, and a read whose window write is pending is not
  // done yet, so it is left out too. The matched entry stays until the
  // checks are done, and a flush in between still marks it stale.
  logic [OUTSTANDING_READS-1:0] completion_match;
  logic [OUTSTANDING_READS-1:0] match_next;
  logic                         matched;
  logic [OUTSTANDING_READS-1:0] pending_entry;
  logic                         completion_hit;
  logic                         found_stale;
  logic [7:0]                   found_seq;
  logic                         found_wrap;
  logic [1:0]                   first_next;
  logic [1:0]                   last_next;
  logic [7:0]                   seq_next;
  logic                         wrap_next;
  logic [3:0]                   asked_next;
  logic [1:0]                   rotation_next;
  logic [3:0]                   lane_asked;

  always_comb begin
    first_next = 2'd0;
    last_next = 2'd0;
    rotation_next = 2'd0;
    seq_next = 8'd0;
    wrap_next = 1'b0;
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      pending_entry[k] = write_pending & (pending_index == INDEX_BITS'(k));
      match_next[k] = entry_valid[k] & ~entry_done[k] & ~pending_entry[k] & tag_equal[k];
      first_next = first_next | (entry_first[k] & {2{match_next[k]}});
      last_next = last_next | (entry_last[k] & {2{match_next[k]}});
      rotation_next = rotation_next | (entry_rotation[k] & {2{match_next[k]}});
      seq_next = seq_next | (entry_seq[k] & {8{match_next[k]}});
      wrap_next = wrap_next | (entry_wrap[k] & match_next[k]);
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      asked_next[l] = (2'(l) >= first_next) & (2'(l) <= last_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      matched <= 1'b0;
    end else begin
      matched <= matched_next;
    end
    if (~matched) begin
      completion_match <= match_next;
      lane_asked <= asked_next;
      found_seq <= seq_next;
      found_wrap <= wrap_next;
    end
  end

  assign completion_hit = |completion_match;
  assign found_stale = |(completion_match & entry_stale);

  // Descriptor checks by lane, made from the port register in the match
  // cycle for both wrap counters, so only a select waits for the entry
  logic [3:0] lane_available;
  logic [3:0] lane_faulty;
  logic [3:0] available_if_set;
  logic [3:0] available_if_clear;
  logic [3:0] lane_set;
  logic [3:0] lane_clear;
  logic [3:0] lane_bad;
  logic [3:0] lane_long;
  logic [3:0] lane_usable;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_set[l] = completion_data[128*l+119] & ~completion_data[128*l+127];
      lane_clear[l] = ~completion_data[128*l+119] & completion_data[128*l+127];
      lane_bad[l] = completion_data[128*l+112] | ~completion_data[128*l+113] | completion_data[128*l+114]
                  | (completion_data[128*l+64 +: 32] == 32'd0);
      lane_long[l] = |completion_data[128*l+80 +: 16];
      lane_usable[l] = wrap_next ? lane_set[l] : lane_clear[l];
    end
  end

  always_ff @(posedge clk) begin
    if (~matched) begin
      available_if_set <= lane_set;
      available_if_clear <= lane_clear;
      lane_faulty <= lane_bad;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_available[l] = found_wrap ? available_if_set[l] : available_if_clear[l];
    end
  end

  // A read stays inside its 64-byte block, so ring order is lane order from
  // the first lane. Stop at the first descriptor that is not available or
  // is faulty.
  logic       prefix_good;
  logic       found_fault;
  logic [3:0] lane_taken;
  logic [2:0] found_available;

  always_comb begin
    prefix_good = 1'b1;
    found_fault = 1'b0;
    found_available = 3'd0;
    for (int l = 0; l < 4; l++) begin
      found_fault = found_fault | (prefix_good & lane_asked[l] & lane_available[l] & lane_faulty[l]);
      prefix_good = prefix_good & (~lane_asked[l] | (lane_available[l] & ~lane_faulty[l]));
      lane_taken[l] = prefix_good & lane_asked[l];
      found_available = found_available + 3'(lane_taken[l]);
    end
  end

  assign has_write = ~completion_error & (|lane_taken);

  // Window write, in the check cycle, or in a later cycle from the pending
  // copy when a window read takes the check cycle. The copy holds the slot
  // words themselves, so the port register can already take the next
  // completion. A younger read's slots may be written before an older read
  // returns; they lie beyond the queue's fill, so no packet uses them until
  // the older results have gone back.
  logic                  pending_clk;
  logic                  pending_load;
  logic [INDEX_BITS-1:0] match_index;
  logic [7:0]            write_seq;
  logic [7:0]            write_queue;

  always_comb begin
    match_index = '0;
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      if (completion_match[k]) begin
        match_index = match_index | INDEX_BITS'(k);
      end
    end
  end

  // A stale read's completion is dropped with no window write. Its write
  // could otherwise land after the newer read's and replace slots that the
  // run tracker already counts.
  assign lookup = completion_valid & matched & ~write_pending;
  assign load_result = lookup & completion_hit & ~found_stale;
  assign write_active = write_pending | (load_result & has_write);
  assign write_now = write_active & ~window_read;

  assign write_seq = write_pending ? pending_seq : found_seq;
  assign write_queue = write_pending ? pending_queue : completion_tag[9:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_active & window_read;
    end
  end

  assign pending_load = lookup & window_read;

  vrx_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_seq <= found_seq;
    pending_queue <= completion_tag[9:2];
    pending_index <= match_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_cpl_unexpected <= 1'b0;
      count_desc_error <= 1'b0;
    end else begin
      count_cpl_unexpected <= lookup & ~completion_hit;
      count_desc_error <= load_result & (completion_error | found_fault);
    end
  end

  // Table updates. An entry is allocated at issue and is done once its
  // completion is checked and written. A done entry goes at its release,
  // or at once when it is stale.
  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      if (reset) begin
        entry_valid[k] <= 1'b0;
      end else if (issue & free_entry[k]) begin
        entry_valid[k] <= 1'b1;
      end else if ((release_now & release_vector[k]) | (entry_done[k] & entry_stale[k])) begin
        entry_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      if (~entry_valid[k]) begin
        entry_done[k] <= 1'b0;
      end else if ((lookup & completion_match[k] & (found_stale | ~has_write | ~window_read))
                   | (pending_entry[k] & write_now)) begin
        entry_done[k] <= 1'b1;
      end
      if (load_result & completion_match[k]) begin
        entry_available[k] <= completion_error ? 3'd0 : found_available;
        entry_error[k] <= completion_error | found_fault;
      end
    end
  end

  // Every free entry takes the head's fields in every cycle, so issue sets
  // only a valid bit and stays off the table's enables. A flush (rollback,
  // queue reset or a discard after an incomplete read) marks every read of
  // its queue stale, so no generation can alias an outstanding read. A
  // release moves each younger read of its queue one place up.
  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTSTANDING_READS; k++) begin
      if (~entry_valid[k]) begin
        entry_stale[k] <= 1'b0;
        entry_tag[k] <= {head.queue_id, head_number};
        entry_gen[k] <= head.gen;
        entry_claim[k] <= head.claim;
        entry_first[k] <= head.address[1:0];
        entry_last[k] <= 2'(head.address[1:0] + head.count - 3'd1);
        entry_rotation[k] <= head.rotation;
        entry_seq[k] <= head.seq;
        entry_wrap[k] <= head.wrap;
        entry_older[k] <= head_older;
      end else begin
        if (flush_valid & (entry_tag[k][9:2] == flush_queue)) begin
          entry_stale[k] <= 1'b1;
        end
        if (release_now & (entry_tag[k][9:2] == release_tag[9:2]) & (entry_older[k] != 2'd0)) begin
          entry_older[k] <= entry_older[k] - 2'd1;
        end
      end
    end
  end

  // Skid register, loaded whenever it is empty
  logic [59:0] skid_address;
  logic [2:0]  skid_count;
  logic [9:0]  skid_tag;
  logic        port_taking;

  assign port_taking = dmar_req_ready | ~dmar_req_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | issue) & ~port_taking;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_address <= head.address;
      skid_count <= head.count;
      skid_tag <= {head.queue_id, head_number};
    end
  end

  // Request port register
  logic       request_clk;
  logic [2:0] port_count;

  vrx_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (port_taking | reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    dmar_req_valid <= ~reset & (skid_valid | issue);
    if (skid_valid) begin
      dmar_req_addr <= skid_address;
      port_count <= skid_count;
      dmar_req_tag <= skid_tag;
    end else begin
      dmar_req_addr <= head.address;
      port_count <= head.count;
      dmar_req_tag <= {head.queue_id, head_number};
    end
  end

  assign dmar_req_len = {port_count, 4'b0000};

  // Window SRAMs, slot j in SRAM j
  // Each slot has its own lane selects, decoded in the match cycle, so the
  // select registers can sit by their SRAM. The slot word is cut into three
  // fields of 32 bits with a select each. The fields' selects are also
  // qualified by a different condition that every written lane meets (asked,
  // available, not faulty), which changes no written word but keeps
  // synthesis from merging the copies back into one flop.
  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic [3:0]   goes;
    logic [3:0]   low_select;
    logic [3:0]   high_select;
    logic [3:0]   tail_select;
    logic         saturate;
    logic         low_pending;
    logic         high_pending;
    logic         tail_pending;
    logic [31:0]  low;
    logic [31:0]  high;
    logic [15:0]  length;
    logic [15:0]  id;
    logic [95:0]  found_word;
    logic         found_write;
    logic [95:0]  pending_word;
    logic         pending_write;
    logic [1:0]   offset;
    logic [7:0]   seq;
    logic         write;
    logic [127:0] word;
    logic [8:0]   sweep_count;
    logic         sweep_write;

    // Slot j takes descriptor i = j - seq from lane first + i, which is lane
    // j + rotation
    always_comb begin
      for (int l = 0; l < 4; l++) begin
        goes[l] = asked_next[l] & (rotation_next == 2'((l - j) & 3));
      end
    end

    always_ff @(posedge clk) begin
      if (~matched) begin
        low_select <= goes & lane_usable;
        high_select <= goes & ~lane_bad;
        tail_select <= goes;
        saturate <= |(goes & lane_long);
      end
    end

    // Pending field selects, 1 only while this slot's pending write waits
    always_ff @(posedge clk) begin
      if (reset) begin
        low_pending <= 1'b0;
        high_pending <= 1'b0;
        tail_pending <= 1'b0;
      end else begin
        low_pending <= write_active & window_read & (write_pending ? low_pending : |low_select);
        high_pending <= write_active & window_read & (write_pending ? high_pending : |high_select);
        tail_pending <= write_active & window_read & (write_pending ? tail_pending : |tail_select);
      end
    end

    always_comb begin
      low = 32'd0;
      high = 32'd0;
      length = {16{saturate}};
      id = 16'd0;
      for (int l = 0; l < 4; l++) begin
        low = low | (completion_data[128*l +: 32] & {32{low_select[l]}});
        high = high | (completion_data[128*l+32 +: 32] & {32{high_select[l]}});
        length = length | (completion_data[128*l+64 +: 16] & {16{tail_select[l]}});
        id = id | (completion_data[128*l+96 +: 16] & {16{tail_select[l]}});
      end
    end

    assign found_word = {id, length, high, low};
    assign found_write = |(tail_select & lane_taken);

    always_ff @(posedge pending_clk) begin
      pending_word <= found_word;
      pending_write <= found_write;
    end

    assign offset = 2'(j) - write_seq[1:0];
    assign seq = write_seq + {6'd0, offset};
    assign word[31:0] = low_pending ? pending_word[31:0] : found_word[31:0];
    assign word[63:32] = high_pending ? pending_word[63:32] : found_word[63:32];
    assign word[95:64] = tail_pending ? pending_word[95:64] : found_word[95:64];
    assign word[127:96] = {24'd0, seq};
    assign write = write_now & (write_pending ? pending_write : found_write);

    // Each slot counts the context sweep itself, in step with the run
    // tracker's count, so that no single flop drives all four SRAMs' write
    // data across the die (run 029).
    always_ff @(posedge clk) begin
      if (reset) begin
        sweep_count <= 9'd0;
      end else if (~sweep_count[8]) begin
        sweep_count <= sweep_count + 9'd1;
      end
    end

    assign sweep_write = ~sweep_count[8];

    // The sweep stores a sequence number whose low bits are not the slot's,
    // so a slot never written since reset can never match.
    vrx_sram_256x128 u_window (
      .clk        (clk),
      .enable     (sweep_write | window_read | write),
      .write      (sweep_write | write),
      .address    (sweep_write ? sweep_count[7:0] : (window_read ? window_read_queue : write_queue)),
      .write_data (sweep_write ? {30'd0, ~2'(j), 96'd0} : word),
      .read_data  (window_read_data[128*j +: 128])
    );
  end

endmodule
