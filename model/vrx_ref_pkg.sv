// Reference model of vrx as the host sees it
package vrx_ref_pkg;

  // Register map
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_STATUS   = 16'h0004;
  localparam logic [15:0] REG_CONFIG   = 16'h0008;
  localparam logic [15:0] REG_SCRATCH  = 16'h000C;
  localparam logic [15:0] REG_DOORBELL = 16'h0010;
  localparam logic [15:0] REG_COUNTER  = 16'h0020;
  localparam logic [15:0] QREG_BASE    = 16'h1000;
  localparam int          QREG_STRIDE  = 'h20;
  localparam int          QBASE_LO     = 'h00;
  localparam int          QBASE_HI     = 'h04;
  localparam int          QSIZE        = 'h08;
  localparam int          QCTRL        = 'h0C;
  localparam int          QCOAL        = 'h10;
  localparam int          QWAIT        = 'h14;
  localparam int          QSTATE       = 'h18;
  localparam int          QCMD         = 'h1C;
  localparam logic [31:0] ID_VALUE     = 32'h5652_5801;

  // Counters, in register order
  localparam int CNT_RX_PACKETS      = 0;
  localparam int CNT_DROP_LENGTH     = 1;
  localparam int CNT_DROP_DISABLED   = 2;
  localparam int CNT_DROP_EMPTY      = 3;
  localparam int CNT_DROP_TIMEOUT    = 4;
  localparam int CNT_CPL_UNEXPECTED  = 5;
  localparam int CNT_DESC_ERROR      = 6;
  localparam int CNT_LENGTH_MISMATCH = 7;
  localparam int COUNTERS            = 8;

  // Descriptor flags
  localparam logic [15:0] FLAG_NEXT     = 16'h0001;
  localparam logic [15:0] FLAG_WRITE    = 16'h0002;
  localparam logic [15:0] FLAG_INDIRECT = 16'h0004;
  localparam logic [15:0] FLAG_AVAIL    = 16'h0080;
  localparam logic [15:0] FLAG_USED     = 16'h8000;

  localparam int HEADER_BYTES = 12;
  localparam int MAX_LENGTH   = 9216;
  localparam int QUEUES       = 256;

  // Host memory map of the bench. Rings sit at RING_REGION + queue * 16 MB,
  // and the buffer posted at ring position p of queue q sits in its own 1 MB
  // slot, so a write address names its queue and position directly.
  localparam logic [63:0] RING_REGION   = 64'h0000_A000_0000_0000;
  localparam logic [63:0] BUFFER_REGION = 64'hF000_0000_0000_0000;
  localparam logic [63:0] POISON_REGION = 64'h5A00_0000_0000_0000;
  localparam int          SLOT_BYTES    = 1 << 20;

  // Packet kinds: what the block may do with a packet
  localparam int K_DELIVER       = 0;
  localparam int K_MAY_DROP      = 1;
  localparam int K_DROP_LENGTH   = 2;
  localparam int K_DROP_DISABLED = 3;
  localparam int K_DROP_EMPTY    = 4;
  localparam int K_TIMEOUT       = 5;

  // Parked packets that must be dropped unwritten, by the counter they go to
  localparam int K_PARK_DISABLED = 6;
  localparam int K_PARK_TIMEOUT  = 7;

  // Packet outcomes
  localparam int O_PENDING      = 0;
  localparam int O_WRITING      = 1;
  localparam int O_COMPLETE     = 2;
  localparam int O_USED         = 3;
  localparam int O_DROP_FIRST   = 4;
  localparam int O_DROP_TIMEOUT = 5;

  // Slack in clk cycles for an MSI-X request after its trigger
  localparam int MSIX_SLACK = 16;

  // Slack in free cycles of the write channel for a used descriptor beyond
  // its queue's coalescing timeout
  localparam int USED_SLACK = 32;

  function automatic logic [63:0] ring_address(int queue, int offset);
    return RING_REGION | (64'(queue) << 24) | 64'(offset);
  endfunction

  function automatic logic [63:0] buffer_slot(int queue, int position);
    return BUFFER_REGION | (64'(queue) << 36) | (64'(position) * SLOT_BYTES);
  endfunction

  function automatic logic [15:0] avail_flags(bit wrap);
    return FLAG_WRITE | (wrap ? FLAG_AVAIL : FLAG_USED);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      K_DELIVER:       return "deliver";
      K_MAY_DROP:      return "may drop";
      K_DROP_LENGTH:   return "drop for length";
      K_DROP_DISABLED: return "drop for a disabled queue";
      K_DROP_EMPTY:    return "drop for an empty ring";
      K_PARK_DISABLED: return "drop while parked, queue disabled or in error";
      K_PARK_TIMEOUT:  return "drop while parked, wait timeout";
      default:         return "wait timeout";
    endcase
  endfunction

  // Deterministic random numbers, the same in every simulator
  class vrx_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned next();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class vrx_packet;
    int       index;
    int       queue;
    int       length;
    int       kind;
    int       outcome;
    bit       mismatch;
    byte unsigned data[];

    // Buffers claimed when the packet was sent, -1 when not predicted
    longint   claim_first;
    int       claim_buffers;

    // What the block wrote
    longint   first_total;
    int       buffers;
    int       last_length;
    int       header_count;
    bit       rewrite_pending;

    longint   ingress_cycle;
    longint   write_cycle;
    longint   complete_cycle;
    longint   complete_free;
    longint   used_cycle;
    bit       isolated;

    function new(int index, int queue, int length);
      this.index         = index;
      this.queue         = queue;
      this.length        = length;
      this.kind          = K_DELIVER;
      this.outcome       = O_PENDING;
      this.mismatch      = 0;
      this.claim_first   = -1;
      this.claim_buffers = 0;
      this.first_total   = -1;
      this.buffers       = 0;
      this.last_length   = 0;
      this.header_count  = -1;
      this.rewrite_pending = 0;
      this.ingress_cycle = -1;
      this.write_cycle   = -1;
      this.complete_cycle = -1;
      this.complete_free = 0;
      this.used_cycle    = -1;
      this.isolated      = 0;
    endfunction

    function bit droppable();
      return kind != K_DELIVER;
    endfunction

    function bit must_drop_first();
      return kind == K_DROP_LENGTH || kind == K_DROP_DISABLED || kind == K_DROP_EMPTY
             || kind == K_PARK_DISABLED || kind == K_PARK_TIMEOUT;
    endfunction
  endclass

  class vrx_queue_model;
    int          id;

    // Configuration as written
    logic [63:0] ring_base;
    int          size;
    bit          enable;
    bit          error_state;
    int          vector;
    int          coal_count;
    int          coal_timeout;
    int          wait_units;

    // Ring memory as the host sees it
    logic [127:0] ring_word[];

    // Driver: buffers posted at each position
    logic [63:0] post_address[];
    logic [31:0] post_length[];
    logic [15:0] post_id[];
    longint      post_total[];
    longint      posted_total;
    longint      reclaimed_total;
    int          next_id;

    // Doorbells
    longint      doorbell_snapshot;
    longint      doorbell_ack_total;
    longint      doorbell_ack_cycle;
    bit          doorbell_busy;
    longint      ack_totals[$];
    longint      ack_cycles[$];
    longint      settled_total;

    // Strict queues: every packet's buffers are predicted when it is sent
    bit          strict_wanted;
    bit          strict;
    longint      claim_total;
    int          forced_kind;

    // Block side
    longint      next_total;
    vrx_packet   pending[$];
    vrx_packet   used_wait[$];
    bit          active;
    vrx_packet   writing;
    longint      current_first;
    longint      current_total;
    int          current_buffer;
    int          current_offset;
    int          current_bytes;
    int          current_header;
    int          current_header_mask;
    longint      current_start_cycle;

    // MSI-X
    longint      used_taken;
    longint      irq_count;
    longint      uncovered_count;
    longint      uncovered_since;
    longint      reach_cycle;
    longint      stall_mark;
    longint      other_mark;
    longint      visible_used;
    longint      irq_delivered;

    function new(int id);
      this.id = id;
      clear();
    endfunction

    function void clear();
      ring_base          = '0;
      size               = 0;
      enable             = 0;
      error_state        = 0;
      vector             = -1;
      coal_count         = 0;
      coal_timeout       = 0;
      wait_units         = 0;
      ring_word          = new[0];
      post_address       = new[0];
      post_length        = new[0];
      post_id            = new[0];
      post_total         = new[0];
      posted_total       = 0;
      reclaimed_total    = 0;
      next_id            = 0;
      doorbell_snapshot  = 0;
      doorbell_ack_total = -1;
      doorbell_ack_cycle = 0;
      doorbell_busy      = 0;
      ack_totals.delete();
      ack_cycles.delete();
      settled_total      = -1;
      strict_wanted      = 1;
      strict             = 1;
      claim_total        = 0;
      forced_kind        = -1;
      next_total         = 0;
      pending.delete();
      used_wait.delete();
      active             = 0;
      writing            = null;
      used_taken         = 0;
      irq_count          = 0;
      uncovered_count    = 0;
      uncovered_since    = -1;
      reach_cycle        = -1;
      visible_used       = 0;
      irq_delivered      = 0;
    endfunction

    function bit wrap_of(longint total);
      return ((total / size) % 2) == 0;
    endfunction

    function int position_of(longint total);
      return int'(total % size);
    endfunction

    // Buffer length as the block sees it (saturated to 16 bits)
    function int usable_length(int position);
      if (post_length[position] > 32'd65535)
        return 65535;
      return int'(post_length[position]);
    endfunction

    // Buffers announced by a doorbell acknowledged at least 8 cycles ago
    function longint announced(longint now);
      while (ack_cycles.size() != 0 && ack_cycles[0] + 8 <= now) begin
        settled_total = ack_totals.pop_front();
        void'(ack_cycles.pop_front());
      end
      return settled_total;
    endfunction

    function int threshold();
      return coal_count == 0 ? 1 : coal_count;
    endfunction
  endclass

  class vrx_ref_model;
    vrx_queue_model queues[QUEUES];
    vrx_packet      sent[$];
    int             sent_base;
    int             active_queue;
    int             vector_owner[2048];
    longint         cycle;
    string          errors[$];

    // Expected counters
    longint         expect_count[COUNTERS];

    // Packets that may be dropped, dropped unwritten and known to be so only
    // after their queue's wait timeout: parked past it (CNT_DROP_TIMEOUT) or
    // found with an empty ring (CNT_DROP_EMPTY), which the bench cannot tell
    // apart
    longint         expect_either;
    longint         unresolved;
    longint         used_waiting;

    // Statistics for the figures
    longint         write_beats;
    longint         used_small;
    longint         downgrades;
    int             downgrade_queue;
    longint         latency_max;
    longint         latency_packets;

    // Visibility of DMA writes: each beat becomes visible in order, after a
    // delay, and an MSI-X request is delivered once every earlier beat is.
    longint         visible_cycle[$];
    int             visible_queue[$];
    logic [127:0]   visible_word[$];
    int             visible_position[$];
    longint         last_visible;
    longint         irq_due[$];
    int             irq_queue[$];
    longint         msix_stalls;
    longint         msix_taken;
    longint         used_log_cycle[$];
    int             used_log_queue[$];
    int             used_log_count[$];
    vrx_packet      done_log[$];

    // Cycles in which a held used descriptor could have gone out: the write
    // channel idle, no packet half written and no MSI-X request stalled
    longint         free_cycles;
    longint         irq_log_cycle[$];
    int             irq_log_queue[$];
    longint         irq_log_used[$];

    function new();
      foreach (queues[q])
        queues[q] = new(q);
      reset_all();
    endfunction

    function void reset_all();
      foreach (queues[q])
        queues[q].clear();
      foreach (vector_owner[v])
        vector_owner[v] = -1;
      sent.delete();
      sent_base    = 0;
      active_queue = -1;
      foreach (expect_count[i])
        expect_count[i] = 0;
      expect_either = 0;
      unresolved   = 0;
      used_waiting = 0;
      visible_cycle.delete();
      visible_queue.delete();
      visible_word.delete();
      visible_position.delete();
      last_visible = 0;
      irq_due.delete();
      irq_queue.delete();
      msix_stalls  = 0;
      msix_taken   = 0;
      used_log_cycle.delete();
      used_log_queue.delete();
      used_log_count.delete();
      done_log.delete();
      free_cycles  = 0;
      irq_log_cycle.delete();
      irq_log_queue.delete();
      irq_log_used.delete();
    endfunction

    function void error(string text);
      errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    // Configuration

    function void configure(int queue, logic [63:0] base, int size, int vector,
                            int coal_count, int coal_timeout, int wait_units);
      vrx_queue_model queue_model = queues[queue];
      if (queue_model.vector >= 0 && vector_owner[queue_model.vector] == queue)
        vector_owner[queue_model.vector] = -1;
      queue_model.clear();
      queue_model.ring_base    = base;
      queue_model.size         = size;
      queue_model.vector       = vector;
      queue_model.coal_count   = coal_count;
      queue_model.coal_timeout = coal_timeout;
      queue_model.wait_units   = wait_units;
      queue_model.ring_word    = new[size];
      queue_model.post_address = new[size];
      queue_model.post_length  = new[size];
      queue_model.post_id      = new[size];
      queue_model.post_total   = new[size];
      foreach (queue_model.ring_word[p]) begin
        queue_model.ring_word[p]    = '0;
        queue_model.post_address[p] = '0;
        queue_model.post_length[p]  = '0;
        queue_model.post_id[p]      = '0;
        queue_model.post_total[p]   = -1;
      end
      if (vector >= 0)
        vector_owner[vector] = queue;
    endfunction

    // Driver posts one buffer. The flags may be given to post a faulty
    // descriptor; 0 posts a good one.
    function void post(int queue, logic [63:0] address, logic [31:0] length,
                       logic [15:0] flags);
      vrx_queue_model queue_model = queues[queue];
      int position;
      bit wrap;
      if (queue_model.posted_total - queue_model.reclaimed_total >= queue_model.size) begin
        error($sformatf("bench: queue %0d posted past its ring", queue));
        return;
      end
      position = queue_model.position_of(queue_model.posted_total);
      wrap     = queue_model.wrap_of(queue_model.posted_total);
      queue_model.post_address[position] = address;
      queue_model.post_length[position]  = length;
      queue_model.post_id[position]      = 16'(queue_model.next_id);
      queue_model.post_total[position]   = queue_model.posted_total;
      queue_model.ring_word[position]    = {(flags != 0 ? flags : avail_flags(wrap)),
                                   16'(queue_model.next_id), length, address};
      queue_model.next_id      = (queue_model.next_id + 37) % 65536;
      queue_model.posted_total = queue_model.posted_total + 1;
    endfunction

    function int outstanding(int queue);
      return int'(queues[queue].posted_total - queues[queue].reclaimed_total);
    endfunction

    // Driver reclaims every used descriptor that has become visible
    function int reclaim(int queue);
      vrx_queue_model queue_model = queues[queue];
      int done = 0;
      while (queue_model.size > 0 && queue_model.reclaimed_total < queue_model.posted_total) begin
        int position = queue_model.position_of(queue_model.reclaimed_total);
        bit wrap = queue_model.wrap_of(queue_model.reclaimed_total);
        logic [15:0] flags = queue_model.ring_word[position][127:112];
        logic [15:0] id = queue_model.ring_word[position][111:96];
        int count = -1;
        if (flags[7] != wrap || flags[15] != wrap)
          break;
        for (int j = 0; j < queue_model.posted_total - queue_model.reclaimed_total; j++) begin
          if (queue_model.post_id[queue_model.position_of(queue_model.reclaimed_total + j)] == id) begin
            count = j + 1;
            break;
          end
        end
        if (count < 0) begin
          error($sformatf("driver: queue %0d used descriptor at %0d names ID %0h that is not posted",
                          queue, position, id));
          break;
        end
        queue_model.reclaimed_total = queue_model.reclaimed_total + count;
        done = done + count;
      end
      return done;
    endfunction

    // Doorbells as the driver sees their acknowledge
    function void doorbell_issued(int queue);
      queues[queue].doorbell_snapshot = queues[queue].posted_total;
      queues[queue].doorbell_busy     = 1;
    endfunction

    function void doorbell_acked(int queue, bit okay);
      queues[queue].doorbell_busy = 0;
      if (okay) begin
        queues[queue].doorbell_ack_total = queues[queue].doorbell_snapshot;
        queues[queue].doorbell_ack_cycle = cycle;
        queues[queue].ack_totals.push_back(queues[queue].doorbell_snapshot);
        queues[queue].ack_cycles.push_back(cycle);
      end
    endfunction

    // Packets

    // Buffers that cover a packet from a given ring total, -1 when the ring
    // does not hold enough posted buffers
    function int buffers_needed(int queue, longint from, int length);
      vrx_queue_model queue_model = queues[queue];
      int need = length + HEADER_BYTES;
      int count = 0;
      while (need > 0) begin
        if (from + count >= queue_model.posted_total || count >= queue_model.size)
          return -1;
        need  = need - queue_model.usable_length(queue_model.position_of(from + count));
        count = count + 1;
      end
      return count;
    endfunction

    // Called at the packet's first ingress handshake
    function void ingress(vrx_packet packet, int kind_override);
      vrx_queue_model queue_model = queues[packet.queue];
      int kind;
      packet.index         = next_index();
      packet.ingress_cycle = cycle;
      packet.isolated      = (unresolved == 0 && active_queue < 0 && !any_used_waiting());
      if (packet.data.size() > 0)
        packet.data[0] = packet.index[7:0];
      if (packet.data.size() > 1)
        packet.data[1] = packet.index[15:8];

      if (packet.length == 0 || packet.length > MAX_LENGTH)
        kind = K_DROP_LENGTH;
      else if (!queue_model.enable || queue_model.size == 0 || queue_model.error_state)
        kind = K_DROP_DISABLED;
      else if (kind_override >= 0)
        kind = kind_override;
      else if (queue_model.forced_kind >= 0)
        kind = queue_model.forced_kind;
      else
        kind = K_DELIVER;

      if (kind == K_DELIVER && queue_model.strict) begin
        int count = buffers_needed(packet.queue, queue_model.claim_total, packet.length);
        if (count < 0 || queue_model.claim_total + count > queue_model.announced(cycle)) begin
          queue_model.strict  = 0;
          downgrades = downgrades + 1;
          downgrade_queue = packet.queue;
        end else begin
          packet.claim_first   = queue_model.claim_total;
          packet.claim_buffers = count;
          queue_model.claim_total       = queue_model.claim_total + count;
        end
      end
      if (kind == K_DELIVER && !queue_model.strict)
        kind = K_MAY_DROP;
      if (kind == K_MAY_DROP && queue_model.strict) begin
        queue_model.strict  = 0;
        downgrades = downgrades + 1;
        downgrade_queue = packet.queue;
      end
      packet.kind = kind;

      if (kind == K_DROP_LENGTH) begin
        expect_count[CNT_DROP_LENGTH]++;
        packet.outcome = O_DROP_FIRST;
      end else if (kind == K_DROP_DISABLED) begin
        expect_count[CNT_DROP_DISABLED]++;
        packet.outcome = O_DROP_FIRST;
      end else begin
        queue_model.pending.push_back(packet);
        unresolved = unresolved + 1;
      end
      if (packet.mismatch)
        expect_count[CNT_LENGTH_MISMATCH]++;
      sent.push_back(packet);
    endfunction

    // Index the next packet will get at its first ingress handshake
    function int next_index();
      return sent_base + sent.size();
    endfunction

    function bit any_used_waiting();
      return used_waiting != 0;
    endfunction

    // A packet that the block never started
    function void drop_first(vrx_packet packet, string why);
      vrx_queue_model queue_model = queues[packet.queue];
      if (packet.outcome != O_PENDING)
        return;
      if (!packet.droppable() || packet.kind == K_TIMEOUT) begin
        error($sformatf("packet %0d (queue %0d, %0d bytes, %s) was not written: %s",
                        packet.index, packet.queue, packet.length, kind_name(packet.kind), why));
      end
      packet.outcome = O_DROP_FIRST;
      packet.data    = new[0];
      if (packet.kind == K_PARK_DISABLED)
        expect_count[CNT_DROP_DISABLED]++;
      else if (packet.kind == K_PARK_TIMEOUT)
        expect_count[CNT_DROP_TIMEOUT]++;
      else if (packet.kind == K_MAY_DROP && cycle - packet.ingress_cycle > 16 * longint'(queue_model.wait_units > 1 ? queue_model.wait_units : 1))
        expect_either++;
      else
        expect_count[CNT_DROP_EMPTY]++;
      unresolved = unresolved - 1;
      foreach (queue_model.pending[i]) begin
        if (queue_model.pending[i] == packet) begin
          queue_model.pending.delete(i);
          break;
        end
      end
    endfunction

    // QSTATE.BUSY read 0: every packet of the queue sent before the read
    // has left the block, so one still waiting to be written was dropped
    function void drop_parked(int queue, longint issued);
      vrx_queue_model queue_model = queues[queue];
      vrx_packet gone[$];
      foreach (queue_model.pending[i]) begin
        vrx_packet p = queue_model.pending[i];
        if (p.droppable() && p.kind != K_TIMEOUT && p.ingress_cycle < issued)
          gone.push_back(p);
      end
      foreach (gone[i])
        drop_first(gone[i], "the queue is idle");
    endfunction

    // The packet being written on a queue stopped: a wait timeout
    function void drop_active(int queue, string why);
      vrx_queue_model queue_model = queues[queue];
      vrx_packet packet = queue_model.writing;
      if (!queue_model.active)
        return;
      if (packet == null && queue_model.pending.size() != 0) begin
        packet = queue_model.pending.pop_front();
        packet.outcome = O_WRITING;
      end
      if (packet != null) begin
        if (packet.kind != K_MAY_DROP && packet.kind != K_TIMEOUT)
          error($sformatf("packet %0d (queue %0d, %0d bytes, %s) stopped after %0d of %0d bytes: %s",
                          packet.index, queue, packet.length, kind_name(packet.kind),
                          queue_model.current_bytes, packet.length + HEADER_BYTES, why));
        packet.outcome = O_DROP_TIMEOUT;
        packet.data    = new[0];
        expect_count[CNT_DROP_TIMEOUT]++;
        expect_count[CNT_RX_PACKETS]++;
        unresolved = unresolved - 1;
      end
      queue_model.active   = 0;
      queue_model.writing  = null;
      if (active_queue == queue)
        active_queue = -1;
    endfunction

    // First payload byte seen: name the packet from its index bytes
    function void identify(vrx_queue_model queue_model, byte unsigned first, int second);
      vrx_packet found = null;
      int skip = 0;
      foreach (queue_model.pending[i]) begin
        vrx_packet candidate = queue_model.pending[i];
        bit match = (candidate.data[0] == first) && (second < 0 || candidate.length < 2 || candidate.data[1] == second);
        if (!candidate.must_drop_first() && match) begin
          found = candidate;
          skip  = i;
          break;
        end
        if (!candidate.droppable() || candidate.kind == K_TIMEOUT) begin
          error($sformatf("queue %0d: payload starts with %02h %02h, expected packet %0d (%0d bytes) starting %02h %02h",
                          queue_model.id, first, second < 0 ? 0 : second, candidate.index, candidate.length, candidate.data[0],
                          candidate.length > 1 ? candidate.data[1] : 0));
          return;
        end
      end
      if (found == null) begin
        error($sformatf("queue %0d: payload starts with %02h, which matches no packet sent to it",
                        queue_model.id, first));
        return;
      end

      // Packets of one queue are written in ingress order, so the ones
      // passed were dropped. Packets of other queues may come in any order.
      for (int i = 0; i < skip; i++)
        drop_first(queue_model.pending[0], "a later packet of its queue was written");

      void'(queue_model.pending.pop_front());
      queue_model.writing         = found;
      found.outcome      = O_WRITING;
      found.write_cycle  = queue_model.current_start_cycle;
      if (found.isolated) begin
        latency_packets = latency_packets + 1;
        if (found.write_cycle - found.ingress_cycle > latency_max)
          latency_max = found.write_cycle - found.ingress_cycle;
      end
    endfunction

    // One DMA write beat, taken at the current cycle
    function void dma_write(logic [57:0] block, logic [511:0] data, logic [63:0] strobe,
                            int visible_delay);
      logic [63:0] base = {block, 6'b0};
      int first = -1;
      int last = -1;
      int count = 0;
      longint visible;

      write_beats = write_beats + 1;
      visible = cycle + visible_delay;
      if (visible < last_visible)
        visible = last_visible;
      last_visible = visible;

      for (int i = 0; i < 64; i++) begin
        if (strobe[i]) begin
          if (first < 0)
            first = i;
          last  = i;
          count = count + 1;
        end
      end
      if (count == 0) begin
        error($sformatf("DMA write to %h with no byte strobe", base));
        return;
      end
      if (base[63:60] == BUFFER_REGION[63:60])
        buffer_beat(base, first, last, count, data);
      else if (base[63:32] == RING_REGION[63:32])
        ring_beat(base, data, strobe, visible);
      else
        error($sformatf("DMA write to %h, outside every posted buffer and ring (strobes %h)",
                        base, strobe));
    endfunction

    function void buffer_beat(logic [63:0] base, int first, int last, int count,
                              logic [511:0] data);
      logic [63:0] address = base + 64'(first);
      int queue = int'(address[43:36]);
      int position = int'(address[35:20]);
      vrx_queue_model queue_model = queues[queue];
      longint total;
      longint offset;
      int limit;
      int expect_count_now;
      bit restart;

      if (last - first + 1 != count) begin
        error($sformatf("DMA write to %h: strobes not contiguous", base));
        return;
      end
      if (address[59:44] != 0 || queue_model.size == 0 || position >= queue_model.size) begin
        error($sformatf("DMA write to %h: no buffer of queue %0d is posted there", address, queue));
        return;
      end
      total  = queue_model.post_total[position];
      offset = longint'(address) - longint'(queue_model.post_address[position]);
      limit  = queue_model.usable_length(position);
      if (total < 0 || total < queue_model.reclaimed_total || total >= queue_model.posted_total) begin
        error($sformatf("DMA write to %h: queue %0d position %0d holds no posted buffer",
                        address, queue, position));
        return;
      end
      if (offset < 0 || offset + count > limit) begin
        error($sformatf("DMA write of %0d bytes to %h: outside the buffer at %h of %0d bytes",
                        count, address, queue_model.post_address[position], limit));
        return;
      end

      // num_buffers rewrite
      if (count == 2 && offset == 10) begin
        foreach (queue_model.used_wait[i]) begin
          vrx_packet p = queue_model.used_wait[i];
          if (p.rewrite_pending && p.first_total == total) begin
            int value = int'(data[8 * first +: 16]);
            if (value != p.buffers)
              error($sformatf("packet %0d: num_buffers rewritten as %0d, it used %0d buffers",
                              p.index, value, p.buffers));
            p.rewrite_pending = 0;
            return;
          end
        end
      end

      // A packet starts at the first buffer after the last finished one. A
      // start while another packet of the queue is open means that packet
      // was dropped and its buffers rolled back.
      restart = (offset == 0 && total == queue_model.next_total);
      if (restart) begin
        if (queue_model.active)
          drop_active(queue, "its first buffer was written again");
        queue_model.active          = 1;
        queue_model.writing         = null;
        queue_model.current_first       = total;
        queue_model.current_total       = total;
        queue_model.current_buffer      = 0;
        queue_model.current_offset      = 0;
        queue_model.current_bytes      = 0;
        queue_model.current_header      = 0;
        queue_model.current_header_mask = 0;
        queue_model.current_start_cycle = cycle;
      end else if (!(queue_model.active && total == queue_model.current_total && offset == queue_model.current_offset)) begin
        if (queue_model.active)
          error($sformatf("queue %0d: write of %0d bytes at position %0d offset %0d, expected position %0d offset %0d",
                          queue, count, position, offset, queue_model.position_of(queue_model.current_total), queue_model.current_offset));
        else
          error($sformatf("queue %0d: write of %0d bytes at position %0d offset %0d, expected a packet start at position %0d",
                          queue, count, position, offset, queue_model.position_of(queue_model.next_total)));
        return;
      end
      if (active_queue >= 0 && active_queue != queue)
        drop_active(active_queue, $sformatf("queue %0d was written meanwhile", queue));
      active_queue = queue;

      // Bytes in stream order
      for (int j = 0; j < count; j++) begin
        int stream = queue_model.current_bytes + j;
        byte unsigned value = data[8 * (first + j) +: 8];
        if (stream < 10) begin
          if (value != 0) begin
            error($sformatf("queue %0d: header byte %0d is %02h, not 0", queue, stream, value));
            return;
          end
        end else if (stream < HEADER_BYTES) begin
          queue_model.current_header      = queue_model.current_header | (int'(value) << (8 * (stream - 10)));
          queue_model.current_header_mask = queue_model.current_header_mask | (1 << (stream - 10));
        end else begin
          int index = stream - HEADER_BYTES;
          if (queue_model.writing == null) begin
            int second = (j + 1 < count) ? int'(data[8 * (first + j + 1) +: 8]) : -1;
            identify(queue_model, value, second);
            if (queue_model.writing == null)
              return;
          end
          if (index >= queue_model.writing.length) begin
            error($sformatf("packet %0d: %0d bytes written past its end", queue_model.writing.index,
                            stream + count - j - queue_model.writing.length - HEADER_BYTES));
            return;
          end
          if (value != queue_model.writing.data[index]) begin
            error($sformatf("packet %0d (queue %0d): byte %0d is %02h, expected %02h (position %0d offset %0d)",
                            queue_model.writing.index, queue, index, value, queue_model.writing.data[index],
                            position, offset + j));
            return;
          end
        end
      end

      // Beat size: to the end of the block, the buffer or the stream
      expect_count_now = 64 - int'(address[5:0]);
      if (limit - int'(offset) < expect_count_now)
        expect_count_now = limit - int'(offset);
      if (queue_model.writing != null && queue_model.writing.length + HEADER_BYTES - queue_model.current_bytes < expect_count_now)
        expect_count_now = queue_model.writing.length + HEADER_BYTES - queue_model.current_bytes;
      if (count != expect_count_now) begin
        error($sformatf("queue %0d: beat of %0d bytes at position %0d offset %0d, expected %0d",
                        queue, count, position, offset, expect_count_now));
        return;
      end

      queue_model.current_bytes = queue_model.current_bytes + count;
      queue_model.current_offset = queue_model.current_offset + count;
      if (queue_model.writing != null && queue_model.current_bytes == queue_model.writing.length + HEADER_BYTES) begin
        complete(queue_model);
      end else if (queue_model.current_offset == limit) begin
        queue_model.current_total  = queue_model.current_total + 1;
        queue_model.current_buffer = queue_model.current_buffer + 1;
        queue_model.current_offset = 0;
      end
    endfunction

    function void complete(vrx_queue_model queue_model);
      vrx_packet p = queue_model.writing;
      p.first_total  = queue_model.current_first;
      p.buffers      = queue_model.current_buffer + 1;
      p.last_length  = queue_model.current_offset;
      p.header_count = queue_model.current_header;
      p.outcome      = O_COMPLETE;
      p.complete_cycle = cycle;
      p.complete_free  = free_cycles;
      done_log.push_back(p);
      if (queue_model.current_header_mask != 3 || p.header_count < 1 || p.header_count > p.buffers)
        error($sformatf("packet %0d: header num_buffers %0d, it used %0d buffers",
                        p.index, p.header_count, p.buffers));
      p.rewrite_pending = (p.header_count < p.buffers);
      if (p.claim_first >= 0 && (p.claim_first != p.first_total || p.claim_buffers != p.buffers))
        error($sformatf("packet %0d: used buffers %0d to %0d, predicted %0d to %0d",
                        p.index, p.first_total, p.first_total + p.buffers - 1,
                        p.claim_first, p.claim_first + p.claim_buffers - 1));
      queue_model.used_wait.push_back(p);
      used_waiting  = used_waiting + 1;
      queue_model.next_total = queue_model.next_total + p.buffers;
      queue_model.active     = 0;
      queue_model.writing    = null;
      p.data        = new[0];
      if (active_queue == queue_model.id)
        active_queue = -1;
      expect_count[CNT_RX_PACKETS]++;
      unresolved = unresolved - 1;
    endfunction

    function void ring_beat(logic [63:0] base, logic [511:0] data, logic [63:0] strobe,
                            longint visible);
      int queue = int'(base[31:24]);
      vrx_queue_model queue_model = queues[queue];
      int positions[$];
      int slots[$];
      int matched = 0;

      if (queue_model.size == 0) begin
        error($sformatf("DMA write to %h: no ring of queue %0d there", base, queue));
        return;
      end
      for (int s = 0; s < 4; s++) begin
        logic [15:0] lane = strobe[16 * s +: 16];
        longint offset = longint'(base + 64'(16 * s)) - longint'(queue_model.ring_base);
        if (lane == 0)
          continue;
        if (lane != 16'hFF00) begin
          error($sformatf("used descriptor write at %h lane %0d with strobes %h, expected ff00",
                          base, s, lane));
          return;
        end
        if (offset < 0 || offset >= 16 * queue_model.size) begin
          error($sformatf("used descriptor write at %h lane %0d, outside the ring of queue %0d",
                          base, s, queue));
          return;
        end
        positions.push_back(int'(offset / 16));
        slots.push_back(s);
      end
      if (positions.size() > queue_model.used_wait.size()) begin
        error($sformatf("queue %0d: %0d used descriptors written, %0d packets finished",
                        queue, positions.size(), queue_model.used_wait.size()));
        return;
      end
      for (int i = 0; i < positions.size(); i++) begin
        vrx_packet p = queue_model.used_wait[i];
        int want = queue_model.position_of(p.first_total);
        int slot = -1;
        logic [127:0] lane;
        logic [15:0] flags;
        logic [15:0] id;
        foreach (positions[k])
          if (positions[k] == want)
            slot = slots[k];
        if (slot < 0) begin
          error($sformatf("queue %0d: used descriptor at position %0d, expected position %0d (packet %0d)",
                          queue, positions[i], want, p.index));
          return;
        end
        lane  = data[128 * slot +: 128];
        flags = {queue_model.wrap_of(p.first_total), 7'd0, queue_model.wrap_of(p.first_total), 7'd0};
        id    = queue_model.post_id[queue_model.position_of(p.first_total + p.buffers - 1)];
        if (p.rewrite_pending)
          error($sformatf("packet %0d: used descriptor before its num_buffers rewrite", p.index));
        if (lane[95:64] != 32'(p.last_length) || lane[111:96] != id || lane[127:112] != flags)
          error($sformatf("packet %0d used descriptor at %0d: len %0d id %h flags %h, expected len %0d id %h flags %h",
                          p.index, want, lane[95:64], lane[111:96], lane[127:112],
                          p.last_length, id, flags));
        visible_cycle.push_back(visible);
        visible_queue.push_back(queue);
        visible_word.push_back(lane);
        visible_position.push_back(want);
      end
      used_waiting = used_waiting - positions.size();
      for (int i = 0; i < positions.size(); i++) begin
        vrx_packet p = queue_model.used_wait.pop_front();
        p.outcome = O_USED;
        p.used_cycle = cycle;
        if (p.length == 64)
          used_small = used_small + 1;
      end
      used_log_cycle.push_back(cycle);
      used_log_queue.push_back(queue);
      used_log_count.push_back(positions.size());

      // MSI-X bookkeeping
      queue_model.used_taken      = queue_model.used_taken + positions.size();
      if (queue_model.uncovered_since < 0) begin
        queue_model.uncovered_since = cycle;
        queue_model.stall_mark      = msix_stalls;
        queue_model.other_mark      = msix_taken;
      end
      queue_model.uncovered_count = queue_model.uncovered_count + positions.size();
      if (queue_model.reach_cycle < 0 && (queue_model.uncovered_count >= queue_model.threshold() || queue_model.coal_timeout == 0))
        queue_model.reach_cycle = cycle;
    endfunction

    // One MSI-X request, taken at the current cycle
    function void msix(int vector);
      int queue = vector_owner[vector];
      vrx_queue_model queue_model;
      if (queue < 0) begin
        error($sformatf("MSI-X vector %0d, which no queue uses", vector));
        return;
      end
      queue_model = queues[queue];
      queue_model.irq_count = queue_model.irq_count + 1;
      if (queue_model.irq_count > queue_model.used_taken)
        error($sformatf("MSI-X %0d of queue %0d without a used descriptor taken before it",
                        queue_model.irq_count, queue));
      queue_model.uncovered_count = 0;
      queue_model.uncovered_since = -1;
      queue_model.reach_cycle     = -1;
      irq_due.push_back(last_visible);
      irq_queue.push_back(queue);
      irq_log_cycle.push_back(cycle);
      irq_log_queue.push_back(queue);
      irq_log_used.push_back(queue_model.used_taken);
      msix_taken = msix_taken + 1;
    endfunction

    // Once a cycle: visibility, interrupt delivery, MSI-X deadlines
    function void step(bit msix_stalled, bit write_busy);
      if (msix_stalled)
        msix_stalls = msix_stalls + 1;
      if (!msix_stalled && !write_busy && active_queue < 0)
        free_cycles = free_cycles + 1;
      while (visible_cycle.size() != 0 && visible_cycle[0] <= cycle) begin
        vrx_queue_model queue_model = queues[visible_queue[0]];
        if (queue_model.size > visible_position[0]) begin
          queue_model.ring_word[visible_position[0]][127:64] = visible_word[0][127:64];
          queue_model.visible_used = queue_model.visible_used + 1;
        end
        void'(visible_cycle.pop_front());
        void'(visible_queue.pop_front());
        void'(visible_word.pop_front());
        void'(visible_position.pop_front());
      end
      while (irq_due.size() != 0 && irq_due[0] <= cycle) begin
        vrx_queue_model queue_model = queues[irq_queue[0]];
        queue_model.irq_delivered = queue_model.irq_delivered + 1;
        if (queue_model.visible_used < queue_model.irq_delivered)
          error($sformatf("guest: MSI-X of queue %0d delivered before its used descriptor is visible",
                          irq_queue[0]));
        void'(irq_due.pop_front());
        void'(irq_queue.pop_front());
      end
      if (cycle % 8 != 0)
        return;
      foreach (queues[q]) begin
        vrx_queue_model queue_model = queues[q];
        longint slack;
        if (queue_model.uncovered_since < 0)
          continue;
        slack = MSIX_SLACK + (msix_stalls - queue_model.stall_mark) + 2 * (msix_taken - queue_model.other_mark);
        if (queue_model.reach_cycle >= 0 && cycle - queue_model.reach_cycle > slack)
          error($sformatf("queue %0d: no MSI-X %0d cycles after its count of %0d was reached",
                          q, cycle - queue_model.reach_cycle, queue_model.threshold()));
        else if (queue_model.coal_timeout > 0 && cycle - queue_model.uncovered_since > queue_model.coal_timeout + slack)
          error($sformatf("queue %0d: no MSI-X %0d cycles after a used descriptor (timeout %0d)",
                          q, cycle - queue_model.uncovered_since, queue_model.coal_timeout));
        if (errors.size() != 0)
          return;
      end

      // A used descriptor is held at most for its queue's coalescing timeout
      foreach (queues[q]) begin
        vrx_queue_model queue_model = queues[q];
        vrx_packet oldest;
        if (queue_model.used_wait.size() == 0)
          continue;
        oldest = queue_model.used_wait[0];
        if (free_cycles - oldest.complete_free > longint'(queue_model.coal_timeout) + USED_SLACK) begin
          error($sformatf("queue %0d: used descriptor of packet %0d not written %0d cycles after its payload (%0d with the write channel free, timeout %0d)",
                          q, oldest.index, cycle - oldest.complete_cycle, free_cycles - oldest.complete_free,
                          queue_model.coal_timeout));
          return;
        end
      end
    endfunction

    // Every packet that the block has not written by now was dropped
    function void resolve();
      foreach (queues[q]) begin
        if (queues[q].active)
          drop_active(q, "the block went idle");
      end
      for (int i = 0; i < sent.size(); i++) begin
        if (sent[i].outcome == O_PENDING)
          drop_first(sent[i], "the block went idle");
      end
      foreach (queues[q]) begin
        vrx_queue_model queue_model = queues[q];
        if (queue_model.used_wait.size() != 0)
          error($sformatf("queue %0d: packet %0d finished but its used descriptor was never written",
                          q, queue_model.used_wait[0].index));
        queue_model.claim_total = queue_model.next_total;
        queue_model.strict      = queue_model.strict_wanted;
      end
      if (errors.size() == 0) begin
        sent_base = sent_base + sent.size();
        sent.delete();
      end
    endfunction

    // Completion data: the block of the request, lanes outside it poisoned
    function logic [511:0] read_block(int queue, logic [63:0] address, int length,
                                      vrx_random random, int hide_position);
      vrx_queue_model queue_model = queues[queue];
      logic [511:0] data;
      logic [63:0] block = {address[63:6], 6'b0};
      for (int j = 0; j < 4; j++) begin
        logic [63:0] lane_address = block + 64'(16 * j);
        bit requested = lane_address >= address && lane_address < address + 64'(length);
        longint offset = longint'(lane_address) - longint'(queue_model.ring_base);
        if (requested && offset >= 0 && offset < 16 * queue_model.size) begin
          int position = int'(offset / 16);
          data[128 * j +: 128] = queue_model.ring_word[position];
          if (position == hide_position)
            data[128 * j + 112 +: 16] = {queue_model.ring_word[position][127], 7'd0, queue_model.ring_word[position][127], 7'd0};
        end else begin
          data[128 * j +: 64]      = POISON_REGION | 64'(random.next()) << 8;
          data[128 * j + 64 +: 32] = 32'(random.range(64, 4096));
          data[128 * j + 96 +: 16] = 16'(random.next());
          data[128 * j + 112 +: 16] = avail_flags(random.chance(50));
        end
      end
      return data;
    endfunction

    // Request checks: within the ring of the tag's queue, no block or ring end crossed
    function void dma_read(logic [63:0] address, int length, int tag);
      int queue = tag >> 2;
      vrx_queue_model queue_model = queues[queue];
      longint offset = longint'(address) - longint'(queue_model.ring_base);
      if (length != 16 && length != 32 && length != 48 && length != 64)
        error($sformatf("DMA read of %0d bytes at %h with tag %h", length, address, tag));
      else if (queue_model.size == 0 || offset < 0 || offset + length > 16 * queue_model.size)
        error($sformatf("DMA read of %0d bytes at %h with tag %h: outside the ring of queue %0d",
                        length, address, tag, queue));
      else if (int'(address[5:0]) + length > 64)
        error($sformatf("DMA read of %0d bytes at %h crosses a 64-byte block", length, address));
      else if (!queue_model.enable || queue_model.error_state)
        error($sformatf("DMA read for queue %0d, which is disabled or in error", queue));
    endfunction

    function longint counter(int index);
      return expect_count[index];
    endfunction

    // Highest value a counter may read
    function longint counter_max(int index);
      if (index == CNT_DROP_EMPTY || index == CNT_DROP_TIMEOUT)
        return expect_count[index] + expect_either;
      return expect_count[index];
    endfunction
  endclass

endpackage
