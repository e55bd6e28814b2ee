// Self-checking testbench of vrx: the host around the block
module vrx_tb;
  import vrx_ref_pkg::*;
  import vrx_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks and resets
  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;

  // Ports
  logic         rx_tvalid;
  logic         rx_tready;
  logic [511:0] rx_tdata;
  logic [63:0]  rx_tkeep;
  logic         rx_tlast;
  logic [21:0]  rx_tuser;
  logic         dmar_req_valid;
  logic         dmar_req_ready;
  logic [59:0]  dmar_req_addr;
  logic [6:0]   dmar_req_len;
  logic [9:0]   dmar_req_tag;
  logic         dmar_cpl_valid;
  logic         dmar_cpl_ready;
  logic [511:0] dmar_cpl_data;
  logic [9:0]   dmar_cpl_tag;
  logic         dmar_cpl_error;
  logic         dmaw_valid;
  logic         dmaw_ready;
  logic [57:0]  dmaw_addr;
  logic [511:0] dmaw_data;
  logic [63:0]  dmaw_strb;
  logic         msix_valid;
  logic         msix_ready;
  logic [10:0]  msix_vector;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [15:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [15:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vrx dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .dmar_req_valid (dmar_req_valid),
    .dmar_req_ready (dmar_req_ready),
    .dmar_req_addr  (dmar_req_addr),
    .dmar_req_len   (dmar_req_len),
    .dmar_req_tag   (dmar_req_tag),
    .dmar_cpl_valid (dmar_cpl_valid),
    .dmar_cpl_ready (dmar_cpl_ready),
    .dmar_cpl_data  (dmar_cpl_data),
    .dmar_cpl_tag   (dmar_cpl_tag),
    .dmar_cpl_error (dmar_cpl_error),
    .dmaw_valid     (dmaw_valid),
    .dmaw_ready     (dmaw_ready),
    .dmaw_addr      (dmaw_addr),
    .dmaw_data      (dmaw_data),
    .dmaw_strb      (dmaw_strb),
    .msix_valid     (msix_valid),
    .msix_ready     (msix_ready),
    .msix_vector    (msix_vector),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string        test_name;
  int           seed;
  real          period_ns;
  longint       max_cycles;
  vrx_random    random;
  vrx_ref_model model;
  longint       cycle;
  longint       ctl_cycle;
  bit           ctl_phase;
  event         tick_done;
  int           cache_entries;

  // Agent behaviour
  int           rx_gap_percent;
  bit           rx_random_sideband;
  int           dmaw_ready_percent;
  int           msix_ready_percent;
  int           req_ready_percent;
  int           cpl_gap_percent;
  int           csr_delay_percent;
  bit           dmaw_ready_hold_low;
  bit           msix_ready_hold_low;
  bit           req_ready_hold_low;
  bit           bready_hold_low;
  int           dma_latency;
  int           dma_jitter;
  int           cpl_reorder_percent;
  int           visible_delay_max;
  bit           trace;

  // Reset bookkeeping, in cycles of the own clock
  longint       core_fall;
  longint       core_rise;
  longint       ctl_fall;
  longint       ctl_rise;
  int           core_epoch;

  // Samples of the block's outputs, taken just after each drive point
  logic         seen_rx_tready;
  logic         seen_dmar_req_valid;
  logic [59:0]  seen_dmar_req_addr;
  logic [6:0]   seen_dmar_req_len;
  logic [9:0]   seen_dmar_req_tag;
  logic         seen_dmar_cpl_ready;
  logic         seen_dmaw_valid;
  logic [57:0]  seen_dmaw_addr;
  logic [511:0] seen_dmaw_data;
  logic [63:0]  seen_dmaw_strb;
  logic         seen_msix_valid;
  logic [10:0]  seen_msix_vector;
  logic         seen_awready;
  logic         seen_wready;
  logic         seen_bvalid;
  logic [1:0]   seen_bresp;
  logic         seen_arready;
  logic         seen_rvalid;
  logic [31:0]  seen_rdata;
  logic [1:0]   seen_rresp;

  // Handshakes at the last edge, for the hold checks
  bit           taken_req;
  bit           taken_dmaw;
  bit           taken_msix;
  bit           taken_b;
  bit           taken_r;

  // Ingress source
  tx_item       tx_queue[$];
  tx_item       tx_current;
  bit           tx_busy;
  int           tx_beat;
  longint       ingress_beats;
  longint       ingress_idle;
  longint       ingress_stalled;

  // DMA read engine
  read_item     reads[$];
  read_item     cpl_current;
  bit           cpl_busy;
  int           hold_reads[QUEUES];
  bit           hold_queue[QUEUES];
  bit           error_next[QUEUES];
  int           hide_next[QUEUES];
  read_item     latest_read[QUEUES];

  // Ring order of each queue's reads: where the next one starts, where
  // reads start again after a short one, descriptors asked and not returned
  bit           read_order_on;
  bit           read_order_queue[QUEUES];
  longint       read_next[QUEUES];
  longint       read_restart[QUEUES];
  int           read_flight[QUEUES];
  int           reads_taken[QUEUES];

  // Reads checked against the head, which they may lead by less than one
  // ring size
  bit           read_bound_queue[QUEUES];

  // Reads that start in a span of ring totals, held
  longint       hold_from[QUEUES];
  longint       hold_to[QUEUES];

  // Progress watchdog, off at 0
  int           stall_limit;
  longint       last_transfer;

  // Driver
  bit           driver_on[QUEUES];
  int           driver_queues[$];
  int           post_target[QUEUES];
  int           buffer_min[QUEUES];
  int           buffer_max[QUEUES];
  bit           buffer_unaligned[QUEUES];
  bit           doorbell_wanted[QUEUES];
  bit           driver_posted[QUEUES];

  // AXI4-Lite master
  csr_request   csr_current;
  bit           csr_busy;
  bit           aw_done;
  bit           w_done;
  bit           ar_done;
  int           aw_delay;
  int           w_delay;

  // Bench errors go through the model so that one list is printed. A late
  // error is reported at the end of its case, so the case goes on to show
  // what follows from it.
  string        late_errors[$];

  function automatic void fail(string text);
    model.error(text);
  endfunction

  function automatic void fail_late(string text);
    late_errors.push_back($sformatf("cycle %0d: %s", cycle, text));
  endfunction

  function automatic void report_late();
    foreach (late_errors[i])
      model.errors.push_back(late_errors[i]);
    late_errors.delete();
  endfunction

  function automatic int vector_of(int queue);
    return (queue * 7 + 291) % 2048;
  endfunction

  function automatic logic [15:0] qreg(int queue, int offset);
    return csr_port::qreg(queue, offset);
  endfunction

  function automatic bit core_in_reset();
    return (!rst_n && cycle >= core_fall + 5) || (rst_n && cycle <= core_rise + 2);
  endfunction

  function automatic bit core_in_sweep();
    return rst_n && cycle > core_rise + 2 && cycle <= core_rise + 250;
  endfunction

  function automatic bit core_ignore();
    return !rst_n || cycle <= core_rise + 4;
  endfunction

  function automatic bit ctl_in_reset();
    return (!ctl_rst_n && ctl_cycle >= ctl_fall + 5) || (ctl_rst_n && ctl_cycle <= ctl_rise + 2);
  endfunction

  function automatic bit ready_policy(int percent, bit hold_low);
    if (hold_low)
      return 0;
    return random.chance(percent);
  endfunction

  // Core clock agents

  function automatic bit read_checked(int queue);
    return read_order_on || read_order_queue[queue];
  endfunction

  // Reads of a queue follow each other in ring order and ask for at most the
  // four descriptors of its window. After a read finds a descriptor
  // unavailable, the next read starts at that descriptor; reads that still
  // continue the old order are discarded by the block.
  function automatic void read_order_request(read_item item);
    vrx_queue_model queue_model = model.queues[item.queue];
    longint offset = longint'(item.address) - longint'(queue_model.ring_base);
    int count = item.length / 16;
    int queue = item.queue;
    reads_taken[queue] = reads_taken[queue] + 1;
    if (read_restart[queue] >= 0 && offset == 16 * longint'(queue_model.position_of(read_restart[queue]))) begin
      item.first_total    = read_restart[queue];
      read_restart[queue] = -1;
      if (trace)
        $display("TRACE queue %0d: read %0d starts again at position %0d", queue, reads_taken[queue],
                 queue_model.position_of(item.first_total));
    end else if (offset == 16 * longint'(queue_model.position_of(read_next[queue]))) begin
      item.first_total = read_next[queue];
      item.stale       = read_restart[queue] >= 0;
    end else begin
      fail($sformatf("queue %0d: read %0d at ring offset %0d, expected position %0d%s",
                     queue, reads_taken[queue], offset, queue_model.position_of(read_next[queue]),
                     read_restart[queue] >= 0 ? $sformatf(" or %0d", queue_model.position_of(read_restart[queue])) : ""));
      item.first_total = read_next[queue];
    end
    read_next[queue] = item.first_total + count;
    if (!item.stale) begin
      read_flight[queue] = read_flight[queue] + count;
      if (read_flight[queue] > 4)
        fail($sformatf("queue %0d: read %0d brings the descriptors asked and not returned to %0d",
                       queue, reads_taken[queue], read_flight[queue]));
    end
  endfunction

  function automatic void read_order_completion(read_item item);
    int queue = item.queue;
    if (item.stale)
      return;
    read_flight[queue] = read_flight[queue] - item.length / 16;
    if (item.available < item.length / 16) begin
      foreach (reads[i])
        if (reads[i].queue == queue && !reads[i].stale && !reads[i].unexpected
            && reads[i].first_total > item.first_total) begin
          reads[i].stale = 1;
          read_flight[queue] = read_flight[queue] - reads[i].length / 16;
        end
      read_restart[queue] = item.first_total + item.available;
    end
  endfunction

  // A read must end before the position one ring size ahead of the head,
  // where the ring can still hold a descriptor of two laps back whose AVAIL
  // bit matches. The bench takes as the head the buffers claimed by every
  // packet whose first beat has been taken, which is never behind the
  // block's own head when the read request leaves.
  function automatic void read_bound(read_item item);
    vrx_queue_model queue_model = model.queues[item.queue];
    longint last = item.first_total + item.length / 16 - 1;
    if (!queue_model.strict || last < queue_model.claim_total + queue_model.size)
      return;
    fail_late($sformatf("queue %0d: read %0d covers ring totals %0d to %0d (positions %0d to %0d) with the head at total %0d at most, one ring size of %0d or more ahead of it",
                        item.queue, reads_taken[item.queue], item.first_total, last,
                        queue_model.position_of(item.first_total), queue_model.position_of(last),
                        queue_model.claim_total, queue_model.size));
  endfunction

  function automatic bit read_covers(read_item item, int position);
    vrx_queue_model queue_model = model.queues[item.queue];
    longint first = (longint'(item.address) - longint'(queue_model.ring_base)) / 16;
    return position >= first && position < first + item.length / 16;
  endfunction

  // Descriptors of a completion that the block must take as available
  function automatic int available_prefix(read_item item, logic [511:0] data);
    vrx_queue_model queue_model = model.queues[item.queue];
    for (int j = 0; j < item.length / 16; j++) begin
      logic [63:0] address = item.address + 64'(16 * j);
      logic [15:0] flags = data[128 * int'(address[5:4]) + 112 +: 16];
      bit wrap = queue_model.wrap_of(item.first_total + j);
      if (flags[7] != wrap || flags[15] == wrap)
        return j;
    end
    return item.length / 16;
  endfunction

  function automatic void monitor_core();
    bit rx_taken = rx_tvalid && seen_rx_tready;
    bit req_taken = seen_dmar_req_valid && dmar_req_ready;
    bit cpl_taken = dmar_cpl_valid && seen_dmar_cpl_ready;
    bit dmaw_taken = seen_dmaw_valid && dmaw_ready;
    bit msix_taken = seen_msix_valid && msix_ready;
    taken_req  = req_taken;
    taken_dmaw = dmaw_taken;
    taken_msix = msix_taken;
    if (rx_taken || req_taken || cpl_taken || dmaw_taken)
      last_transfer = cycle;

    if (core_in_reset()) begin
      if (seen_rx_tready || seen_dmar_cpl_ready || seen_dmar_req_valid || seen_dmaw_valid || seen_msix_valid)
        fail($sformatf("in core reset: rx_tready %0b dmar_cpl_ready %0b dmar_req_valid %0b dmaw_valid %0b msix_valid %0b",
                       seen_rx_tready, seen_dmar_cpl_ready, seen_dmar_req_valid, seen_dmaw_valid, seen_msix_valid));
    end
    if (core_in_sweep() && (seen_rx_tready || seen_dmar_req_valid))
      fail($sformatf("during the context sweep: rx_tready %0b dmar_req_valid %0b",
                     seen_rx_tready, seen_dmar_req_valid));

    // Ingress
    if (!rx_tvalid)
      ingress_idle = ingress_idle + 1;
    else if (!seen_rx_tready)
      ingress_stalled = ingress_stalled + 1;
    if (rx_taken && tx_busy) begin
      if (tx_beat == 0)
        model.ingress(tx_current.packet, tx_current.kind_override);
      ingress_beats = ingress_beats + 1;
      tx_beat = tx_beat + 1;
      if (tx_beat == tx_current.beats) begin
        tx_current = null;
        tx_busy = 0;
        tx_beat    = 0;
      end else if (tx_current.gap_max > 0) begin
        tx_current.gap_left = random.range(0, tx_current.gap_max);
      end
    end

    // DMA read requests
    if (req_taken && !core_ignore()) begin
      read_item item = new();
      logic [63:0] address = {seen_dmar_req_addr, 4'b0};
      item.queue   = int'(seen_dmar_req_tag[9:2]);
      item.tag     = int'(seen_dmar_req_tag);
      item.address = address;
      item.length  = int'(seen_dmar_req_len);
      item.taken   = cycle;
      item.due     = cycle + dma_latency + (dma_jitter > 0 ? random.range(0, dma_jitter) : 0);
      model.dma_read(address, item.length, item.tag);
      foreach (reads[i])
        if (!reads[i].unexpected && reads[i].tag == item.tag)
          fail($sformatf("DMA read with tag %h while a read with that tag is outstanding", item.tag));
      if (cpl_busy && !cpl_current.unexpected && cpl_current.tag == item.tag)
        fail($sformatf("DMA read with tag %h while its completion is being returned", item.tag));
      if (hold_reads[item.queue] > 0) begin
        item.held = 1;
        hold_reads[item.queue] = hold_reads[item.queue] - 1;
      end
      if (error_next[item.queue]) begin
        item.error = 1;
        error_next[item.queue] = 0;
      end
      if (read_checked(item.queue))
        read_order_request(item);
      if (read_checked(item.queue) && read_bound_queue[item.queue])
        read_bound(item);
      if (read_checked(item.queue) && item.first_total >= hold_from[item.queue]
          && item.first_total < hold_to[item.queue])
        item.held = 1;
      latest_read[item.queue] = item;
      reads.push_back(item);
    end

    // DMA read completions
    if (cpl_taken && cpl_busy) begin
      if (read_checked(cpl_current.queue) && !cpl_current.unexpected)
        read_order_completion(cpl_current);
      cpl_current = null;
      cpl_busy = 0;
    end

    // MSI-X before DMA writes: a request in the same cycle as its used
    // descriptor beat is early
    if (msix_taken && !core_ignore())
      model.msix(int'(seen_msix_vector));

    // DMA writes
    if (dmaw_taken && !core_ignore())
      model.dma_write(seen_dmaw_addr, seen_dmaw_data, seen_dmaw_strb,
                      visible_delay_max > 0 ? random.range(0, visible_delay_max) : 0);

    if (!core_ignore())
      model.step(seen_msix_valid && !msix_ready, seen_dmaw_valid);
  endfunction

  function automatic void post_buffer(int queue);
    vrx_queue_model queue_model = model.queues[queue];
    int position = queue_model.position_of(queue_model.posted_total);
    int offset = 0;
    if (buffer_unaligned[queue]) begin
      offset = random.range(0, 63);
      if (offset == 53)
        offset = 52;
    end
    model.post(queue, buffer_slot(queue, position) + 64'(offset),
               32'(random.range(buffer_min[queue], buffer_max[queue])), 16'h0);
  endfunction

  function automatic void csr_push_doorbell(int queue);
    model.doorbell_issued(queue);
    void'(csr_port::doorbell(queue));
  endfunction

  function automatic void driver_step();
    if (core_ignore() || core_in_sweep())
      return;
    foreach (driver_queues[i]) begin
      int q = driver_queues[i];
      int batch;
      if (!driver_on[q])
        continue;
      void'(model.reclaim(q));
      batch = post_target[q] / 4;
      if (batch > 8)
        batch = 8;
      if (batch < 1)
        batch = 1;
      if (model.outstanding(q) <= post_target[q] - batch) begin
        while (model.outstanding(q) < post_target[q])
          post_buffer(q);
        doorbell_wanted[q] = 1;
      end
      if (doorbell_wanted[q] && !model.queues[q].doorbell_busy) begin
        csr_push_doorbell(q);
        doorbell_wanted[q] = 0;
      end
      driver_posted[q] = 1;
    end
  endfunction

  function automatic bit read_answered(csr_request request);
    if (request == null)
      return 1;
    return request.done;
  endfunction

  function automatic void drive_rx_beat();
    int length = tx_current.packet.length;
    int remaining = length - 64 * tx_beat;
    logic [63:0] keep;
    if (tx_beat == 0) begin
      int index = model.next_index();
      if (length > 0) begin
        tx_current.beat_bytes[0] = index[7:0];
        tx_current.packet.data[0] = index[7:0];
      end
      if (length > 1) begin
        tx_current.beat_bytes[1] = index[15:8];
        tx_current.packet.data[1] = index[15:8];
      end
    end
    for (int i = 0; i < 64; i++)
      rx_tdata[8 * i +: 8] = tx_current.beat_bytes[64 * tx_beat + i];
    if (remaining >= 64)
      keep = '1;
    else if (remaining <= 0)
      keep = '0;
    else
      keep = (64'd1 << remaining) - 64'd1;
    rx_tkeep  = rx_random_sideband ? {random.next(), random.next()} : keep;
    rx_tlast  = (tx_beat == tx_current.beats - 1);
    rx_tuser  = {14'(length), 8'(tx_current.packet.queue)};
    if (rx_random_sideband && tx_beat != 0)
      rx_tuser = 22'(random.next());
    rx_tvalid = 1;
  endfunction

  function automatic void drive_core();
    bit rx_hold = rx_tvalid && !(rx_tvalid && seen_rx_tready);
    driver_step();

    // Ingress
    if (!rx_hold) begin
      rx_tvalid = 0;
      if (!tx_busy && tx_queue.size() != 0 && read_answered(tx_queue[0].read_before)) begin
        tx_current = tx_queue.pop_front();
        tx_busy    = 1;
        tx_beat    = 0;
      end
      if (tx_busy) begin
        if (tx_current.gap_left > 0)
          tx_current.gap_left = tx_current.gap_left - 1;
        else if (rx_gap_percent == 0 || !random.chance(rx_gap_percent))
          drive_rx_beat();
      end
    end

    // DMA read engine
    dmar_req_ready = ready_policy(req_ready_percent, req_ready_hold_low);
    if (!cpl_busy) begin
      int pick = -1;
      int eligible[$];
      dmar_cpl_valid = 0;
      foreach (reads[i]) begin
        if (reads[i].due <= cycle && !reads[i].held && !hold_queue[reads[i].queue]) begin
          eligible.push_back(i);
          if (pick < 0 || reads[i].due < reads[pick].due)
            pick = i;
        end
      end

      // Completions of any due read, in random order
      if (cpl_reorder_percent > 0 && eligible.size() > 1)
        if (random.chance(cpl_reorder_percent))
          pick = eligible[random.range(0, eligible.size() - 1)];
      if (pick >= 0 && (cpl_gap_percent == 0 || !random.chance(cpl_gap_percent))) begin
        read_item item = reads[pick];
        reads.delete(pick);
        cpl_current    = item;
        cpl_busy       = 1;
        dmar_cpl_valid = 1;
        dmar_cpl_tag   = 10'(item.tag);
        dmar_cpl_error = item.error;
        // The simulator merges an if and else that both assign a wide
        // variable into one conditional, which calls the random source in
        // both arms. A build with line coverage keeps the arms apart, so the
        // two builds drew different numbers and sent different traffic. A
        // temporary keeps the call inside its own arm.
        if (item.unexpected) begin
          logic [31:0] stray_word = random.next();
          dmar_cpl_data = {16{stray_word}};
        end else begin
          dmar_cpl_data = model.read_block(item.queue, item.address, item.length, random,
                                           hide_next[item.queue]);
          if (read_covers(item, hide_next[item.queue]))
            hide_next[item.queue] = -1;
        end
        if (read_checked(item.queue) && !item.unexpected)
          item.available = available_prefix(item, dmar_cpl_data);
      end
    end

    // Write and MSI-X sinks
    dmaw_ready = ready_policy(dmaw_ready_percent, dmaw_ready_hold_low);
    msix_ready = ready_policy(msix_ready_percent, msix_ready_hold_low);
  endfunction

  function automatic void sample_core();
    if (!core_ignore()) begin
      if (seen_dmar_req_valid && !taken_req
          && (!dmar_req_valid || dmar_req_addr != seen_dmar_req_addr || dmar_req_len != seen_dmar_req_len
              || dmar_req_tag != seen_dmar_req_tag))
        fail("dmar_req changed while valid and not taken");
      if (seen_dmaw_valid && !taken_dmaw
          && (!dmaw_valid || dmaw_addr != seen_dmaw_addr || dmaw_data != seen_dmaw_data || dmaw_strb != seen_dmaw_strb))
        fail("dmaw changed while valid and not taken");
      if (seen_msix_valid && !taken_msix && (!msix_valid || msix_vector != seen_msix_vector))
        fail("msix changed while valid and not taken");
    end
    taken_req  = 0;
    taken_dmaw = 0;
    taken_msix = 0;
    seen_rx_tready      = rx_tready;
    seen_dmar_req_valid = dmar_req_valid;
    seen_dmar_req_addr  = dmar_req_addr;
    seen_dmar_req_len   = dmar_req_len;
    seen_dmar_req_tag   = dmar_req_tag;
    seen_dmar_cpl_ready = dmar_cpl_ready;
    seen_dmaw_valid     = dmaw_valid;
    seen_dmaw_addr      = dmaw_addr;
    seen_dmaw_data      = dmaw_data;
    seen_dmaw_strb      = dmaw_strb;
    seen_msix_valid     = msix_valid;
    seen_msix_vector    = msix_vector;
  endfunction

  // Control clock agent

  function automatic void finish_csr(csr_request request);
    request.done      = 1;
    request.end_cycle = cycle;
    if (request.doorbell_queue >= 0 && request.epoch == core_epoch) begin
      model.doorbell_acked(request.doorbell_queue, !request.aborted && request.write_resp == OKAY);
      if (request.aborted)
        doorbell_wanted[request.doorbell_queue] = 1;
    end
    if (request.aborted || request.epoch != core_epoch)
      return;
    if (request.write && request.check_write && request.write_resp != request.expect_write_resp)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", request.write_data,
                     request.write_address, request.write_resp, request.expect_write_resp));
    if (request.read && request.check_read && request.read_resp != request.expect_read_resp)
      fail($sformatf("read of %h answered %0d, expected %0d", request.read_address,
                     request.read_resp, request.expect_read_resp));
    if (request.read && request.check_read
        && (request.read_data & request.expect_mask) != (request.expect_value & request.expect_mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", request.read_address,
                     request.read_data, request.expect_value, request.expect_mask));
  endfunction

  function automatic void csr_abort();
    if (csr_busy) begin
      csr_current.aborted = 1;
      finish_csr(csr_current);
      csr_current = null;
      csr_busy = 0;
    end
    csr_awvalid = 0;
    csr_wvalid  = 0;
    csr_arvalid = 0;
  endfunction

  function automatic void monitor_ctl();
    bit aw_taken = csr_awvalid && seen_awready;
    bit w_taken = csr_wvalid && seen_wready;
    bit b_taken = seen_bvalid && csr_bready;
    bit ar_taken = csr_arvalid && seen_arready;
    bit r_taken = seen_rvalid && csr_rready;
    taken_b = b_taken;
    taken_r = r_taken;

    if (ctl_in_reset()) begin
      if (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid)
        fail($sformatf("in control reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
      return;
    end
    if (!ctl_rst_n)
      return;

    if (seen_bvalid && (!csr_busy || !csr_current.write || !aw_done || !w_done
                     || csr_current.write_done))
      fail("csr_bvalid without an accepted write waiting for it");
    if (seen_rvalid && (!csr_busy || !csr_current.read || !ar_done || csr_current.read_done))
      fail("csr_rvalid without an accepted read waiting for it");

    if (csr_busy) begin
      if (aw_taken)
        aw_done = 1;
      if (w_taken)
        w_done = 1;
      if (ar_taken)
        ar_done = 1;
      if (b_taken && csr_current.write && !csr_current.write_done) begin
        csr_current.write_done = 1;
        csr_current.write_resp = seen_bresp;
      end
      if (r_taken && csr_current.read && !csr_current.read_done) begin
        csr_current.read_done = 1;
        csr_current.read_resp = seen_rresp;
        csr_current.read_data = seen_rdata;
        if (csr_current.write && !csr_current.write_done)
          csr_current.read_before_write = 1;
      end
      if (cycle - csr_current.start_cycle > 6000)
        fail($sformatf("AXI4-Lite access to %h not answered after 6000 cycles",
                       csr_current.write ? csr_current.write_address : csr_current.read_address));
    end
  endfunction

  function automatic void drive_ctl();
    if (csr_busy) begin
      if (aw_done)
        csr_awvalid = 0;
      if (w_done)
        csr_wvalid = 0;
      if (ar_done)
        csr_arvalid = 0;
      if (!aw_done && csr_current.write && !csr_awvalid) begin
        if (aw_delay == 0)
          csr_awvalid = 1;
        else
          aw_delay = aw_delay - 1;
      end
      if (!w_done && csr_current.write && !csr_wvalid) begin
        if (w_delay == 0)
          csr_wvalid = 1;
        else
          w_delay = w_delay - 1;
      end
      if ((!csr_current.write || csr_current.write_done) && (!csr_current.read || csr_current.read_done)) begin
        finish_csr(csr_current);
        csr_current = null;
        csr_busy = 0;
      end
    end

    if (!csr_busy && csr_port::queue.size() != 0 && ctl_rst_n) begin
      csr_current = csr_port::queue.pop_front();
      csr_busy    = 1;
      csr_current.start_cycle = cycle;
      aw_done  = 0;
      w_done   = 0;
      ar_done  = 0;
      aw_delay = random.chance(csr_delay_percent) ? random.range(1, 3) : 0;
      w_delay  = random.chance(csr_delay_percent) ? random.range(1, 3) : 0;
      if (csr_current.read) begin
        aw_delay = 0;
        w_delay  = 0;
      end
      if (csr_current.write) begin
        csr_awaddr  = csr_current.write_address;
        csr_wdata   = csr_current.write_data;
        csr_wstrb   = csr_current.write_strobe;
        csr_awvalid = (aw_delay == 0);
        csr_wvalid  = (w_delay == 0);
      end
      if (csr_current.read) begin
        csr_araddr  = csr_current.read_address;
        csr_arvalid = 1;
      end
    end

    csr_bready = !bready_hold_low && !random.chance(csr_delay_percent);
    csr_rready = !random.chance(csr_delay_percent);
  endfunction

  function automatic void sample_ctl();
    if (!ctl_in_reset() && ctl_rst_n) begin
      if (seen_bvalid && !taken_b && (!csr_bvalid || csr_bresp != seen_bresp))
        fail("csr_b changed while valid and not taken");
      if (seen_rvalid && !taken_r && (!csr_rvalid || csr_rdata != seen_rdata || csr_rresp != seen_rresp))
        fail("csr_r changed while valid and not taken");
    end
    taken_b = 0;
    taken_r = 0;
    seen_awready = csr_awready;
    seen_wready  = csr_wready;
    seen_bvalid  = csr_bvalid;
    seen_bresp   = csr_bresp;
    seen_arready = csr_arready;
    seen_rvalid  = csr_rvalid;
    seen_rdata   = csr_rdata;
    seen_rresp   = csr_rresp;
  endfunction

  // Progress lines for debugging a run, with +trace
  function automatic void trace_status();
    int held = 0;
    foreach (reads[i])
      if (reads[i].held || hold_queue[reads[i].queue])
        held = held + 1;
    $display("TRACE cycle %0d: sent %0d unresolved %0d tx %0d reads %0d held %0d csr %0d beats %0d active %0d",
             cycle, model.next_index(), model.unresolved, tx_queue.size() + tx_busy, reads.size(), held,
             csr_port::queue.size() + csr_busy, model.write_beats, model.active_queue);
  endfunction

  function automatic void report_errors();
    string either = csr_port::check_either();
    if (either != "")
      fail(either);
    if (trace && cycle % 1000 == 0)
      trace_status();
    if (cycle > max_cycles)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, max_cycles));
    if (stall_limit > 0 && cycle - last_transfer > stall_limit
        && (model.unresolved != 0 || model.any_used_waiting() || tx_busy || tx_queue.size() != 0))
      fail($sformatf("watchdog: no transfer on rx, dmar or dmaw since cycle %0d, %0d packets not finished, %0d reads outstanding",
                     last_transfer, model.unresolved + tx_queue.size() + tx_busy, reads.size()));
    if (model.errors.size() != 0) begin
      foreach (late_errors[i])
        $display("BENCH FAIL %s", late_errors[i]);
      foreach (model.errors[i])
        $display("BENCH FAIL %s", model.errors[i]);
      $finish;
    end
  endfunction

  // Clocks: ctl_clk rises with every other rising edge of clk
  initial begin : clocks
    realtime high;
    realtime low;
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    clk     = 0;
    ctl_clk = 0;
    forever begin
      #(low);
      clk     = 1;
      ctl_clk = !ctl_clk;
      #(high);
      clk = 0;
    end
  end

  // One drive point per clk cycle, at the falling edge
  initial begin : bench
    rst_n          = 0;
    ctl_rst_n      = 0;
    rx_tvalid      = 0;
    rx_tdata       = '0;
    rx_tkeep       = '0;
    rx_tlast       = 0;
    rx_tuser       = '0;
    dmar_req_ready = 0;
    dmar_cpl_valid = 0;
    dmar_cpl_data  = '0;
    dmar_cpl_tag   = '0;
    dmar_cpl_error = 0;
    dmaw_ready     = 0;
    msix_ready     = 0;
    csr_awvalid    = 0;
    csr_awaddr     = '0;
    csr_wvalid     = 0;
    csr_wdata      = '0;
    csr_wstrb      = '0;
    csr_bready     = 0;
    csr_arvalid    = 0;
    csr_araddr     = '0;
    csr_rready     = 0;
    test_mode      = 0;
    scan_en        = 0;
    scan_in        = '0;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random     = new(longint'(seed) * 1000 + longint'(test_name.len()));
    model      = new();
    cycle      = 0;
    ctl_cycle  = 0;
    max_cycles = 40000;
    core_fall  = 0;
    core_rise  = -1000;
    ctl_fall   = 0;
    ctl_rise   = -1000;
    core_epoch = 0;
    cache_entries = 12;

    rx_gap_percent       = 0;
    rx_random_sideband   = 0;
    dmaw_ready_percent   = 100;
    msix_ready_percent   = 100;
    req_ready_percent    = 100;
    cpl_gap_percent      = 0;
    csr_delay_percent    = 0;
    dmaw_ready_hold_low  = 0;
    msix_ready_hold_low  = 0;
    req_ready_hold_low   = 0;
    bready_hold_low      = 0;
    dma_latency          = 48;
    dma_jitter           = 0;
    cpl_reorder_percent  = 0;
    visible_delay_max    = 8;
    read_order_on        = 0;
    stall_limit          = 0;
    last_transfer        = 0;

    seen_rx_tready = 0;
    seen_dmar_req_valid = 0;
    seen_dmar_req_addr = '0;
    seen_dmar_req_len = '0;
    seen_dmar_req_tag = '0;
    seen_dmar_cpl_ready = 0;
    seen_dmaw_valid = 0;
    seen_dmaw_addr = '0;
    seen_dmaw_data = '0;
    seen_dmaw_strb = '0;
    seen_msix_valid = 0;
    seen_msix_vector = '0;
    seen_awready = 0;
    seen_wready = 0;
    seen_bvalid = 0;
    seen_bresp = '0;
    seen_arready = 0;
    seen_rvalid = 0;
    seen_rdata = '0;
    seen_rresp = '0;
    taken_req = 0;
    taken_dmaw = 0;
    taken_msix = 0;
    taken_b = 0;
    taken_r = 0;
    tx_current = null;
    tx_busy = 0;
    tx_beat = 0;
    ingress_beats = 0;
    ingress_idle = 0;
    ingress_stalled = 0;
    cpl_current = null;
    cpl_busy = 0;
    csr_current = null;
    csr_busy = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    aw_delay = 0;
    w_delay = 0;
    for (int q = 0; q < QUEUES; q++) begin
      hold_reads[q]       = 0;
      hold_queue[q]       = 0;
      error_next[q]       = 0;
      hide_next[q]        = -1;
      latest_read[q]      = null;
      driver_on[q]        = 0;
      post_target[q]      = 0;
      buffer_min[q]       = 1536;
      buffer_max[q]       = 1536;
      buffer_unaligned[q] = 0;
      doorbell_wanted[q]  = 0;
      driver_posted[q]    = 0;
      read_order_queue[q] = 0;
      read_next[q]        = 0;
      read_restart[q]     = -1;
      read_flight[q]      = 0;
      reads_taken[q]      = 0;
      read_bound_queue[q] = 0;
      hold_from[q]        = 0;
      hold_to[q]          = 0;
    end

    fork
      run_test();
    join_none

    forever begin
      @(negedge clk);
      cycle = cycle + 1;
      model.cycle = cycle;
      ctl_phase = ctl_clk;
      if (ctl_phase)
        ctl_cycle = ctl_cycle + 1;
      monitor_core();
      if (ctl_phase)
        monitor_ctl();
      report_errors();
      drive_core();
      if (ctl_phase)
        drive_ctl();
      -> tick_done;
      #0.001;
      sample_core();
      if (ctl_phase)
        sample_ctl();
    end
  end

  // Test tasks

  task automatic wait_cycles(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_ctl_phase();
    @(tick_done);
    while (!ctl_phase)
      @(tick_done);
  endtask

  task automatic csr_do(csr_request request);
    void'(csr_port::push(request));
    while (!request.done)
      @(tick_done);
  endtask

  // Register accesses are queued and checked when their answer comes
  function automatic void csr_write(logic [15:0] address, logic [31:0] data,
                                    logic [1:0] expect_resp = OKAY, logic [3:0] strobe = 4'hF);
    csr_port::write(address, data, expect_resp, strobe);
  endfunction

  function automatic void csr_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask = '1,
                                     logic [1:0] expect_resp = OKAY);
    void'(csr_port::read(address, value, mask, expect_resp));
  endfunction

  // Wait for every access queued so far
  task automatic csr_sync();
    while (csr_port::last != null && !csr_port::last.done)
      @(tick_done);
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] data);
    csr_request request = csr_port::read(address, '0, '0, OKAY);
    while (!request.done)
      @(tick_done);
    data = request.read_data;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    longint start = cycle;
    data = 0;
    while (!data[0]) begin
      csr_read(REG_STATUS, data);
      if (cycle - start > 2000) begin
        fail("STATUS.READY not set 2000 cycles after reset");
        return;
      end
    end
  endtask

  // Bench state for the core side starts over with the block
  function automatic void core_bench_clear(bit keep_completion);
    model.reset_all();
    tx_queue.delete();
    tx_current = null;
    tx_busy = 0;
    tx_beat    = 0;
    rx_tvalid  = 0;
    reads.delete();
    if (!keep_completion) begin
      cpl_current    = null;
      cpl_busy = 0;
      dmar_cpl_valid = 0;
    end
    driver_queues.delete();
    for (int q = 0; q < QUEUES; q++) begin
      driver_on[q]       = 0;
      doorbell_wanted[q] = 0;
      driver_posted[q]   = 0;
      hold_reads[q]      = 0;
      hold_queue[q]      = 0;
      error_next[q]      = 0;
      hide_next[q]       = -1;
    end
    for (int i = csr_port::queue.size() - 1; i >= 0; i--)
      if (csr_port::queue[i].doorbell_queue >= 0)
        csr_port::queue.delete(i);
  endfunction

  task automatic core_reset(int length, bit keep_completion);
    rst_n     = 0;
    core_fall = cycle;
    core_epoch = core_epoch + 1;
    csr_port::epoch = core_epoch;
    core_bench_clear(keep_completion);
    wait_cycles(length);
    rst_n     = 1;
    core_rise = cycle;
    model.reset_all();
  endtask

  task automatic ctl_reset(int length);
    wait_ctl_phase();
    ctl_rst_n = 0;
    ctl_fall  = ctl_cycle;
    csr_abort();
    repeat (length)
      wait_ctl_phase();
    ctl_rst_n = 1;
    ctl_rise  = ctl_cycle;
  endtask

  task automatic both_reset(int length);
    wait_ctl_phase();
    rst_n      = 0;
    ctl_rst_n  = 0;
    core_fall  = cycle;
    ctl_fall   = ctl_cycle;
    core_epoch = core_epoch + 1;
    csr_port::epoch = core_epoch;
    csr_abort();
    core_bench_clear(0);
    repeat (length)
      wait_ctl_phase();
    rst_n     = 1;
    ctl_rst_n = 1;
    core_rise = cycle;
    ctl_rise  = ctl_cycle;
    model.reset_all();
  endtask

  task automatic bench_start();
    logic [31:0] data;
    wait_cycles(20);
    wait_ctl_phase();
    rst_n     = 1;
    ctl_rst_n = 1;
    core_rise = cycle;
    ctl_rise  = ctl_cycle;
    csr_expect(REG_ID, ID_VALUE);
    wait_ready();
    csr_read(REG_CONFIG, data);
    cache_entries = int'(data[4:0]);
    if (data[31:5] != 0 || cache_entries < 8 || cache_entries > 16)
      fail($sformatf("CONFIG reads %h, expected 8 to 16 cache entries", data));
  endtask

  // Queue setup: ring, configuration, buffers and the first doorbell
  task automatic setup_queue(int queue, int size, int buffer_low, int buffer_high, bit unaligned,
                             int coal_count = 8, int coal_timeout = 400, int wait_units = 16'hFFFF,
                             int fill = -1, int ring_offset = -1);
    logic [63:0] base;
    csr_request last;
    int offset = ring_offset >= 0 ? ring_offset : 16 * random.range(0, 3);
    driver_on[queue] = 0;
    base = ring_address(queue, offset);
    model.configure(queue, base, size, vector_of(queue), coal_count, coal_timeout, wait_units);
    buffer_min[queue]       = buffer_low;
    buffer_max[queue]       = buffer_high;
    buffer_unaligned[queue] = unaligned;
    post_target[queue]      = fill >= 0 ? fill : size;
    csr_port::configure(queue, base, size, vector_of(queue), coal_count, coal_timeout, wait_units);
    csr_sync();
    wait_cycles(8);
    model.queues[queue].enable = 1;
    if (!(queue inside {driver_queues}))
      driver_queues.push_back(queue);
    driver_posted[queue] = 0;
    driver_on[queue] = 1;
  endtask

  task automatic set_enable(int queue, bit enable);
    csr_write(qreg(queue, QCTRL), {5'd0, 11'(vector_of(queue)), 15'd0, enable});
    csr_sync();
    wait_cycles(8);
    model.queues[queue].enable = enable;
  endtask

  task automatic doorbell(int queue);
    csr_request request;
    model.doorbell_issued(queue);
    request = csr_port::doorbell(queue);
    while (!request.done)
      @(tick_done);
  endtask

  // Wait until the driver has posted the buffers of every queue and they
  // are covered by an acknowledged doorbell. The driver posts a queue's
  // buffers at the drive point after its setup, so a queue that it has not
  // visited yet counts as busy.
  task automatic wait_doorbells();
    bit busy = 1;
    while (busy) begin
      busy = 0;
      foreach (driver_queues[i]) begin
        int q = driver_queues[i];
        vrx_queue_model queue_model = model.queues[q];
        if ((driver_on[q] && !driver_posted[q]) || queue_model.doorbell_busy || doorbell_wanted[q]
            || (queue_model.posted_total != 0 && queue_model.doorbell_ack_total != queue_model.posted_total))
          busy = 1;
      end
      @(tick_done);
    end
    wait_cycles(8);
  endtask

  // A packet waits for the answer of every checked QSTATE or counter read
  // queued before it, since the read may otherwise see the packet
  function automatic tx_item send(int queue, int length, int kind = -1, int beats = -1);
    tx_item item = tx_item::build(random, queue, length, beats);
    item.kind_override = kind;
    if (!read_answered(csr_port::last_ordered))
      item.read_before = csr_port::last_ordered;
    tx_queue.push_back(item);
    return item;
  endfunction

  task automatic wait_sent();
    while (tx_queue.size() != 0 || tx_busy)
      @(tick_done);
  endtask

  // Wait until the block has written everything and is idle
  task automatic quiesce(int idle = 120);
    int quiet = 0;
    longint start = cycle;
    wait_sent();
    while (quiet < idle) begin
      bit busy = seen_dmaw_valid || seen_msix_valid || csr_busy || csr_port::queue.size() != 0
                 || model.any_used_waiting();
      foreach (reads[i])
        if (!reads[i].held && !hold_queue[reads[i].queue])
          busy = 1;
      if (cpl_busy)
        busy = 1;
      quiet = busy ? 0 : quiet + 1;
      @(tick_done);
      if (cycle - start > 30000) begin
        fail("block did not go idle");
        return;
      end
    end
    model.resolve();
  endtask

  // Wait until the driver's doorbells are answered and the reads they
  // start have returned, so that the windows are full
  task automatic settle();
    bit busy = 1;
    wait_doorbells();
    while (busy) begin
      busy = 0;
      foreach (reads[i])
        if (!reads[i].held && !hold_queue[reads[i].queue])
          busy = 1;
      if (cpl_busy || seen_dmar_req_valid)
        busy = 1;
      @(tick_done);
    end
    wait_cycles(40);
  endtask

  // Wait until every used descriptor has been written and announced by
  // MSI-X. Held ones take up to their coalescing timeout, and the request
  // up to that timeout again.
  task automatic wait_interrupts();
    bit open = 1;
    longint start = cycle;
    while (open) begin
      open = model.any_used_waiting();
      foreach (model.queues[q])
        if (model.queues[q].uncovered_since >= 0)
          open = 1;
      @(tick_done);
      if (cycle - start > 20000) begin
        fail("used descriptors not written or announced after 20000 cycles");
        return;
      end
    end
  endtask

  function automatic void check_counters();
    csr_port::check_counters(model);
  endfunction

  // No packet of the queue in the block and no read of it out
  function automatic bit queue_idle(int queue);
    vrx_queue_model queue_model = model.queues[queue];
    if (queue_model.used_wait.size() != 0 || queue_model.pending.size() != 0 || queue_model.active)
      return 0;
    if (cpl_busy && cpl_current.queue == queue && !cpl_current.unexpected)
      return 0;
    foreach (reads[i])
      if (reads[i].queue == queue && !reads[i].unexpected)
        return 0;
    return 1;
  endfunction

  function automatic void check_qstate(int queue, bit expect_error = 0);
    csr_port::check_state(model, queue, expect_error, queue_idle(queue));
  endfunction

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endtask

  // Runs

  // Traffic tasks

  bit     feed_on;
  int     feed_length;
  int     feed_queues[$];
  bit     feed_round_robin;
  int     feed_next;

  // Wait until every packet sent has been written or dropped. Its used
  // descriptor may still be held.
  task automatic wait_packets_done();
    longint start = cycle;
    wait_sent();
    while (model.unresolved != 0) begin
      @(tick_done);
      if (cycle - start > 20000) begin
        fail("packets not finished after 20000 cycles");
        return;
      end
    end
  endtask

  // Wait until every used descriptor has been written as well
  task automatic wait_used_done();
    wait_packets_done();
    while (model.any_used_waiting())
      @(tick_done);
  endtask

  // True when the queue's buffers cover more packets of this length
  function automatic bit covered(int queue, int length, int packets = 1);
    vrx_queue_model queue_model = model.queues[queue];
    int count = model.buffers_needed(queue, queue_model.claim_total, length);
    return count >= 0 && queue_model.claim_total + packets * count <= queue_model.announced(cycle);
  endfunction

  function automatic bit queue_in_flight(int queue);
    if (tx_busy && tx_current.packet.queue == queue && tx_beat == 0)
      return 1;
    foreach (tx_queue[i])
      if (tx_queue[i].packet.queue == queue)
        return 1;
    return 0;
  endfunction

  // Send once the packet's buffers are posted and announced
  task automatic send_covered(int queue, int length);
    longint start = cycle;
    while (queue_in_flight(queue) || !covered(queue, length)) begin
      @(tick_done);
      if (cycle - start > 20000) begin
        fail($sformatf("bench: queue %0d never covered a packet of %0d bytes", queue, length));
        return;
      end
    end
    void'(send(queue, length));
  endtask

  // Packets of the queue at the source, which claim no buffers yet
  function automatic int queue_waiting(int queue);
    int count = 0;
    foreach (tx_queue[i])
      if (tx_queue[i].packet.queue == queue)
        count = count + 1;
    if (tx_busy && tx_beat == 0 && tx_current.packet.queue == queue)
      count = count + 1;
    return count;
  endfunction

  // Send once the queue's announced buffers cover this packet and those of
  // the queue still at the source, without waiting for them to go
  task automatic send_when_covered(int queue, int length);
    longint start = cycle;
    while (!covered(queue, length, queue_waiting(queue) + 1)) begin
      @(tick_done);
      if (cycle - start > 20000) begin
        fail($sformatf("bench: queue %0d never covered a packet of %0d bytes", queue, length));
        return;
      end
    end
    void'(send(queue, length));
  endtask

  // Packets that have not reached the model yet claim no buffers, so the
  // feeder keeps room in the ring for everything in the source queue
  task automatic feeder();
    while (feed_on) begin
      if (tx_queue.size() < 4 && feed_queues.size() != 0) begin
        int queue;
        int length = feed_length > 0 ? feed_length : random.range(1, -feed_length);
        if (feed_round_robin) begin
          queue     = feed_queues[feed_next % feed_queues.size()];
          feed_next = feed_next + 1;
        end else begin
          queue = feed_queues[random.range(0, feed_queues.size() - 1)];
        end
        if (covered(queue, length, 6))
          void'(send(queue, length));
      end
      @(tick_done);
    end
  endtask

  task automatic start_feed(int length, bit round_robin);
    feed_length      = length;
    feed_round_robin = round_robin;
    feed_next        = 0;
    feed_on          = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feed();
    feed_on = 0;
    @(tick_done);
    wait_sent();
  endtask

  task automatic expect_no_downgrade(string where);
    if (model.downgrades != 0)
      fail($sformatf("bench: %0d packets in %s were sent without their buffers announced, last on queue %0d",
                     model.downgrades, where, model.downgrade_queue));
  endtask

  // Workload: throughput windows, latency, activity for power
  task automatic run_workload();
    longint start;
    longint beats;
    longint ingress;
    longint small_count;
    longint idle;
    longint stalled;
    int misses;
    max_cycles = 40000;
    dma_latency = 48;
    visible_delay_max = 16;
    bench_start();
    misses = cache_entries + 2;
    for (int q = 0; q < 8; q++)
      setup_queue(q, 256, 1536, 1536, 0, 8, 400);
    for (int q = 8; q < 8 + misses; q++)
      setup_queue(q, 16, 1536, 1536, 0, 8, 400);
    wait_doorbells();

    // Latency with no other packet ahead, hit and miss
    for (int i = 0; i < 24; i++) begin
      int queue = (i % 3 == 0) ? 8 + (i / 3) % misses : i % 8;
      void'(send(queue, (i % 4 == 0) ? 1500 : 64 + 37 * i));
      wait_used_done();
      wait_cycles(24);
    end
    if (model.latency_packets < 20)
      fail($sformatf("only %0d packets measured for latency", model.latency_packets));

    // Saturated 1,500-byte window
    feed_queues = '{0, 1, 2, 3, 4, 5, 6, 7};
    start_feed(1500, 0);
    wait_cycles(3000);
    start   = cycle;
    beats   = model.write_beats;
    ingress = ingress_beats;
    wait_cycles(2200);
    print_figure("write_beats_per_100_cycles", 100.0 * real'(model.write_beats - beats) / real'(cycle - start));
    print_figure("ingress_beats_per_100_cycles", 100.0 * real'(ingress_beats - ingress) / real'(cycle - start));

    // Saturated 64-byte window
    feed_length = 64;
    wait_cycles(3000);
    start = cycle;
    small_count = model.used_small;
    beats   = model.write_beats;
    ingress = ingress_beats;
    idle    = ingress_idle;
    stalled = ingress_stalled;
    wait_cycles(2200);
    print_figure("small_packets_per_100_cycles", 100.0 * real'(model.used_small - small_count) / real'(cycle - start));
    if (trace)
      $display("TRACE 64-byte window: write beats %0d ingress beats %0d source idle %0d stalled %0d of %0d cycles",
               model.write_beats - beats, ingress_beats - ingress, ingress_idle - idle,
               ingress_stalled - stalled, cycle - start);
    print_figure("first_write_latency_cycles", real'(model.latency_max));

    // Large packets
    feed_length = 9000;
    wait_cycles(1200);
    stop_feed();
    quiesce();
    wait_interrupts();
    settle();
    expect_no_downgrade("the workload");
    check_counters();
    for (int q = 0; q < 8; q++)
      check_qstate(q);
  endtask

  // Packet lengths, back-to-back packets on one queue, wide packets
  task automatic run_basic();
    int lengths[$] = '{1, 64, 1500, 9000, 9216, 9217, 0, 2036, 2037, 65, 63, 16383, 12, 52};
    int far = 0;
    max_cycles = 30000;
    dma_latency = 48;
    bench_start();
    setup_queue(0, 64, 2048, 2048, 0);
    setup_queue(1, 64, 256, 700, 1);
    setup_queue(2, 32, 16, 100, 1);
    setup_queue(3, 8, 0, 0, 0, 8, 400, 16'hFFFF, 0);
    setup_queue(4, 256, 16, 16, 0);
    setup_queue(5, 256, 16, 32, 1);
    for (int q = 10; q < 12 + cache_entries; q++)
      setup_queue(q, 16, 512, 512, 0, 8, 400);
    wait_doorbells();

    // Lengths, including drops for length
    foreach (lengths[i])
      void'(send(0, lengths[i]));
    wait_packets_done();

    // Back to back on one queue, cached, right behind reads of its state
    settle();
    check_counters();
    check_qstate(0);
    repeat (16)
      void'(send(0, 64));
    wait_packets_done();

    // Back to back after the queue was evicted, so the first one misses
    for (int round = 0; round < 3; round++) begin
      for (int q = 10; q < 12 + cache_entries; q++)
        void'(send(q, 64));
      wait_packets_done();
      repeat (6)
        void'(send(0, 64));
      void'(send(10, 64));
      void'(send(10, 200));
      void'(send(0, 100));
      void'(send(0, 64));
      wait_packets_done();
    end

    // rx_tlast early and late
    void'(send(0, 200, -1, 2));
    void'(send(0, 100, -1, 4));
    void'(send(0, 64, -1, 3));
    void'(send(0, 1500, -1, 1));
    wait_packets_done();

    // Several buffers a packet, and wider than the window
    for (int i = 0; i < 20; i++)
      send_covered(1, random.range(1, 3000));
    for (int i = 0; i < 10; i++)
      send_covered(2, random.range(100, 700));
    wait_packets_done();

    // Packets on 16-byte buffers between packets of other queues, at a
    // short read latency. The scatter's requests for more buffers and the
    // packets behind them read the window in consecutive cycles, while
    // completions keep coming and their window writes have to wait.
    dma_latency = 8;
    for (int i = 0; i < 250; i++) begin
      int queue = 4 + i % 2;
      int length = random.range(20, 100);
      int other = 10 + i % 8;
      longint start = cycle;
      while (tx_queue.size() > 4 || !covered(queue, length, 6) || !covered(other, 64, 6)) begin
        @(tick_done);
        if (cycle - start > 2000) begin
          fail($sformatf("bench: queues %0d and %0d not covered", queue, other));
          return;
        end
      end
      void'(send(queue, length));
      void'(send(other, 64));
    end
    wait_packets_done();
    dma_latency = 48;

    // Buffer lengths beyond 16 bits
    model.post(3, buffer_slot(3, 0), 32'h0001_0000, 16'h0);
    model.post(3, buffer_slot(3, 1) + 64'd5, 32'hFFFF_FFFF, 16'h0);
    model.post(3, buffer_slot(3, 2), 32'd9228, 16'h0);
    model.post(3, buffer_slot(3, 3) + 64'd17, 32'd9227, 16'h0);
    model.post(3, buffer_slot(3, 4), 32'd13, 16'h0);
    model.post(3, buffer_slot(3, 5) + 64'd40, 32'd13, 16'h0);
    doorbell(3);
    wait_cycles(8);
    void'(send(3, 9216));
    void'(send(3, 9216));
    void'(send(3, 9216));
    void'(send(3, 9216));
    void'(send(3, 1));
    wait_packets_done();

    // A length beyond 16 bits in each of the four window slots, with low
    // bits that would not hold the packet
    wait_cycles(40);
    for (int i = 0; i < 4; i++)
      model.post(3, buffer_slot(3, (6 + i) % 8), 32'h0001_0100, 16'h0);
    doorbell(3);
    wait_cycles(8);
    repeat (4)
      void'(send(3, 9216));
    wait_packets_done();

    quiesce();
    wait_interrupts();
    settle();
    expect_no_downgrade("the basic run");
    check_counters();
    check_qstate(0);
    check_qstate(1);
    check_qstate(2);
  endtask

  // Ring sizes, empty rings, timeouts and recovery
  task automatic run_rings();
    max_cycles = 40000;
    dma_latency = 4;
    bench_start();
    setup_queue(0, 6, 64, 300, 1, 8, 400, 16'hFFFF, -1, 48);
    setup_queue(1, 1022, 16, 48, 1, 8, 400, 16'hFFFF, -1, 'h10_0000 - 16 * 499);
    setup_queue(2, 4, 256, 256, 0, 8, 400, 4);
    setup_queue(3, 16, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    setup_queue(4, 32, 128, 128, 0, 8, 400, 8, 6);
    setup_queue(5, 1, 256, 256, 0, 8, 400);
    wait_doorbells();

    // Ring of 4 and a packet of 5 buffers: dropped after the wait timeout,
    // the next packets use the same buffers again
    void'(send(2, 1200, K_TIMEOUT));
    void'(send(2, 100));
    wait_packets_done();
    send_covered(2, 1012);
    send_covered(2, 300);
    wait_packets_done();

    // Empty ring: no doorbell yet, then a doorbell with nothing posted
    repeat (3)
      void'(send(3, 64, K_DROP_EMPTY));
    wait_sent();
    wait_cycles(40);
    doorbell(3);
    wait_cycles(120);
    repeat (2)
      void'(send(3, 64, K_DROP_EMPTY));
    wait_sent();
    wait_cycles(40);
    post_target[3] = 8;
    wait_doorbells();
    for (int i = 0; i < 4; i++)
      send_covered(3, 64 + 100 * i);

    // Guest that stops posting, then resumes
    post_target[4] = 0;
    for (int i = 0; i < 12; i++)
      void'(send(4, 64));
    wait_sent();
    quiesce(300);
    post_target[4] = 32;
    wait_doorbells();
    for (int i = 0; i < 6; i++)
      send_covered(4, 64 * (i + 1));

    // Ring of 1
    for (int i = 0; i < 6; i++)
      send_covered(5, random.range(1, 240));

    // Ring of 6 across several wraps
    for (int i = 0; i < 30; i++)
      send_covered(0, random.range(1, 700));

    // Ring of 1022 across its end, and across a 1 MB address boundary at
    // position 499
    while (model.queues[1].claim_total < 1060)
      send_covered(1, random.range(200, 900));

    // Rings of 1 to 3 with a read held across a lap
    small_rings(20, 30);

    quiesce(300);
    wait_interrupts();
    settle();
    check_counters();
    for (int q = 0; q < 6; q++)
      check_qstate(q);
  endtask

  function automatic void release_held(int queue);
    foreach (reads[i])
      if (reads[i].queue == queue)
        reads[i].held = 0;
  endfunction

  function automatic void release_oldest(int queue);
    foreach (reads[i]) begin
      if (reads[i].queue == queue && reads[i].held) begin
        reads[i].held = 0;
        return;
      end
    end
  endfunction

  task automatic wait_error(int queue);
    logic [31:0] data = 0;
    longint start = cycle;
    while (!data[22]) begin
      csr_read(qreg(queue, QSTATE), data);
      if (cycle - start > 3000) begin
        fail($sformatf("queue %0d not in error", queue));
        return;
      end
    end
    model.queues[queue].error_state = 1;
  endtask

  // Queue reset and error clear, then a fresh ring. RESET alone also clears
  // the error, since the initial ring state has none. The reset waits for
  // BUSY, and for the read and waiting bits as well.
  task automatic recover_queue(int queue, int size, logic [31:0] command = 32'h3);
    logic [31:0] data = '1;
    longint start = cycle;
    set_enable(queue, 0);
    while (data[24] || data[19] || data[21]) begin
      csr_read(qreg(queue, QSTATE), data);
      if (cycle - start > 3000) begin
        fail($sformatf("queue %0d stays busy after disable", queue));
        return;
      end
    end
    csr_write(qreg(queue, QCMD), command);
    csr_expect(qreg(queue, QSTATE), 32'h0010_8000, 32'hFF7F_FFFF);
    setup_queue(queue, size, 512, 512, 0);
    wait_doorbells();
  endtask

  // Wait until a queue has no read out that the bench will return, and its
  // window has been written
  task automatic wait_reads_returned(int queue);
    bit busy = 1;
    while (busy) begin
      busy = seen_dmar_req_valid;
      if (cpl_busy)
        if (cpl_current.queue == queue)
          busy = 1;
      foreach (reads[i])
        if (reads[i].queue == queue && !reads[i].held)
          busy = 1;
      @(tick_done);
    end
    wait_cycles(40);
  endtask

  // Wait for a read of the queue taken after a cycle, with read number gen
  // modulo 4, or any read for a gen below 0
  task automatic wait_generation(int queue, int gen, longint since, int limit, output read_item found);
    longint start = cycle;
    found = null;
    while (cycle - start <= limit) begin
      read_item latest = latest_read[queue];
      if (latest != null)
        if (latest.taken > since && (gen < 0 || latest.tag % 4 == gen)) begin
          found = latest;
          return;
        end
      @(tick_done);
    end
  endtask

  // A packet whose read is held waits QWAIT units of 16 cycles for more
  // buffers. First the read returns at three quarters of the timeout, so
  // the packet is written. Then the read stays held, so the packet is
  // dropped and the rollback reads again under the next generation. That
  // read comes no earlier than the timeout after the packet's first beat,
  // and at most 96 cycles later, which covers the beats before the wait and
  // the way from the rollback to the read port (34 cycles on the RTL).
  task automatic wait_timeout_units(int queue, int units);
    tx_item item;
    read_item held;
    read_item again;
    longint measured;
    setup_queue(queue, 64, 256, 256, 0, 8, 400, units);
    wait_doorbells();
    wait_reads_returned(queue);

    hold_reads[queue] = 1;
    item = send(queue, 1500);
    wait_generation(queue, -1, cycle, 200, held);
    if (held == null || !held.held) begin
      fail($sformatf("bench: queue %0d sent no read to hold behind its packet", queue));
      return;
    end
    wait_cycles(units * 12 - int'(cycle - item.packet.ingress_cycle));
    if (latest_read[queue] != held)
      fail($sformatf("queue %0d: rollback read %0d cycles after the packet, before the wait timeout of %0d units",
                     queue, latest_read[queue].taken - item.packet.ingress_cycle, units));
    release_held(queue);
    wait_packets_done();
    wait_reads_returned(queue);

    hold_reads[queue] = 1;
    item = send(queue, 1500, K_TIMEOUT);
    wait_generation(queue, -1, cycle, 200, held);
    if (held == null || !held.held) begin
      fail($sformatf("bench: queue %0d sent no read to hold behind its packet", queue));
      return;
    end
    wait_generation(queue, (held.tag + 1) % 4, held.taken, 16 * units + 400, again);
    if (again == null) begin
      fail($sformatf("queue %0d: no read after the wait timeout of %0d units", queue, units));
      return;
    end
    measured = again.taken - item.packet.ingress_cycle;
    if (trace)
      $display("TRACE queue %0d: rollback read %0d cycles after the packet, timeout %0d units",
               queue, measured, units);
    if (measured < 16 * units || measured > 16 * units + 96)
      fail($sformatf("queue %0d: rollback read %0d cycles after the packet, expected %0d to %0d for %0d units",
                     queue, measured, 16 * units, 16 * units + 96, units));
    void'(send(queue, 64));
    wait_packets_done();
    release_held(queue);
    wait_reads_returned(queue);
  endtask

  // Four rollbacks, while the read held in the first round stays out, bring
  // the queue's generation back to that read's. Each rollback's read must go
  // out while the older reads are held, but the fourth one must wait until
  // the read with its tag has returned. Fourteen held reads of other queues
  // fill the lower entries of the read table, so the first read sits in
  // entry 14.
  task automatic generation_reuse(int queue, int units);
    read_item first;
    read_item held;
    read_item again;
    setup_queue(queue, 64, 256, 256, 0, 8, 400, units);
    for (int f = 20; f < 34; f++)
      setup_queue(f, 16, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    wait_doorbells();
    wait_reads_returned(queue);
    if (reads.size() != 0 || cpl_busy)
      fail($sformatf("bench: %0d reads out before the generation test", reads.size() + cpl_busy));

    for (int f = 20; f < 34; f++) begin
      hold_queue[f] = 1;
      post_buffer(f);
      csr_push_doorbell(f);
    end
    wait_doorbells();
    wait_cycles(40);
    if (reads.size() != 14)
      fail($sformatf("bench: %0d reads held before the generation test, expected 14", reads.size()));

    first = null;
    for (int round = 0; round < 4; round++) begin
      int gen;
      hold_reads[queue] = 1;
      void'(send(queue, 1500, K_TIMEOUT));
      wait_generation(queue, -1, cycle, 200, held);
      if (held == null || !held.held) begin
        fail($sformatf("bench: queue %0d sent no read to hold in round %0d", queue, round));
        return;
      end
      if (round == 0) begin
        first = held;
        for (int f = 20; f < 34; f++)
          hold_queue[f] = 0;
      end
      gen = (held.tag + 1) % 4;
      if (round < 3) begin
        wait_generation(queue, gen, held.taken, 16 * units + 400, again);
        if (again == null) begin
          fail($sformatf("queue %0d: no read of generation %0d after a rollback, with %0d older reads held",
                         queue, gen, round + 1));
          return;
        end
      end else begin
        // A read with the held read's tag fails the tag check at its request
        wait_cycles(16 * units + 400);
        first.held = 0;
        wait_generation(queue, gen, held.taken, 400, again);
        if (again == null) begin
          fail($sformatf("queue %0d: no read of generation %0d after the read with its tag returned",
                         queue, gen));
          return;
        end
      end
      wait_reads_returned(queue);
      void'(send(queue, 64));
      wait_packets_done();
      wait_reads_returned(queue);
    end
    release_held(queue);
    wait_reads_returned(queue);
  endtask

  // An older read finds a descriptor unavailable while a younger read of the
  // same queue is out. The ring starts two descriptors before a block end, so
  // the first four positions take two reads. The younger read comes back
  // first, or after the older one, and its descriptors must not join the
  // window in either case; the next doorbell reads again from the
  // unavailable descriptor.
  task automatic short_older_read(int queue, bit younger_late);
    setup_queue(queue, 64, 512, 512, 0, 8, 400, 16'hFFFF, 0, 32);
    read_order_queue[queue] = 1;
    wait_doorbells();
    hold_reads[queue] = younger_late ? 2 : 1;
    hide_next[queue] = 1;
    repeat (8)
      post_buffer(queue);
    doorbell(queue);
    wait_cycles(100);
    release_oldest(queue);
    wait_cycles(60);
    release_held(queue);
    hold_reads[queue] = 0;
    wait_cycles(60);
    doorbell(queue);
    wait_cycles(8);
    for (int i = 0; i < 6; i++)
      send_covered(queue, 64);
    wait_packets_done();
    wait_window(queue, 1000);
  endtask

  // Rollback while the queue's refills are out. The packet takes the whole
  // window and waits for reads that stay held until the first read after the
  // rollback has gone out; they then return ahead of it and must change
  // nothing, so the next packets use the ring from the dropped packet's
  // first buffer on.
  task automatic stale_after_rollback(int queue, int units);
    tx_item item;
    longint stop;
    longint start;
    int held;
    setup_queue(queue, 64, 256, 256, 0, 8, 400, units, 4, 48);
    wait_doorbells();
    wait_reads_returned(queue);
    repeat (8)
      post_buffer(queue);
    hold_reads[queue] = 8;
    doorbell(queue);
    wait_cycles(8);
    item = send(queue, 1500, K_TIMEOUT);
    wait_sent();
    stop = item.packet.ingress_cycle + 16 * units - 16;
    while (cycle < stop)
      @(tick_done);
    hold_reads[queue] = 0;
    held = 0;
    foreach (reads[i])
      if (reads[i].queue == queue && reads[i].held)
        held = held + 1;
    if (held == 0)
      fail($sformatf("bench: queue %0d sent no read to hold before its rollback", queue));
    start = cycle;
    while (latest_read[queue] == null || latest_read[queue].taken <= stop) begin
      @(tick_done);
      if (cycle - start > 400) begin
        fail($sformatf("queue %0d: no read after the rollback with %0d reads held", queue, held));
        return;
      end
    end
    release_held(queue);
    for (int i = 0; i < 6; i++)
      send_covered(queue, 64);
    wait_packets_done();
    wait_reads_returned(queue);
  endtask

  // A read comes back short while a younger read request of its queue waits
  // with dmar_req_ready held low (model findings M5 and M6). The window holds
  // positions 0 to 3 and the ring has 4 to 7 posted. A two-buffer packet
  // sends the read of 4 and 5, which is held and finds 5 not available. A
  // one-buffer packet then sends the read of 6, which waits behind the read
  // requests of the filler queues: in the port register with no filler, in
  // the skid register with one, in the request queue with two, and in the
  // refill queue with four. The read of 6 must never join the window. With
  // rollback set, a packet over the accepted prefix then waits for buffers
  // and is dropped on its wait timeout, so the generation is raised twice
  // while the read of 6 waits. Reads are checked for ring order, and the
  // packets that follow for the buffers that they use.
  task automatic short_with_waiting(int queue, int fillers[$], bit rollback, int units);
    read_item first;
    tx_item over;
    longint restart;
    int waiting;
    setup_queue(queue, 64, 512, 512, 0, 8, 400, units, 0, 0);
    read_order_queue[queue] = 1;
    wait_doorbells();
    repeat (4)
      post_buffer(queue);
    doorbell(queue);
    wait_reads_returned(queue);
    repeat (4)
      post_buffer(queue);
    doorbell(queue);
    wait_cycles(20);

    // Read of 4 and 5, held
    hide_next[queue] = 5;
    hold_reads[queue] = 1;
    void'(send(queue, 600));
    wait_generation(queue, -1, cycle, 200, first);
    if (first == null || !first.held || first.length != 32) begin
      fail($sformatf("bench: queue %0d sent no read of two descriptors to hold", queue));
      return;
    end
    wait_packets_done();

    // Read of 6, behind the fillers
    req_ready_hold_low = 1;
    foreach (fillers[i]) begin
      post_buffer(fillers[i]);
      csr_push_doorbell(fillers[i]);
    end
    wait_doorbells();
    wait_cycles(20);
    void'(send(queue, 64));
    wait_packets_done();
    wait_cycles(20);
    waiting = fillers.size() == 0 ? queue : fillers[0];
    if (!seen_dmar_req_valid || int'(seen_dmar_req_tag[9:2]) != waiting)
      fail($sformatf("bench: queue %0d expected a read request of queue %0d waiting at the port, found valid %0b tag %h",
                     queue, waiting, seen_dmar_req_valid, seen_dmar_req_tag));

    // Short result, then the packet over the prefix and its rollback
    first.held = 0;
    wait_cycles(60);
    if (rollback) begin
      restart = model.queues[queue].next_total;
      over = send(queue, 1500, K_TIMEOUT);
      wait_sent();
      while (cycle < over.packet.ingress_cycle + 16 * units + 150)
        @(tick_done);
      // The ring order check does not follow rollbacks, so the read from
      // the dropped packet's first buffer is named here
      read_restart[queue] = restart;
    end
    req_ready_hold_low = 0;
    wait_cycles(60);
    doorbell(queue);
    wait_cycles(8);
    repeat (5)
      send_covered(queue, 64);
    wait_packets_done();
    wait_window(queue, 1000);
    if (rollback && over.packet.outcome != O_DROP_TIMEOUT)
      fail($sformatf("bench: queue %0d packet over the prefix was not dropped on its wait timeout", queue));
  endtask

  // A failed completion right behind a good one whose result waits for an
  // older read of its queue. The failure puts only its own queue in error.
  // Queue a has two one-descriptor reads held. The younger one comes back,
  // the failed read of queue b follows in the next completion cycle, and
  // then the older read of queue a comes back. Both descriptors of queue a
  // must join its window. One held read of each filler queue takes the
  // lower entries of the read table, so the reads of queue a take the
  // entries right above them.
  task automatic error_behind_waiting(int queue_a, int queue_b, int fillers[$]);
    read_item older;
    read_item younger;
    read_item failed;
    int reorder = cpl_reorder_percent;
    setup_queue(queue_a, 64, 512, 512, 0, 8, 400, 16'hFFFF, 0, 0);
    setup_queue(queue_b, 32, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    wait_doorbells();
    repeat (4)
      post_buffer(queue_a);
    doorbell(queue_a);
    wait_reads_returned(queue_a);
    if (reads.size() != 0 || cpl_busy)
      fail($sformatf("bench: %0d reads out before the failed completion test", reads.size() + cpl_busy));
    foreach (fillers[i]) begin
      hold_queue[fillers[i]] = 1;
      post_buffer(fillers[i]);
      csr_push_doorbell(fillers[i]);
    end
    repeat (2)
      post_buffer(queue_a);
    doorbell(queue_a);
    wait_cycles(40);
    if (reads.size() != fillers.size())
      fail($sformatf("bench: %0d filler reads held, expected %0d", reads.size(), fillers.size()));

    hold_reads[queue_a] = 2;
    void'(send(queue_a, 64));
    void'(send(queue_a, 64));
    wait_packets_done();
    wait_cycles(40);
    older = null;
    younger = null;
    foreach (reads[i]) begin
      if (reads[i].queue == queue_a && reads[i].held) begin
        if (older == null)
          older = reads[i];
        else
          younger = reads[i];
      end
    end
    if (older == null || younger == null) begin
      fail($sformatf("bench: queue %0d sent fewer than two reads to hold", queue_a));
      return;
    end

    hold_reads[queue_b] = 1;
    error_next[queue_b] = 1;
    post_buffer(queue_b);
    doorbell(queue_b);
    wait_generation(queue_b, -1, younger.taken, 200, failed);
    if (failed == null || !failed.held || !failed.error) begin
      fail($sformatf("bench: queue %0d sent no failed read to hold", queue_b));
      return;
    end

    // Younger read, then the failed one in the next completion cycle, both
    // due by then
    while (cycle < failed.due)
      @(tick_done);
    if (trace)
      $display("TRACE queue %0d: reads %h and %h held, failed read %h of queue %0d",
               queue_a, older.tag, younger.tag, failed.tag, queue_b);
    cpl_reorder_percent = 0;
    younger.held = 0;
    failed.held  = 0;
    wait_cycles(40);
    cpl_reorder_percent = reorder;
    older.held = 0;
    wait_error(queue_b);
    model.expect_count[CNT_DESC_ERROR]++;
    csr_expect(qreg(queue_a, QSTATE), 32'h0004_0000, 32'h0047_0000);
    csr_sync();
    repeat (4)
      send_covered(queue_a, 64);
    wait_packets_done();
    foreach (fillers[i])
      hold_queue[fillers[i]] = 0;
    wait_reads_returned(queue_a);
  endtask

  // A completion repeated right behind its original has a tag that is no
  // longer outstanding, so it is dropped and counted as unexpected. A packet
  // of the queue waits for the read, so its window reads fall around the
  // original's check cycle and, at some offsets, delay its window write.
  // The original is the only read out, so it holds the first table entry,
  // and completions go back in the order that they fall due, so the copy
  // follows the original.
  task automatic repeated_completion(int queue);
    read_item original;
    read_item copy;
    int reorder = cpl_reorder_percent;
    setup_queue(queue, 64, 256, 256, 0, 8, 400, 16'hFFFF, 0);
    wait_doorbells();
    cpl_reorder_percent = 0;
    for (int delta = -6; delta <= 16; delta++) begin
      wait_reads_returned(queue);
      if (reads.size() != 0 || cpl_busy)
        fail($sformatf("bench: %0d reads out before a repeated completion", reads.size() + cpl_busy));
      hold_queue[queue] = 1;
      post_buffer(queue);
      doorbell(queue);
      wait_cycles(40);
      original = latest_read[queue];
      if (original == null || reads.size() != 1 || reads[0] != original) begin
        fail($sformatf("bench: queue %0d has no single read to repeat", queue));
        return;
      end
      copy = new();
      copy.unexpected = 1;
      copy.queue      = queue;
      copy.tag        = original.tag;
      copy.due        = cycle;
      reads.push_back(copy);
      model.expect_count[CNT_CPL_UNEXPECTED]++;
      if (trace)
        $display("TRACE queue %0d: completion %h repeated, packet at offset %0d", queue, original.tag, delta);
      if (delta < 0) begin
        void'(send(queue, 64));
        wait_cycles(-delta);
        hold_queue[queue] = 0;
      end else begin
        hold_queue[queue] = 0;
        wait_cycles(delta);
        void'(send(queue, 64));
      end
      wait_packets_done();
    end
    cpl_reorder_percent = reorder;
    wait_reads_returned(queue);
  endtask

  // Descriptor fetch: completion timing, doorbells during reads, rollback
  // with reads in flight, errors
  task automatic run_fetch();
    read_item stray;
    read_item rollback_read;
    longint rollback_from;
    max_cycles = 40000;
    dma_latency = 24;
    cpl_reorder_percent = 50;
    bench_start();
    setup_queue(0, 64, 256, 256, 0, 8, 400, 16'hFFFF, 0);
    setup_queue(1, 64, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    setup_queue(3, 64, 256, 256, 0, 8, 400, 16);
    for (int q = 8; q < 12; q++)
      setup_queue(q, 32, 100, 2000, 1);
    wait_doorbells();

    // A completion timed around a packet's speculative read. The completion
    // reaches the run tracker several cycles after it is taken, so the sweep
    // runs well past the release.
    for (int delta = -4; delta <= 16; delta++) begin
      hold_queue[0] = 1;
      post_buffer(0);
      doorbell(0);
      wait_cycles(40);
      if (delta < 0) begin
        void'(send(0, 64));
        wait_cycles(-delta);
        hold_queue[0] = 0;
      end else begin
        hold_queue[0] = 0;
        wait_cycles(delta);
        void'(send(0, 64));
      end
      wait_packets_done();
    end
    for (int delta = -2; delta <= 12; delta++) begin
      post_buffer(0);
      post_buffer(0);
      doorbell(0);
      wait_cycles(60);
      hold_queue[0] = 1;
      post_buffer(0);
      post_buffer(0);
      doorbell(0);
      wait_cycles(40);
      if (delta < 0) begin
        void'(send(0, 600));
        wait_cycles(-delta);
        hold_queue[0] = 0;
      end else begin
        hold_queue[0] = 0;
        wait_cycles(delta);
        void'(send(0, 600));
      end
      wait_packets_done();
      void'(send(0, 64));
      wait_packets_done();
    end

    // A doorbell while a read is in flight: the short read is followed by
    // another instead of marking the ring empty
    hold_queue[1] = 1;
    post_buffer(1);
    doorbell(1);
    wait_cycles(40);
    repeat (3)
      post_buffer(1);
    doorbell(1);
    hold_queue[1] = 0;
    wait_cycles(8);
    repeat (4)
      void'(send(1, 64));
    wait_packets_done();

    // A read whose second descriptor is not available yet, the later ones are
    hide_next[2] = 1;
    setup_queue(2, 64, 512, 512, 0, 8, 400, 16'hFFFF, 8, 0);
    wait_doorbells();
    wait_cycles(60);
    doorbell(2);
    wait_cycles(8);
    for (int i = 0; i < 6; i++)
      send_covered(2, 64);
    wait_packets_done();

    // Rollback with reads in flight, and packets behind the open one. The
    // read before the rollback returns while the one after it is still out,
    // so a completion of the old generation must not fill the window. The
    // held reads return soon after the rollback's read has gone out, since
    // the packet behind waits for them parked, and parked longer than the
    // wait timeout it would be dropped.
    wait_cycles(100);
    hold_reads[3] = 2;
    rollback_from = cycle;
    void'(send(3, 1500, K_TIMEOUT));
    void'(send(3, 64));
    void'(send(8, 64));
    wait_generation(3, -1, rollback_from + 16 * 16, 600, rollback_read);
    if (rollback_read == null || !rollback_read.held)
      fail("bench: queue 3 sent no read to hold after its rollback");
    wait_cycles(20);
    release_oldest(3);
    wait_cycles(60);
    release_held(3);
    wait_packets_done();
    hold_reads[3] = 1;
    void'(send(3, 1500, K_TIMEOUT));
    void'(send(3, 100));
    wait_packets_done();
    hold_reads[3] = 1;
    void'(send(3, 1500));
    void'(send(3, 64));
    void'(send(9, 64));
    wait_cycles(120);
    release_held(3);
    wait_packets_done();

    // Completion error
    setup_queue(4, 32, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    error_next[4] = 1;
    post_target[4] = 4;
    wait_error(4);
    model.expect_count[CNT_DESC_ERROR]++;
    void'(send(4, 64));
    void'(send(4, 64));
    wait_sent();
    recover_queue(4, 32);
    for (int i = 0; i < 3; i++)
      send_covered(4, 64);

    // Faulty descriptors: NEXT set, length 0, WRITE clear
    setup_queue(5, 32, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    post_buffer(5);
    post_buffer(5);
    model.post(5, buffer_slot(5, 2), 32'd512, avail_flags(1) | FLAG_NEXT);
    doorbell(5);
    wait_error(5);
    model.expect_count[CNT_DESC_ERROR]++;
    recover_queue(5, 32, 32'h1);
    send_covered(5, 64);
    setup_queue(6, 32, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    model.post(6, buffer_slot(6, 0), 32'd0, 16'h0);
    doorbell(6);
    wait_error(6);
    model.expect_count[CNT_DESC_ERROR]++;

    // QCMD with neither bit set leaves the error
    csr_write(qreg(6, QCMD), 32'h0);
    csr_expect(qreg(6, QSTATE), 32'h0040_0000, 32'h0040_0000);
    setup_queue(7, 32, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    post_buffer(7);
    model.post(7, buffer_slot(7, 1), 32'd512, FLAG_AVAIL);
    doorbell(7);
    wait_error(7);
    model.expect_count[CNT_DESC_ERROR]++;
    setup_queue(12, 32, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    model.post(12, buffer_slot(12, 0), 32'd512, avail_flags(1) | FLAG_INDIRECT);
    doorbell(12);
    wait_error(12);
    model.expect_count[CNT_DESC_ERROR]++;

    // A completion with a tag that is not outstanding
    stray = new();
    stray.unexpected = 1;
    stray.tag        = {8'd200, 2'd3};
    stray.queue      = 200;
    stray.due        = cycle;
    reads.push_back(stray);
    model.expect_count[CNT_CPL_UNEXPECTED]++;

    // Out-of-order completions on several queues
    dma_jitter = 40;
    for (int i = 0; i < 40; i++)
      void'(send(8 + random.range(0, 3), random.range(1, 1800)));
    wait_packets_done();
    dma_jitter = 0;

    release_held(3);
    quiesce();
    wait_interrupts();
    settle();

    wait_timeout_units(41, 24);
    generation_reuse(40, 24);

    // Several reads of one queue out
    short_older_read(50, 0);
    short_older_read(51, 1);
    stale_after_rollback(52, 16);

    // A short read with a younger request waiting, and a rollback on top
    for (int f = 80; f < 93; f++)
      setup_queue(f, 16, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    short_with_waiting(64, '{}, 0, 16);
    short_with_waiting(65, '{80}, 0, 16);
    short_with_waiting(66, '{81, 82}, 0, 16);
    short_with_waiting(67, '{83, 84, 85, 86}, 0, 16);
    short_with_waiting(68, '{}, 1, 16);
    short_with_waiting(69, '{87, 88}, 1, 16);
    short_with_waiting(70, '{89, 90, 91, 92}, 1, 16);

    // Completions right behind another, the failed one with its table
    // entry at the bottom and in the upper half
    for (int f = 93; f < 99; f++)
      setup_queue(f, 16, 512, 512, 0, 8, 400, 16'hFFFF, 0);
    error_behind_waiting(71, 72, '{});
    error_behind_waiting(74, 75, '{80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95, 96, 97, 98});
    repeated_completion(73);

    quiesce();
    wait_interrupts();
    settle();
    check_counters();
    for (int q = 0; q < 6; q++)
      check_qstate(q);
    check_qstate(6, 1);
    check_qstate(7, 1);
    check_qstate(12, 1);
    for (int q = 8; q < 12; q++)
      check_qstate(q);
    check_qstate(40);
    check_qstate(41);
    for (int q = 50; q < 53; q++)
      check_qstate(q);
    for (int q = 64; q < 72; q++)
      check_qstate(q);
    check_qstate(72, 1);
    check_qstate(73);
    check_qstate(74);
    check_qstate(75, 1);
    for (int q = 80; q < 99; q++)
      check_qstate(q);
  endtask

  // Context cache: one busy queue, more queues than entries, evictions
  task automatic run_cache();
    longint start;
    longint small_count;
    longint beats;
    int queues;
    int first_filler;
    int second_filler;
    int newcomer;
    int waiting;
    max_cycles = 40000;
    dma_latency = 48;
    bench_start();
    queues = cache_entries + 4;
    setup_queue(0, 256, 2048, 2048, 0, 8, 400);
    for (int q = 1; q < queues; q++)
      setup_queue(q, 64, 2048, 2048, 0, 8, 400);
    wait_doorbells();

    // One busy queue of small_count packets
    feed_queues = '{0};
    start_feed(64, 0);
    wait_cycles(600);
    start = cycle;
    small_count = model.used_small;
    wait_cycles(1000);
    print_figure("one_queue_small_packets_per_100_cycles",
                 100.0 * real'(model.used_small - small_count) / real'(cycle - start));
    stop_feed();
    wait_packets_done();

    // More active queues than cache entries
    feed_queues.delete();
    for (int q = 0; q < queues; q++)
      feed_queues.push_back(q);
    start_feed(64, 1);
    wait_cycles(600);
    start = cycle;
    small_count = model.used_small;
    beats = model.write_beats;
    wait_cycles(1000);
    print_figure("many_queues_small_packets_per_100_cycles",
                 100.0 * real'(model.used_small - small_count) / real'(cycle - start));
    print_figure("many_queues_write_beats_per_100_cycles",
                 100.0 * real'(model.write_beats - beats) / real'(cycle - start));
    stop_feed();
    wait_packets_done();

    // Evictions next to packets of the evicted queue
    for (int round = 0; round < 40; round++) begin
      int first = random.range(0, queues - 1);
      int second = random.range(0, queues - 1);
      send_when_covered(first, 64);
      send_when_covered(second, random.range(1, 200));
      send_when_covered(second, 64);
      send_when_covered(first, random.range(1, 300));
      send_when_covered(random.range(0, queues - 1), 64);
    end
    wait_packets_done();

    // Eviction in the cycle after a request for more buffers has advanced
    // the evicted entry. Before each try the cache is filled so that the
    // entry of the waiting queue is next in round robin, and the packet of
    // a new queue is sent at a different offset from the refill's release.
    first_filler = 1;
    second_filler = cache_entries + 1;
    newcomer = 2 * cache_entries;
    waiting = 2 * cache_entries + 1;
    for (int q = queues; q < waiting; q++)
      setup_queue(q, 64, 2048, 2048, 0, 8, 400);
    setup_queue(waiting, 64, 512, 512, 0, 8, 400, 16'hFFFF, -1, 0);
    wait_doorbells();
    for (int q = second_filler; q <= newcomer; q++)
      void'(send(q, 64));
    for (int offset = 0; offset < 32; offset++) begin
      for (int q = first_filler; q < first_filler + cache_entries; q++)
        void'(send(q, 64));
      void'(send(waiting, 64));
      for (int q = second_filler; q < second_filler + cache_entries - 1; q++)
        void'(send(q, 64));
      wait_packets_done();
      wait_cycles(160);

      // The packet needs five buffers and finds four, so its run waits for the held read
      hold_queue[waiting] = 1;
      void'(send(waiting, 2500));
      wait_cycles(150);
      hold_queue[waiting] = 0;
      wait_cycles(offset);
      void'(send(newcomer, 64));
      wait_packets_done();
    end

    feed_length = -2000;
    start_feed(-2000, 0);
    wait_cycles(800);
    stop_feed();

    quiesce();
    wait_interrupts();
    settle();
    expect_no_downgrade("the cache run");
    check_counters();
    for (int q = 0; q <= waiting; q++)
      check_qstate(q);
  endtask

  // The index-th packet of a queue whose payload was written
  function automatic vrx_packet done_packet(int queue, int index);
    int seen = 0;
    foreach (model.done_log[i]) begin
      if (model.done_log[i].queue == queue) begin
        if (seen == index)
          return model.done_log[i];
        seen = seen + 1;
      end
    end
    fail($sformatf("bench: queue %0d has no packet %0d written", queue, index));
    return null;
  endfunction

  function automatic longint done_at(int queue, int index);
    vrx_packet p = done_packet(queue, index);
    if (p == null)
      return 0;
    return p.complete_cycle;
  endfunction

  function automatic longint used_at(int queue, int index);
    vrx_packet p = done_packet(queue, index);
    if (p == null)
      return 0;
    if (p.used_cycle < 0)
      fail($sformatf("queue %0d: packet %0d has no used descriptor yet", queue, index));
    return p.used_cycle;
  endfunction

  // Each MSI-X request of the queue must come after low[k] and no later than
  // high[k], and there must be no other
  function automatic void expect_irqs(int queue, longint low[$], longint high[$]);
    longint irqs[$];
    foreach (model.irq_log_cycle[i])
      if (model.irq_log_queue[i] == queue)
        irqs.push_back(model.irq_log_cycle[i]);
    if (irqs.size() != low.size()) begin
      fail($sformatf("queue %0d: %0d MSI-X requests, expected %0d", queue, irqs.size(), low.size()));
      return;
    end
    foreach (low[k])
      if (irqs[k] <= low[k] || irqs[k] > high[k])
        fail($sformatf("queue %0d: MSI-X %0d at cycle %0d, expected after %0d and by %0d",
                       queue, k, irqs[k], low[k], high[k]));
  endfunction

  // Request due at the used descriptor beat of the index-th packet
  function automatic void due_at_used(int queue, int index, ref longint low[$], ref longint high[$]);
    low.push_back(used_at(queue, index));
    high.push_back(used_at(queue, index) + MSIX_SLACK);
  endfunction

  // Request raised by the timer. The timer starts no earlier than the
  // packet's payload and no later than its used descriptor beat.
  function automatic void due_by_timer(int queue, int index, int timeout, ref longint low[$], ref longint high[$]);
    low.push_back(done_at(queue, index) + timeout - MSIX_SLACK);
    high.push_back(used_at(queue, index) + timeout + MSIX_SLACK);
  endfunction

  task automatic spaced(int queue, int count, int gap);
    repeat (count) begin
      void'(send(queue, 64));
      wait_packets_done();
      wait_cycles(gap);
    end
  endtask

  function automatic int irq_total(int queue);
    int total = 0;
    foreach (model.irq_log_queue[i])
      if (model.irq_log_queue[i] == queue)
        total = total + 1;
    return total;
  endfunction

  // A held used descriptor must have been written by a given cycle
  task automatic expect_used_by(int queue, int index, longint limit, string cause);
    vrx_packet p = done_packet(queue, index);
    while (cycle <= limit && p != null && p.used_cycle < 0)
      @(tick_done);
    if (p != null && (p.used_cycle < 0 || p.used_cycle > limit))
      fail($sformatf("queue %0d: used descriptor of packet %0d not written by cycle %0d (%s)",
                     queue, index, limit, cause));
  endtask

  // Used descriptors held in the writeback leave when four ring-adjacent ones
  // fill their block, at the coalescing timeout, when the MSI-X request is
  // due, and when the queue loses its coalescing or context cache entry.
  // Each case bounds the beat from its cause; the model checks every used
  // descriptor against its payload and every MSI-X request against its
  // used descriptor.
  task automatic held_used();
    longint low[$];
    longint high[$];
    int evictor;

    // Four in one block of the used ring
    spaced(20, 4, 30);
    for (int i = 0; i < 4; i++)
      expect_used_by(20, i, done_at(20, 3) + 40, "its block filled");

    // Coalescing timeout
    spaced(21, 1, 0);
    expect_used_by(21, 0, done_at(21, 0) + 300 + 40, "timeout 300");

    // Request due by count
    spaced(22, 2, 0);
    expect_used_by(22, 0, done_at(22, 1) + 40, "MSI-X due after two");
    expect_used_by(22, 1, done_at(22, 1) + 40, "MSI-X due after two");
    wait_cycles(MSIX_SLACK + 4);
    due_at_used(22, 1, low, high);
    expect_irqs(22, low, high);

    // A ninth queue takes the oldest coalescing entry, with no other entry
    // in use
    wait_interrupts();
    for (int q = 23; q < 32; q++)
      spaced(q, 1, 20);
    expect_used_by(23, 0, done_at(31, 0) + 40, "coalescing entry taken");
    wait_cycles(MSIX_SLACK + 4);
    low.delete();
    high.delete();
    low.push_back(done_at(31, 0) - MSIX_SLACK);
    high.push_back((used_at(31, 0) > used_at(23, 0) ? used_at(31, 0) : used_at(23, 0)) + MSIX_SLACK);
    expect_irqs(23, low, high);

    // Context cache entry evicted by packets of other queues, which hold no
    // used descriptors
    wait_interrupts();
    spaced(32, 1, 0);
    for (int k = 0; k < cache_entries + 2; k++) begin
      evictor = 33 + k;
      spaced(evictor, 1, 0);
    end
    expect_used_by(32, 0, done_at(evictor, 0) + 40, "context cache entry evicted");
    wait_interrupts();
  endtask

  // The used descriptor of the index-th packet of a queue, written
  task automatic wait_used(int queue, int index, int limit);
    longint start = cycle;
    forever begin
      int seen = 0;
      foreach (model.done_log[i]) begin
        if (model.done_log[i].queue == queue) begin
          if (seen == index && model.done_log[i].used_cycle >= 0)
            return;
          seen = seen + 1;
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("queue %0d: used descriptor of packet %0d not written after %0d cycles",
                       queue, index, limit));
        return;
      end
      @(tick_done);
    end
  endtask

  // A request due by the coalescing timer, with a used descriptor held.
  // Queue 60 (count 8, timeout 400) has positions 0 to 3 written in one beat,
  // which starts its timer, and position 4 held while three other queues
  // keep staging busy. When the timer runs out, the held descriptor must be
  // written first and announced by the same request. The margin allows for
  // one 512-byte packet ahead of the beat and the way to the port.
  task automatic due_with_held();
    int queue = 60;
    int timeout = 400;
    int margin = 32;
    longint first_beat;
    longint requests[$];
    longint announced[$];

    setup_queue(queue, 64, 2048, 2048, 0, 8, timeout, 16'hFFFF, -1, 0);
    for (int q = 61; q < 64; q++)
      setup_queue(q, 256, 2048, 2048, 0, 8, timeout);
    wait_doorbells();
    wait_interrupts();

    // Staging kept busy
    feed_queues = '{61, 62, 63};
    start_feed(512, 1);
    wait_cycles(200);

    // Positions 0 to 3
    repeat (4)
      void'(send(queue, 64));
    wait_used(queue, 3, 2000);
    first_beat = used_at(queue, 0);
    for (int i = 1; i < 4; i++)
      if (used_at(queue, i) != first_beat)
        fail($sformatf("bench: queue %0d used descriptors 0 and %0d in beats at cycles %0d and %0d, not one beat, so staging did not stay busy",
                       queue, i, first_beat, used_at(queue, i)));

    // Position 4, held
    wait_cycles(40);
    void'(send(queue, 64));
    wait_used(queue, 4, 3 * timeout);
    while (cycle < first_beat + 2 * timeout)
      @(tick_done);
    stop_feed();
    wait_packets_done();
    wait_interrupts();

    // Without load the descriptors leave at once and the case tests nothing
    if (used_at(queue, 4) < first_beat + timeout - margin)
      fail($sformatf("bench: queue %0d used descriptor of position 4 written at cycle %0d, before the timer started at cycle %0d ran out, so it was not held",
                     queue, used_at(queue, 4), first_beat));

    foreach (model.irq_log_queue[i]) begin
      if (model.irq_log_queue[i] == queue) begin
        requests.push_back(model.irq_log_cycle[i]);
        announced.push_back(model.irq_log_used[i]);
      end
    end
    foreach (requests[k])
      $display("queue %0d: MSI-X at cycle %0d with %0d used descriptors taken (beats at %0d and %0d, position 4 finished at %0d)",
               queue, requests[k], announced[k], first_beat, used_at(queue, 4), done_at(queue, 4));
    if (requests.size() != 1)
      fail($sformatf("queue %0d: %0d MSI-X requests for positions 0 to 4, expected one", queue, requests.size()));
    if (requests.size() != 0) begin
      if (announced[0] != 5 || requests[0] <= used_at(queue, 4))
        fail($sformatf("queue %0d: MSI-X at cycle %0d with %0d used descriptors taken, expected all 5, after the held position 4 at cycle %0d",
                       queue, requests[0], announced[0], used_at(queue, 4)));
      if (requests[0] > first_beat + timeout + margin)
        fail($sformatf("queue %0d: MSI-X at cycle %0d, expected by %0d, one timeout after the beat of positions 0 to 3",
                       queue, requests[0], first_beat + timeout + margin));
    end
  endtask

  // The last packet before traffic stops leaves its used descriptor alone
  // in its 64-byte block (model finding M7): position 0 of a ring on a
  // 64-byte boundary, with two buffers posted. Its used descriptor must be
  // written within the queue's coalescing timeout, the driver must take the
  // buffer back, and the timer raises the MSI-X request. With load set,
  // packets of other queues keep staging busy until the packet is written
  // and stop right behind it.
  task automatic lone_used(int queue, int timeout, bit load);
    longint low[$];
    longint high[$];
    longint start;
    longint used;
    setup_queue(queue, 64, 2048, 2048, 0, 8, timeout, 16'hFFFF, 2, 0);
    wait_doorbells();
    settle();
    wait_interrupts();
    if (load) begin
      feed_queues = '{61, 62, 63};
      start_feed(512, 1);
      wait_cycles(200);
    end
    void'(send(queue, 64));
    start = cycle;
    while (model.queues[queue].next_total == 0) begin
      @(tick_done);
      if (cycle - start > 2000) begin
        fail($sformatf("queue %0d: its packet not written after 2000 cycles", queue));
        return;
      end
    end
    if (load)
      stop_feed();
    wait_packets_done();
    expect_used_by(queue, 0, done_at(queue, 0) + timeout + 40, "alone in its block, then no traffic");
    used = used_at(queue, 0);
    while (cycle <= used + visible_delay_max + 8 && model.queues[queue].reclaimed_total == 0)
      @(tick_done);
    if (model.queues[queue].reclaimed_total == 0)
      fail($sformatf("queue %0d: driver has not taken back its buffer %0d cycles after the used descriptor",
                     queue, cycle - used));
    wait_interrupts();
    due_by_timer(queue, 0, timeout, low, high);
    expect_irqs(queue, low, high);
  endtask

  // MSI-X coalescing by count, by timeout, with eight entries, and stalls
  task automatic run_msix();
    int irqs_before;
    longint released;
    longint low[$];
    longint high[$];
    max_cycles = 60000;
    dma_latency = 16;
    visible_delay_max = 30;
    bench_start();
    setup_queue(0, 64, 2048, 2048, 0, 3, 3000);
    setup_queue(1, 64, 2048, 2048, 0, 200, 150);
    setup_queue(2, 64, 2048, 2048, 0, 5, 0);
    setup_queue(3, 64, 2048, 2048, 0, 0, 5000);
    for (int q = 4; q < 13; q++)
      setup_queue(q, 16, 2048, 2048, 0, 50, 1200);
    setup_queue(13, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, -1, 0);
    wait_doorbells();

    // By count, then the timer for the rest
    spaced(0, 7, 40);
    wait_interrupts();
    due_at_used(0, 2, low, high);
    due_at_used(0, 5, low, high);
    due_by_timer(0, 6, 3000, low, high);
    expect_irqs(0, low, high);

    // By timeout
    spaced(1, 1, 400);
    spaced(1, 3, 30);
    wait_interrupts();
    low.delete();
    high.delete();
    due_by_timer(1, 0, 150, low, high);
    due_by_timer(1, 1, 150, low, high);
    expect_irqs(1, low, high);

    // Timeout 0: one request per used descriptor
    spaced(2, 4, 30);
    wait_interrupts();
    low.delete();
    high.delete();
    for (int i = 0; i < 4; i++)
      due_at_used(2, i, low, high);
    expect_irqs(2, low, high);

    // Count 0 acts as 1
    spaced(3, 3, 30);
    wait_interrupts();
    low.delete();
    high.delete();
    for (int i = 0; i < 3; i++)
      due_at_used(3, i, low, high);
    expect_irqs(3, low, high);

    // A ninth queue takes the oldest entry, which raises its request early
    for (int q = 4; q < 12; q++)
      spaced(q, 1, 20);
    spaced(12, 1, 30);
    wait_cycles(40);
    low.delete();
    high.delete();
    low.push_back(done_at(12, 0) - MSIX_SLACK);
    high.push_back((used_at(12, 0) > used_at(4, 0) ? used_at(12, 0) : used_at(4, 0)) + MSIX_SLACK);
    expect_irqs(4, low, high);
    wait_interrupts();
    for (int q = 5; q < 13; q++) begin
      low.delete();
      high.delete();
      due_by_timer(q, 0, 1200, low, high);
      expect_irqs(q, low, high);
    end

    // A request held by msix_ready low
    msix_ready_hold_low = 1;
    spaced(2, 1, 100);
    msix_ready_hold_low = 0;
    released = cycle;
    wait_interrupts();
    low.delete();
    high.delete();
    for (int i = 0; i < 4; i++)
      due_at_used(2, i, low, high);
    low.push_back(released - 2);
    high.push_back(released + MSIX_SLACK);
    expect_irqs(2, low, high);

    // MSI-X held back until it stalls the write channel. Six requests of
    // queue 2 fill the way to the port, eight queues then hold every
    // coalescing entry, and four used descriptor beats of other queues wait
    // to be counted. The used descriptors of queue 13 queue up behind them,
    // four of them in one block.
    wait_interrupts();
    irqs_before = irq_total(2);
    msix_ready_hold_low = 1;
    spaced(2, 6, 30);
    for (int q = 4; q < 12; q++)
      spaced(q, 1, 20);
    spaced(0, 1, 20);
    spaced(1, 1, 20);
    spaced(3, 1, 20);
    spaced(12, 1, 20);
    repeat (5)
      void'(send(13, 64));
    wait_sent();
    wait_cycles(200);
    msix_ready_hold_low = 0;
    wait_packets_done();
    wait_interrupts();
    if (irq_total(2) - irqs_before != 6)
      fail($sformatf("queue 2 with timeout 0: %0d MSI-X requests for 6 used descriptor beats under a stall",
                     irq_total(2) - irqs_before));

    // A used descriptor of a queue whose request waits for the port, which
    // six requests of queue 2 have filled, joins that request
    msix_ready_hold_low = 1;
    spaced(2, 6, 30);
    spaced(3, 2, 30);
    msix_ready_hold_low = 0;
    wait_interrupts();

    // Bursts with a slow write channel and random MSI-X ready
    dmaw_ready_percent = 50;
    msix_ready_percent = 40;
    for (int i = 0; i < 30; i++)
      void'(send(random.range(0, 3), random.range(1, 400)));
    wait_packets_done();
    dmaw_ready_percent = 100;
    msix_ready_percent = 100;
    wait_interrupts();

    // Held used descriptors and the causes that release them
    setup_queue(20, 64, 2048, 2048, 0, 50, 3000, 16'hFFFF, -1, 0);
    setup_queue(21, 64, 2048, 2048, 0, 50, 300, 16'hFFFF, -1, 0);
    setup_queue(22, 64, 2048, 2048, 0, 2, 3000, 16'hFFFF, -1, 0);
    for (int q = 23; q < 33; q++)
      setup_queue(q, 16, 2048, 2048, 0, 50, 3000, 16'hFFFF, -1, 0);
    for (int q = 33; q < 35 + cache_entries; q++)
      setup_queue(q, 16, 2048, 2048, 0, 1, 0, 16'hFFFF, -1, 0);
    wait_doorbells();
    held_used();
    due_with_held();

    // A used descriptor alone in its block when traffic stops
    lone_used(64, 300, 0);
    lone_used(65, 300, 1);

    quiesce();
    wait_interrupts();
    settle();
    check_counters();
    for (int q = 0; q < 14; q++)
      check_qstate(q);
    for (int q = 20; q < 35 + cache_entries; q++)
      check_qstate(q);
    for (int q = 60; q < 66; q++)
      check_qstate(q);
  endtask

  // Register traffic against live queues. Configuration writes repeat the
  // values in force, so the traffic must come through unchanged.
  bit csr_traffic_on;
  longint counter_seen[COUNTERS];

  task automatic csr_traffic(int queues);
    logic [31:0] data;
    foreach (counter_seen[i])
      counter_seen[i] = 0;
    while (csr_traffic_on) begin
      int q = random.range(0, queues - 1);
      vrx_queue_model queue_model = model.queues[q];
      logic [31:0] coal = {16'(queue_model.coal_timeout), 8'd0, 8'(queue_model.coal_count)};
      logic [31:0] control = {5'd0, 11'(queue_model.vector), 15'd0, queue_model.enable};
      csr_sync();
      case (random.range(0, 6))
        0: begin
          csr_read(qreg(q, QSTATE), data);
          if (data[31:28] != 0 || data[18:16] > 4 || int'(data[14:0]) >= queue_model.size)
            fail($sformatf("QSTATE of queue %0d reads %h", q, data));
        end
        1: begin
          int index = random.range(0, COUNTERS - 1);
          csr_read(REG_COUNTER + 16'(4 * index), data);
          if (longint'(data) < counter_seen[index] || longint'(data) > model.counter_max(index) + 64)
            fail($sformatf("counter %0d reads %0d, before %0d, model at most %0d", index, data,
                           counter_seen[index], model.counter_max(index)));
          counter_seen[index] = longint'(data);
        end
        2: begin
          csr_write(qreg(q, QCOAL), coal);
          csr_write(qreg(q, QWAIT), 32'(queue_model.wait_units));
          csr_write(qreg(q, QCTRL), control);
        end
        3: begin
          csr_write(qreg(q, QBASE_LO), queue_model.ring_base[31:0]);
          csr_write(qreg(q, QBASE_HI), queue_model.ring_base[63:32]);
          csr_write(qreg(q, QSIZE), 32'(queue_model.size));
        end
        4: begin
          logic [31:0] value = random.next();
          csr_write(REG_SCRATCH, value);
          csr_expect(REG_SCRATCH, value);
        end
        5: begin
          csr_expect(qreg(q, QBASE_LO), {queue_model.ring_base[31:4], 4'd0});
          csr_expect(qreg(q, QSIZE), 32'(queue_model.size));
          csr_expect(qreg(q, QCOAL), coal);
          csr_expect(qreg(q, QCTRL), control);
        end
        default: begin
          csr_write(qreg(q, QCOAL), coal, OKAY, 4'b0000);
          csr_write(qreg(q, QCMD), 32'h2);
        end
      endcase
      wait_cycles(random.range(0, 30));
    end
  endtask

  task automatic start_csr_traffic(int queues);
    csr_traffic_on = 1;
    fork
      csr_traffic(queues);
    join_none
  endtask

  task automatic stop_csr_traffic();
    csr_traffic_on = 0;
    wait_cycles(40);
    while (csr_busy || csr_port::queue.size() != 0)
      @(tick_done);
  endtask

  function automatic int random_length();
    int pick = random.range(0, 99);
    if (pick < 55)
      return random.range(1, 128);
    if (pick < 85)
      return random.range(129, 1600);
    if (pick < 97)
      return random.range(1601, MAX_LENGTH);
    if (pick < 98)
      return 0;
    return random.range(MAX_LENGTH + 1, 12000);
  endfunction

  // Random valid and ready on every channel
  task automatic run_random();
    longint stop;
    max_cycles = 40000;
    rx_gap_percent     = 30;
    rx_random_sideband = 1;
    dmaw_ready_percent = 60;
    msix_ready_percent = 50;
    req_ready_percent  = 60;
    cpl_gap_percent    = 30;
    csr_delay_percent  = 30;
    dma_latency        = random.range(8, 64);
    dma_jitter         = 30;
    cpl_reorder_percent = 50;
    visible_delay_max  = 40;
    void'($value$plusargs("latency=%d", dma_latency));
    void'($value$plusargs("jitter=%d", dma_jitter));
    void'($value$plusargs("dmaw_ready=%d", dmaw_ready_percent));
    void'($value$plusargs("rx_gap=%d", rx_gap_percent));
    bench_start();
    setup_queue(0, 6, 64, 600, 1);
    setup_queue(1, 16, 16, 200, 1);
    setup_queue(2, 64, 1536, 1536, 0);
    setup_queue(3, 256, 200, 2100, 1, 4, 100);
    setup_queue(4, 32, 100, 400, 1, 4, 100, 8, 8);
    setup_queue(5, 64, 4096, 9300, 1, 2, 60);
    model.queues[4].strict_wanted = 0;
    model.queues[4].strict        = 0;
    wait_doorbells();
    start_csr_traffic(6);

    stop = cycle + 5000;
    while (cycle < stop) begin
      if (tx_queue.size() < 3) begin
        int queue = random.range(0, 5);
        int length = random_length();
        int beats = -1;
        if (random.chance(3))
          beats = (length + 63) / 64 + (random.chance(50) ? 1 : -1);
        if (length == 0 || length > MAX_LENGTH || queue == 4
            || (!queue_in_flight(queue) && covered(queue, length)))
          void'(send(queue, length, -1, beats));
      end
      if (cycle % 700 == 0)
        post_target[4] = post_target[4] == 0 ? 32 : 0;
      @(tick_done);
    end
    wait_sent();
    stop_csr_traffic();
    post_target[4] = 32;
    quiesce(600);
    wait_interrupts();
    settle();
    expect_no_downgrade("the random run");
    check_counters();
    for (int q = 0; q < 6; q++)
      if (q != 4)
        check_qstate(q);
  endtask

  // After rst_n the sweep leaves every queue disabled with zero
  // configuration and the initial ring state
  function automatic void expect_swept(int queue);
    csr_expect(qreg(queue, QBASE_LO), 32'h0);
    csr_expect(qreg(queue, QBASE_HI), 32'h0);
    csr_expect(qreg(queue, QSIZE), 32'h0);
    csr_expect(qreg(queue, QCTRL), 32'h0);
    csr_expect(qreg(queue, QCOAL), 32'h0);
    csr_expect(qreg(queue, QWAIT), 32'h0);
    csr_expect(qreg(queue, QSTATE), 32'h0010_8000, 32'hFF7F_FFFF);
  endfunction

  // Resets: port registers that hold valid, each reset alone in traffic,
  // both together, in each cycle of a transfer between the clocks
  task automatic run_resets();
    logic [31:0] data;
    read_item kept;
    csr_request status_request;
    csr_request size_request;
    max_cycles = 40000;
    dma_latency = 48;
    bench_start();

    // Valid held by ready low on dmaw, msix and dmar_req, and a completion
    // kept across rst_n
    setup_queue(0, 64, 2048, 2048, 0, 1, 0);
    setup_queue(1, 64, 2048, 2048, 0, 8, 400, 16'hFFFF, 0);
    setup_queue(2, 64, 2048, 2048, 0, 8, 400, 16'hFFFF, 0);
    wait_doorbells();
    msix_ready_hold_low = 1;
    void'(send(0, 64));
    wait_used_done();
    wait_cycles(20);
    if (!seen_msix_valid)
      fail("no MSI-X request waiting on msix_ready");
    dmaw_ready_hold_low = 1;
    void'(send(0, 300));
    wait_cycles(40);
    if (!seen_dmaw_valid)
      fail("no DMA write waiting on dmaw_ready");
    hold_queue[2] = 1;
    post_buffer(2);
    doorbell(2);
    wait_cycles(60);
    req_ready_hold_low = 1;
    post_buffer(1);
    doorbell(1);
    wait_cycles(20);
    if (!seen_dmar_req_valid)
      fail("no DMA read request waiting on dmar_req_ready");
    kept = null;
    foreach (reads[i])
      if (reads[i].queue == 2)
        kept = reads[i];
    if (kept == null)
      fail("no read of queue 2 to keep");

    rst_n      = 0;
    core_fall  = cycle;
    core_epoch = core_epoch + 1;
    csr_port::epoch = core_epoch;
    core_bench_clear(0);
    wait_cycles(5);
    cpl_current    = kept;
    cpl_busy       = 1;
    dmar_cpl_valid = 1;
    dmar_cpl_tag   = 10'(kept.tag);
    dmar_cpl_error = 0;
    dmar_cpl_data  = {16{random.next()}};
    wait_cycles(3);
    rst_n     = 1;
    core_rise = cycle;
    model.reset_all();
    model.expect_count[CNT_CPL_UNEXPECTED] = 1;
    dmaw_ready_hold_low = 0;
    msix_ready_hold_low = 0;
    req_ready_hold_low  = 0;

    // First cycle after rst_n: STATUS answers at once, a queue register
    // waits for the sweep
    status_request = new();
    status_request.read = 1;
    status_request.read_address = REG_STATUS;
    status_request.epoch = core_epoch;
    size_request = new();
    size_request.write = 1;
    size_request.write_address = qreg(9, QSIZE);
    size_request.write_data = 32'd5;
    size_request.epoch = core_epoch;
    csr_port::queue.push_back(status_request);
    csr_port::queue.push_back(size_request);
    while (!size_request.done)
      @(tick_done);
    if (status_request.read_data[0] || status_request.end_cycle - core_rise > 60)
      fail($sformatf("STATUS during the sweep read %h after %0d cycles", status_request.read_data,
                     status_request.end_cycle - core_rise));
    if (size_request.write_resp != OKAY || size_request.end_cycle - core_rise < 256)
      fail($sformatf("QSIZE write during the sweep answered %0d after %0d cycles",
                     size_request.write_resp, size_request.end_cycle - core_rise));
    wait_ready();
    csr_expect(qreg(9, QSIZE), 32'd5);
    if (cpl_busy)
      fail("the completion kept across rst_n was never taken");
    check_counters();

    // Control reset alone in traffic, with csr_bvalid waiting on bready
    csr_sync();
    for (int q = 0; q < 4; q++)
      setup_queue(q, 64, 256, 2048, 1, 8, 300);
    wait_doorbells();
    feed_queues = '{0, 1, 2, 3};
    start_feed(-1600, 0);
    wait_cycles(300);
    bready_hold_low = 1;
    begin
      csr_request pending_write = new();
      pending_write.write = 1;
      pending_write.write_address = REG_SCRATCH;
      pending_write.write_data = 32'h5555_AAAA;
      csr_port::queue.push_back(pending_write);
      while (!seen_bvalid && cycle < core_rise + 20000)
        @(tick_done);
    end
    wait_cycles(6);
    ctl_reset(8);
    bready_hold_low = 0;
    csr_write(REG_SCRATCH, 32'h1234_5678);
    csr_expect(REG_SCRATCH, 32'h1234_5678);
    wait_cycles(300);
    stop_feed();
    quiesce();
    wait_interrupts();
    settle();
    check_counters();
    for (int q = 0; q < 4; q++)
      check_qstate(q);

    // Control reset in each cycle of a queue register write
    csr_sync();
    for (int k = 0; k < 12; k++) begin
      csr_request request = new();
      vrx_queue_model queue_model = model.queues[1];
      logic [31:0] old_value = {16'(queue_model.coal_timeout), 8'd0, 8'(queue_model.coal_count)};
      logic [31:0] new_value = {16'(300 + k), 8'd0, 8'(k + 2)};
      request.write = 1;
      request.write_address = qreg(1, QCOAL);
      request.write_data = new_value;
      csr_port::queue.push_back(request);
      wait_ctl_phase();
      repeat (k)
        wait_ctl_phase();
      ctl_reset(8);
      csr_read(qreg(1, QCOAL), data);
      if (data != old_value && data != new_value)
        fail($sformatf("QCOAL after a control reset in cycle %0d of its write reads %h, expected %h or %h",
                       k, data, old_value, new_value));
      csr_write(qreg(1, QCOAL), new_value);
      csr_expect(qreg(1, QCOAL), new_value);
      csr_sync();
      queue_model.coal_timeout = 300 + k;
      queue_model.coal_count   = k + 2;
    end

    // Core reset in each cycle of a queue register write: it completes
    // after the sweep
    for (int k = 0; k < 16; k++) begin
      csr_request request = new();
      request.write = 1;
      request.write_address = qreg(2, QWAIT);
      request.write_data = 32'(100 + k);
      csr_port::queue.push_back(request);
      wait_cycles(1 + k);
      core_reset(8, 0);
      while (!request.done)
        @(tick_done);
      if (request.aborted || request.write_resp != OKAY)
        fail($sformatf("QWAIT write across rst_n in cycle %0d answered %0d", k, request.write_resp));
      wait_ready();
      csr_read(qreg(2, QWAIT), data);
      if (data != 0 && data != 32'(100 + k))
        fail($sformatf("QWAIT after rst_n in cycle %0d of its write reads %h", k, data));
    end

    // Core reset alone in traffic, then traffic again
    csr_sync();
    for (int q = 0; q < 4; q++)
      setup_queue(q, 64, 256, 2048, 1, 8, 300);
    wait_doorbells();
    start_feed(-3000, 0);
    wait_cycles(400 + random.range(0, 50));
    feed_on = 0;
    core_reset(8, 0);
    wait_ready();
    check_counters();
    for (int q = 0; q < 4; q++)
      expect_swept(q);
    for (int q = 0; q < 4; q++)
      setup_queue(q, 64, 256, 2048, 1, 8, 300);
    wait_doorbells();
    start_feed(-2000, 0);
    wait_cycles(400);
    stop_feed();
    quiesce();
    wait_interrupts();
    settle();
    check_counters();

    // Both resets together at their minimum length, in traffic
    csr_sync();
    start_feed(-3000, 0);
    wait_cycles(300 + random.range(0, 50));
    feed_on = 0;
    both_reset(8);
    wait_ready();
    csr_expect(REG_SCRATCH, 32'h0);
    check_counters();
    for (int q = 0; q < 4; q++)
      expect_swept(q);
    for (int q = 0; q < 4; q++)
      setup_queue(q, 64, 256, 2048, 1, 8, 300);
    wait_doorbells();
    start_feed(-2000, 0);
    wait_cycles(400);
    stop_feed();
    quiesce();
    wait_interrupts();
    settle();
    check_counters();
    for (int q = 0; q < 4; q++)
      check_qstate(q);

    // The register map, after both resets
    both_reset(8);
    wait_ready();
    register_map();
  endtask

  // QSTATE.BUSY against what the bench knows of the queue. A disabled queue
  // only goes quiet, so BUSY must read 1 when the queue is still busy at the
  // answer, and 0 when it was idle before the request.
  task automatic read_busy(int queue, output bit busy);
    csr_request request;
    bit idle_before = queue_idle(queue);
    longint issued = cycle;
    request = csr_port::read(qreg(queue, QSTATE), '0, '0, OKAY);
    while (!request.done)
      @(tick_done);
    busy = request.read_data[24];
    if (!busy)
      model.drop_parked(queue, issued);
    if (!busy && !queue_idle(queue))
      fail_late($sformatf("queue %0d: QSTATE.BUSY reads 0 while its packet or read is in the block (QSTATE %h)",
                          queue, request.read_data));
    if (busy && idle_before)
      fail_late($sformatf("queue %0d: QSTATE.BUSY reads 1 with nothing of the queue in the block (QSTATE %h)",
                          queue, request.read_data));
  endtask

  // The driver takes the queue's buffers and ring back: the model holds
  // none for it, so any later write there fails. Its MSI-X bookkeeping
  // stays, since a coalesced request may still come.
  function automatic void take_back(int queue);
    vrx_queue_model queue_model = model.queues[queue];
    if (queue_model.used_wait.size() != 0 || queue_model.pending.size() != 0 || queue_model.active) begin
      fail_late($sformatf("queue %0d reset with %0d packets of it in the block", queue,
                          queue_model.used_wait.size() + queue_model.pending.size() + queue_model.active));
      model.unresolved   = model.unresolved - queue_model.pending.size() - queue_model.active;
      model.used_waiting = model.used_waiting - queue_model.used_wait.size();
      if (model.active_queue == queue)
        model.active_queue = -1;
      queue_model.pending.delete();
      queue_model.used_wait.delete();
      queue_model.active  = 0;
      queue_model.writing = null;
    end
    driver_on[queue] = 0;
    foreach (queue_model.post_total[p])
      queue_model.post_total[p] = -1;
  endfunction

  // Queue reset as the interface specifies it: clear QCTRL.ENABLE, wait
  // until BUSY reads 0, write QCMD.RESET. Returns the BUSY reads of 1.
  task automatic reset_by_procedure(int queue, output int busy_reads);
    bit busy = 1;
    longint start;
    busy_reads = 0;
    set_enable(queue, 0);
    start = cycle;
    while (busy) begin
      read_busy(queue, busy);
      if (busy)
        busy_reads = busy_reads + 1;
      if (cycle - start > 4000) begin
        fail($sformatf("queue %0d: QSTATE.BUSY still 1 after 4000 cycles", queue));
        return;
      end
    end
    csr_write(qreg(queue, QCMD), 32'h1);
    csr_sync();
    take_back(queue);
  endtask

  // The ring works again from its start after the reset
  task automatic restart_queue(int queue, int size);
    setup_queue(queue, size, 512, 512, 0, 8, 100, 16'hFFFF, -1, 0);
    wait_doorbells();
    for (int i = 0; i < 6; i++)
      send_covered(queue, random.range(1, 700));
    wait_used_done();
  endtask

  // Queue reset while a packet of the queue is in the block. After the
  // reset nothing may be written to the queue's buffers or ring, which the
  // driver has taken back. The parked packet cases follow.
  task automatic run_queue_reset();
    bit busy;
    int busy_reads;
    max_cycles = 30000;
    dma_latency = 48;
    bench_start();
    setup_queue(1, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, -1, 0);
    setup_queue(2, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, -1, 0);
    setup_queue(3, 16, 256, 256, 0, 8, 400, 16'hFFFF, 4, 0);
    setup_queue(4, 16, 2048, 2048, 0, 50, 600, 16'hFFFF, -1, 0);
    settle();

    // A packet waiting in the scatter on dmaw_ready, with traffic of another
    // queue behind it
    dmaw_ready_hold_low = 1;
    void'(send(1, 300));
    void'(send(2, 64));
    wait_sent();
    while (!seen_dmaw_valid)
      @(tick_done);
    read_busy(1, busy);
    fork
      begin
        wait_cycles(200);
        dmaw_ready_hold_low = 0;
      end
    join_none
    reset_by_procedure(1, busy_reads);
    if (busy_reads == 0)
      fail_late("queue 1: QSTATE.BUSY never read 1 while its packet waited on dmaw_ready");
    wait_cycles(400);
    report_late();
    wait_interrupts();
    restart_queue(1, 16);

    // A packet waiting for buffers, whose read is held
    hold_queue[3] = 1;
    void'(send(3, 1500));
    repeat (4)
      post_buffer(3);
    csr_push_doorbell(3);
    wait_sent();
    while (!model.queues[3].active)
      @(tick_done);
    wait_cycles(100);
    read_busy(3, busy);
    fork
      begin
        wait_cycles(300);
        hold_queue[3] = 0;
      end
    join_none
    reset_by_procedure(3, busy_reads);
    if (busy_reads < 2)
      fail_late($sformatf("queue 3: QSTATE.BUSY read 1 %0d times while its packet waited for a held read", busy_reads));
    wait_cycles(400);
    report_late();
    wait_interrupts();
    restart_queue(3, 16);

    // A used descriptor held in the writeback
    void'(send(4, 64));
    wait_packets_done();
    read_busy(4, busy);
    reset_by_procedure(4, busy_reads);
    wait_cycles(400);
    report_late();
    wait_interrupts();
    restart_queue(4, 16);

    // A packet waiting before the loop
    busy_cases(10, 11, 12);

    quiesce();
    wait_interrupts();
    settle();
    check_counters();
    for (int q = 1; q < 5; q++)
      check_qstate(q);

    max_cycles = 200000;
  endtask

  // Register map, strobes, errors, order of a write and a read, from a
  // fresh reset
  task automatic register_map();
    logic [31:0] data;
    csr_request both;
    logic [15:0] unmapped[$] = '{16'h0014, 16'h0018, 16'h001C, 16'h0040, 16'h00FC, 16'h0100,
                                 16'h0FFC, 16'h3000, 16'h8000, 16'hFFFC};
    int queues[$] = '{0, 77, 255};
    csr_delay_percent = 30;
    csr_expect(REG_STATUS, 32'h1);
    csr_expect(REG_SCRATCH, 32'h0);

    // SCRATCH, strobes, ignored address bits
    csr_write(REG_SCRATCH, 32'hFFFF_FFFF);
    csr_expect(REG_SCRATCH, 32'hFFFF_FFFF);
    csr_write(REG_SCRATCH, 32'h1122_3344, OKAY, 4'b0101);
    csr_expect(REG_SCRATCH, 32'hFF22_FF44);
    csr_write(REG_SCRATCH, 32'h0, OKAY, 4'b0000);
    csr_expect(REG_SCRATCH, 32'hFF22_FF44);
    csr_write(16'h000E, 32'hCAFE_F00D);
    csr_expect(16'h000F, 32'hCAFE_F00D);

    // Outside the map
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      csr_expect(unmapped[i], 32'h0, '1, SLVERR);
    end
    csr_expect(REG_SCRATCH, 32'hCAFE_F00D);

    // Read-only registers ignore writes; write-only ones read 0
    csr_write(REG_ID, 32'h0);
    csr_expect(REG_ID, ID_VALUE);
    csr_write(REG_STATUS, 32'h0);
    csr_expect(REG_STATUS, 32'h1);
    csr_write(REG_CONFIG, 32'h0);
    csr_expect(REG_CONFIG, 32'(cache_entries));
    for (int i = 0; i < COUNTERS; i++) begin
      csr_write(REG_COUNTER + 16'(4 * i), 32'hFFFF_FFFF);
      csr_expect(REG_COUNTER + 16'(4 * i), 32'h0);
    end
    csr_expect(REG_DOORBELL, 32'h0);
    csr_write(qreg(3, QSTATE), 32'hFFFF_FFFF);
    csr_expect(qreg(3, QSTATE), 32'h0010_8000, 32'hFF7F_FFFF);
    csr_expect(qreg(3, QCMD), 32'h0);

    // Per-queue fields
    foreach (queues[i]) begin
      int q = queues[i];
      csr_write(qreg(q, QBASE_LO), 32'hFFFF_FFFF);
      csr_write(qreg(q, QBASE_HI), 32'hFFFF_FFFF);
      csr_write(qreg(q, QSIZE), 32'hFFFF_FFFF);
      csr_write(qreg(q, QCOAL), 32'hFFFF_FFFF);
      csr_write(qreg(q, QWAIT), 32'hFFFF_FFFF);
      csr_write(qreg(q, QCTRL), 32'hFFFF_FFFE);
      csr_expect(qreg(q, QBASE_LO), 32'hFFFF_FFF0);
      csr_expect(qreg(q, QBASE_HI), 32'hFFFF_FFFF);
      csr_expect(qreg(q, QSIZE), 32'h0000_FFFF);
      csr_expect(qreg(q, QCOAL), 32'hFFFF_00FF);
      csr_expect(qreg(q, QWAIT), 32'h0000_FFFF);
      csr_expect(qreg(q, QCTRL), 32'h07FF_0000);
      csr_write(qreg(q, QCTRL), 32'h0000_0001);
      csr_expect(qreg(q, QCTRL), 32'h0000_0001);
      csr_write(qreg(q, QCOAL), 32'h1234_5678, OKAY, 4'b1000);
      csr_expect(qreg(q, QCOAL), 32'h12FF_00FF);
      csr_write(qreg(q, QCOAL), 32'h1234_5678, OKAY, 4'b0001);
      csr_expect(qreg(q, QCOAL), 32'h12FF_0078);
      csr_write(qreg(q, QBASE_LO), 32'h0);
      csr_write(qreg(q, QBASE_HI), 32'h0);
      csr_write(qreg(q, QSIZE), 32'h0);
      csr_write(qreg(q, QCOAL), 32'h0);
      csr_write(qreg(q, QWAIT), 32'h0);
      csr_write(qreg(q, QCTRL), 32'h0);
      csr_expect(qreg(q, QBASE_LO), 32'h0);
      csr_expect(qreg(q, QCTRL), 32'h0);
      csr_expect(qreg(q, QSTATE), 32'h0010_8000, 32'hFF7F_FFFF);
    end

    // A write and a read presented together: the write is served first
    both = new();
    both.write = 1;
    both.read = 1;
    both.write_address = REG_SCRATCH;
    both.write_data = 32'h600D_F00D;
    both.read_address = REG_SCRATCH;
    csr_do(both);
    if (both.read_before_write || both.read_data != 32'h600D_F00D)
      fail($sformatf("write and read of SCRATCH together: read %h, read first %0b",
                     both.read_data, both.read_before_write));
    both = new();
    both.write = 1;
    both.read = 1;
    both.write_address = qreg(5, QWAIT);
    both.write_data = 32'h0000_0321;
    both.read_address = qreg(5, QWAIT);
    csr_do(both);
    if (both.read_before_write || both.read_data != 32'h0000_0321)
      fail($sformatf("write and read of QWAIT together: read %h, read first %0b",
                     both.read_data, both.read_before_write));

    // Register traffic against live queues
    for (int q = 0; q < 4; q++)
      setup_queue(q, 64, 128, 2048, 1, 6, 200);
    wait_doorbells();
    feed_queues = '{0, 1, 2, 3};
    start_feed(-1600, 0);
    start_csr_traffic(4);
    wait_cycles(2500);
    stop_feed();
    stop_csr_traffic();
    csr_write(REG_DOORBELL, 32'd200);
    quiesce();
    wait_interrupts();
    settle();
    expect_no_downgrade("the register run");
    check_counters();
    for (int q = 0; q < 4; q++)
      check_qstate(q);
  endtask

  task automatic run_csr();
    max_cycles = 30000;
    bench_start();
    register_map();
  endtask

  // Wait until a queue's reads cover its window, or fail
  task automatic wait_window(int queue, int limit);
    vrx_queue_model queue_model = model.queues[queue];
    longint start = cycle;
    longint want;
    while (1) begin
      want = queue_model.next_total + 4;
      if (want > queue_model.posted_total)
        want = queue_model.posted_total;
      if ((read_restart[queue] >= 0 ? read_restart[queue] : read_next[queue]) >= want && read_flight[queue] == 0)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("queue %0d: descriptors read up to ring total %0d in %0d reads, expected %0d",
                       queue, read_next[queue], reads_taken[queue], want));
        return;
      end
      @(tick_done);
    end
  endtask

  // A register read of a queue that is not cached, right after its doorbell,
  // on a queue enabled after the doorbell. That read finds the refill rule
  // true and must write its state through, so later reads see the read in
  // flight and no second read goes out. The offset is QSTATE or QBASE_LO.
  task automatic register_read_refill(int queue, int offset);
    logic [63:0] base = ring_address(queue, 0);
    csr_request enable_request;
    int vector = vector_of(queue);
    model.configure(queue, base, 16, vector, 8, 400, 16'hFFFF);
    buffer_min[queue] = 2048;
    buffer_max[queue] = 2048;
    buffer_unaligned[queue] = 0;
    csr_write(qreg(queue, QBASE_LO), base[31:0]);
    csr_write(qreg(queue, QBASE_HI), base[63:32]);
    csr_write(qreg(queue, QSIZE), 32'd16);
    csr_write(qreg(queue, QCOAL), {16'd400, 8'd0, 8'd8});
    csr_write(qreg(queue, QWAIT), 32'hFFFF);
    csr_write(qreg(queue, QCTRL), {5'd0, 11'(vector), 16'd0});
    csr_sync();
    repeat (8)
      post_buffer(queue);
    hold_queue[queue] = 1;

    // Doorbell, enable and read back to back
    csr_push_doorbell(queue);
    enable_request = new();
    enable_request.write         = 1;
    enable_request.write_address = qreg(queue, QCTRL);
    enable_request.write_data    = {5'd0, 11'(vector), 15'd0, 1'b1};
    enable_request.check_write   = 1;
    void'(csr_port::push(enable_request));
    if (offset == QSTATE)
      csr_expect(qreg(queue, offset), 32'h0000_8000, 32'hF0F7_FFFF);
    else
      csr_expect(qreg(queue, offset), base[31:0]);
    csr_expect(qreg(queue, QSTATE), 32'h0008_8000, 32'hF0FF_FFFF);
    csr_expect(qreg(queue, QSTATE), 32'h0008_8000, 32'hF0FF_FFFF);
    while (!enable_request.done)
      @(tick_done);
    model.queues[queue].enable = 1;
    csr_sync();
    wait_cycles(40);
    if (read_next[queue] != 4)
      fail($sformatf("queue %0d: %0d reads for ring positions up to %0d after its doorbell, enable and register reads, expected up to 4",
                     queue, reads_taken[queue], read_next[queue]));

    // Buffers used in ring order afterwards
    hold_queue[queue] = 0;
    wait_window(queue, 1000);
    wait_cycles(40);
    check_qstate(queue);
    for (int i = 0; i < 6; i++)
      void'(send(queue, 64));
    wait_packets_done();
  endtask

  // Refill back-pressure: refills deferred while the refill queue is full,
  // and completions that never wait for it
  task automatic run_refills();
    int deferred[$];
    longint admitted;
    max_cycles = 30000;
    dma_latency = 48;
    read_order_on = 1;
    stall_limit = 2000;
    bench_start();

    // 32 queues with full windows, three rounds of one packet each at a
    // long read latency, so that 32 refills want the 16 read table entries
    for (int q = 0; q < 32; q++)
      setup_queue(q, 64, 2048, 2048, 0, 8, 400, 16'hFFFF);
    settle();
    dma_latency = 120;
    admitted = model.expect_count[CNT_RX_PACKETS];
    for (int round = 0; round < 3; round++)
      for (int q = 0; q < 32; q++)
        void'(send(q, 64));
    wait_packets_done();
    if (model.expect_count[CNT_RX_PACKETS] - admitted != 96)
      fail($sformatf("%0d of 96 packets to 32 queues delivered", model.expect_count[CNT_RX_PACKETS] - admitted));
    for (int q = 0; q < 32; q++)
      wait_window(q, 3000);

    // 40 queues ring while dmar_req_ready is low, so the refill queue fills
    // and the later refills are deferred. The queues are spread over the IDs
    // with an odd stride, so the round robin among pending queues sees IDs
    // of both parities in every part of its range.
    for (int i = 0; i < 40; i++)
      deferred.push_back(33 + 5 * i);
    foreach (deferred[i])
      setup_queue(deferred[i], 64, 2048, 2048, 0, 8, 400, 16'hFFFF, 0);
    settle();
    req_ready_hold_low = 1;
    foreach (deferred[i]) begin
      post_target[deferred[i]] = 16;
      repeat (16)
        post_buffer(deferred[i]);
      csr_push_doorbell(deferred[i]);
    end
    wait_doorbells();
    wait_cycles(800);
    if (!seen_dmar_req_valid)
      fail("no DMA read request waiting on dmar_req_ready after 40 doorbells");
    req_ready_hold_low = 0;
    foreach (deferred[i])
      wait_window(deferred[i], 3000);
    settle();
    foreach (deferred[i])
      check_qstate(deferred[i]);
    admitted = model.expect_count[CNT_RX_PACKETS];
    for (int round = 0; round < 3; round++)
      foreach (deferred[i])
        void'(send(deferred[i], 64));
    wait_packets_done();
    if (model.expect_count[CNT_RX_PACKETS] - admitted != 120)
      fail($sformatf("%0d of 120 packets to 40 queues delivered", model.expect_count[CNT_RX_PACKETS] - admitted));

    // A register read that sends the refill writes it through
    register_read_refill(250, QSTATE);
    register_read_refill(251, QBASE_LO);

    // Staging full of parked packets but for one beat
    staging_cases(240, 242);

    quiesce();
    wait_interrupts();
    settle();
    expect_no_downgrade("the refill run");
    check_counters();
    for (int q = 0; q < 32; q++)
      check_qstate(q);
    foreach (deferred[i])
      check_qstate(deferred[i]);
    check_qstate(250);
    check_qstate(251);
  endtask

  // Parked packets

  string park_case;

  // Park table size as built
  localparam int PARK_ENTRIES = 16;

  function automatic bit park_selected(string name);
    return park_case == "" || park_case == name;
  endfunction

  function automatic bit written(tx_item item);
    return item.packet.outcome inside {O_WRITING, O_COMPLETE, O_USED};
  endfunction

  task automatic expect_written(tx_item item, int limit, string why);
    longint start = cycle;
    while (!written(item) && cycle - start <= limit)
      @(tick_done);
    if (!written(item))
      fail($sformatf("packet %0d of queue %0d not written %0d cycles after %s",
                     item.packet.index, item.packet.queue, limit, why));
  endtask

  // Packets sent taken by ingress, or fail rather than wait for the watchdog
  task automatic wait_taken(int limit, string why);
    longint start = cycle;
    while ((tx_queue.size() != 0 || tx_busy) && cycle - start <= limit)
      @(tick_done);
    if (tx_queue.size() != 0 || tx_busy)
      fail($sformatf("packets sent not taken by ingress after %0d cycles %s", limit, why));
  endtask

  task automatic expect_unwritten(tx_item item, int cycles, string why);
    wait_cycles(cycles);
    if (written(item))
      fail($sformatf("packet %0d of queue %0d written while %s",
                     item.packet.index, item.packet.queue, why));
  endtask

  // The queue's four window buffers are taken by four packets and the reads
  // that refill them are held, so its next packets find the window empty
  // with refills in flight
  task automatic empty_window(int queue);
    wait_reads_returned(queue);
    hold_queue[queue] = 1;
    repeat (4)
      void'(send(queue, 64));
    wait_packets_done();
    wait_cycles(20);
  endtask

  // Hold each read of the queue on its own, so that they can be released one
  // at a time
  function automatic void hold_each(int queue);
    foreach (reads[i])
      if (reads[i].queue == queue)
        reads[i].held = 1;
    hold_queue[queue] = 0;
  endfunction

  task automatic wait_not_busy(int queue);
    bit busy = 1;
    longint start = cycle;
    while (busy) begin
      read_busy(queue, busy);
      if (cycle - start > 4000) begin
        fail($sformatf("queue %0d: QSTATE.BUSY still 1 after 4000 cycles", queue));
        return;
      end
    end
    report_late();
  endtask

  // A later packet of another queue passes the parked one. In ingress order
  // it would wait for the parked packet's refills, which stay held.
  task automatic park_passed(int queue, int other);
    tx_item parked;
    tx_item later;
    empty_window(queue);
    parked = send(queue, 64);
    later = send(other, 64);
    wait_sent();
    expect_written(later, 200, $sformatf("its first beat, behind a packet of queue %0d whose window is empty", queue));
    if (written(parked))
      fail($sformatf("bench: queue %0d packet written with its refills held", queue));
    hold_queue[queue] = 0;
    wait_packets_done();
  endtask

  // A second packet of a parked queue parks behind the first, also when it
  // comes just as a refill lands. One held read is released, and the second
  // packet follows delta cycles later, or comes delta cycles before it. The
  // model checks the buffers that each takes and the order of the two.
  task automatic park_behind(int queue, int other);
    for (int delta = -6; delta <= 12; delta++) begin
      tx_item later;
      empty_window(queue);
      hold_each(queue);
      void'(send(queue, 64));
      later = send(other, 64);
      wait_sent();
      expect_written(later, 200, $sformatf("its first beat, behind a packet of queue %0d whose window is empty", queue));
      if (delta < 0) begin
        void'(send(queue, 64));
        wait_cycles(-delta);
        release_oldest(queue);
      end else begin
        release_oldest(queue);
        wait_cycles(delta);
        void'(send(queue, 64));
      end
      wait_cycles(60);
      release_held(queue);
      wait_packets_done();
    end
  endtask

  // A refill lands as a parked packet is chosen. Two packets of the queue are
  // parked, one held read is released, and the next one delta cycles later,
  // with packets of other queues around them. Every other round the first
  // packet needs two buffers, so it takes one and waits for the next.
  task automatic park_chosen(int queue, int other, int third);
    for (int delta = 0; delta <= 16; delta++) begin
      empty_window(queue);
      hold_each(queue);
      void'(send(queue, delta % 2 == 0 ? 64 : 3000));
      void'(send(queue, 64));
      void'(send(other, 64));
      wait_sent();
      wait_cycles(40);
      release_oldest(queue);
      void'(send(other, 64));
      void'(send(third, 64));
      wait_cycles(delta);
      release_oldest(queue);
      void'(send(third, 64));
      wait_cycles(60);
      release_held(queue);
      wait_packets_done();
    end
  endtask

  // PARK_ENTRIES parked packets of four queues fill the park table. A packet
  // that takes the last entry lets the packet behind it pass. One more
  // packet that has to park finds the table full and waits at the loop as
  // before parking, and the packet behind it waits too, until the packets
  // of one queue are admitted and free their entries.
  task automatic park_full(int first_queue, int other);
    tx_item passing;
    tx_item blocked;
    for (int q = first_queue; q < first_queue + 4; q++)
      empty_window(q);
    for (int i = 0; i < PARK_ENTRIES - 1; i++)
      void'(send(first_queue + i % 4, 64));
    wait_taken(400, "while packets parked");
    wait_cycles(40);
    void'(send(first_queue + (PARK_ENTRIES - 1) % 4, 64));
    passing = send(other, 64);
    wait_taken(400, "while packets parked");
    expect_written(passing, 200, $sformatf("its first beat, behind the packet parked in the last of %0d entries",
                                           PARK_ENTRIES));
    void'(send(first_queue + 1, 64));
    blocked = send(other, 64);
    wait_taken(400, "with the park table full");
    expect_unwritten(blocked, 300, $sformatf("the packet ahead of it found all %0d park entries taken", PARK_ENTRIES));
    hold_queue[first_queue] = 0;
    expect_written(blocked, 300, "parked packets were admitted");
    for (int q = first_queue + 1; q < first_queue + 4; q++)
      hold_queue[q] = 0;
    wait_packets_done();
  endtask

  // A parked queue keeps its context cache entry. With every entry held by a
  // parked queue, a packet of a queue that is not cached waits at the loop;
  // with one entry free it passes. Each parked queue's window is taken by
  // one packet of four buffers, so it sends a single read of a whole block
  // and the held reads stay well inside the read table.
  task automatic park_entries(int first_queue, int newcomer, int late);
    tx_item passing;
    tx_item blocked;
    for (int q = first_queue; q < first_queue + cache_entries; q++) begin
      tx_item wide;
      wait_reads_returned(q);
      hold_queue[q] = 1;
      wide = send(q, 4 * 2048 - HEADER_BYTES);
      wait_taken(400, "while packets parked");
      expect_written(wide, 400, "its first beat, with its window full");
      while (wide.packet.outcome == O_WRITING)
        @(tick_done);
      if (q == first_queue + cache_entries - 1) begin
        passing = send(newcomer, 64);
        wait_taken(400, "with a packet parked in all but one cache entry");
        expect_written(passing, 200, "its first beat, with one cache entry not held by a parked queue");
      end
      void'(send(q, 64));
      wait_taken(400, "while packets parked");
    end
    wait_cycles(40);
    blocked = send(late, 64);
    wait_taken(400, "with every cache entry held by a parked queue");
    expect_unwritten(blocked, 300, "every cache entry was held by a parked queue");
    hold_queue[first_queue] = 0;
    expect_written(blocked, 300, "a parked queue left its cache entry");
    for (int q = first_queue + 1; q < first_queue + cache_entries; q++)
      hold_queue[q] = 0;
    wait_packets_done();
  endtask

  // A parked queue disabled: the packet is dropped unwritten and counted in
  // CNT_DROP_DISABLED. The buffers that come back serve the packets after
  // the queue is enabled again.
  task automatic park_disabled(int queue);
    tx_item item;
    empty_window(queue);
    item = send(queue, 64, K_PARK_DISABLED);
    wait_sent();
    wait_cycles(40);
    set_enable(queue, 0);
    wait_cycles(100);
    hold_queue[queue] = 0;
    wait_not_busy(queue);
    if (item.packet.outcome != O_DROP_FIRST)
      fail($sformatf("bench: queue %0d parked packet not dropped when BUSY fell", queue));
    set_enable(queue, 1);
    for (int i = 0; i < 4; i++)
      send_covered(queue, 64);
    wait_packets_done();
  endtask

  // The queue goes in as an argument. Verilator keeps the automatic
  // variables that a forked block names in a class, and a testbench module
  // that holds a class is not merged into the top, so the bench build then
  // optimizes its long processes, which takes about half an hour.
  task automatic release_later(int queue, int cycles);
    wait_cycles(cycles);
    hold_queue[queue] = 0;
  endtask

  // Queue reset by the interface's procedure with a packet parked: BUSY reads
  // 1 while it is parked, the packet is dropped unwritten, and the ring works
  // again from its start
  task automatic park_reset(int queue);
    tx_item item;
    int busy_reads;
    empty_window(queue);
    item = send(queue, 64, K_PARK_DISABLED);
    wait_sent();
    wait_cycles(40);
    fork
      release_later(queue, 200);
    join_none
    reset_by_procedure(queue, busy_reads);
    if (busy_reads == 0)
      fail_late($sformatf("queue %0d: QSTATE.BUSY never read 1 with a packet parked", queue));
    report_late();
    if (item.packet.outcome != O_DROP_FIRST)
      fail($sformatf("bench: queue %0d parked packet not dropped when BUSY fell", queue));
    wait_interrupts();
    restart_queue(queue, 16);
  endtask

  // A parked queue put in error by a failed refill: the packet is dropped
  // unwritten and counted in CNT_DROP_DISABLED
  task automatic park_error(int queue);
    tx_item item;
    read_item oldest = null;
    empty_window(queue);
    foreach (reads[i])
      if (reads[i].queue == queue && oldest == null)
        oldest = reads[i];
    if (oldest == null) begin
      fail($sformatf("bench: queue %0d has no read to fail", queue));
      return;
    end
    oldest.error = 1;
    item = send(queue, 64, K_PARK_DISABLED);
    wait_sent();
    wait_cycles(40);
    hold_queue[queue] = 0;
    wait_error(queue);
    model.expect_count[CNT_DESC_ERROR]++;
    wait_not_busy(queue);
    if (item.packet.outcome != O_DROP_FIRST)
      fail($sformatf("bench: queue %0d parked packet not dropped when BUSY fell", queue));
    recover_queue(queue, 32);
    for (int i = 0; i < 4; i++)
      send_covered(queue, 64);
    wait_packets_done();
  endtask

  // A packet parked for QWAIT units of 16 cycles is dropped unwritten and
  // counted in CNT_DROP_TIMEOUT. Released at three quarters of the timeout
  // it is written; held for the timeout and 96 cycles more it is not, and the
  // next packet takes its buffer.
  task automatic park_timeout(int queue, int units);
    tx_item item;
    setup_queue(queue, 64, 2048, 2048, 0, 8, 400, units);
    wait_doorbells();
    empty_window(queue);
    item = send(queue, 64);
    wait_sent();
    wait_cycles(units * 12 - int'(cycle - item.packet.ingress_cycle));
    if (written(item))
      fail($sformatf("bench: queue %0d packet written with its refills held", queue));
    hold_queue[queue] = 0;
    wait_packets_done();

    empty_window(queue);
    item = send(queue, 64, K_PARK_TIMEOUT);
    wait_sent();
    while (cycle < item.packet.ingress_cycle + 16 * units + 96)
      @(tick_done);
    hold_queue[queue] = 0;
    wait_reads_returned(queue);
    for (int i = 0; i < 2; i++)
      send_covered(queue, 64);
    wait_packets_done();
    if (item.packet.outcome != O_DROP_FIRST)
      fail($sformatf("queue %0d: packet parked past its wait timeout of %0d units not dropped", queue, units));
  endtask

  // A mid-packet wait timeout and a parked packet's timeout close together,
  // at offsets that bring both into one cycle. CNT_DROP_TIMEOUT must count
  // both. The first queue's packet is wider than its window of four 256-byte
  // buffers and waits for held reads in mid-packet; the second queue's packet
  // is parked behind held reads.
  task automatic park_timeout_pair(int open_queue, int parked_queue, int units);
    setup_queue(open_queue, 64, 256, 256, 0, 8, 400, units);
    setup_queue(parked_queue, 64, 2048, 2048, 0, 8, 400, units);
    wait_doorbells();
    for (int delta = 0; delta <= 30; delta += 3) begin
      tx_item parked;
      empty_window(parked_queue);
      wait_reads_returned(open_queue);
      hold_queue[open_queue] = 1;
      void'(send(open_queue, 1500, K_TIMEOUT));
      wait_cycles(delta);
      parked = send(parked_queue, 64, K_PARK_TIMEOUT);
      wait_sent();
      while (cycle < parked.packet.ingress_cycle + 16 * units + 96)
        @(tick_done);
      hold_queue[open_queue] = 0;
      hold_queue[parked_queue] = 0;
      wait_reads_returned(open_queue);
      wait_reads_returned(parked_queue);
      void'(send(open_queue, 64));
      void'(send(parked_queue, 64));
      wait_packets_done();
    end
  endtask

  // The refills of a parked packet find the ring empty: the packet is
  // dropped unwritten and counted in CNT_DROP_EMPTY. With a doorbell while
  // they are out, the block reads again and the packet is written. The
  // driver is stopped, so only the case posts buffers.
  task automatic park_empty(int queue);
    tx_item item;
    read_order_queue[queue] = 1;
    setup_queue(queue, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, 4, 0);
    wait_doorbells();
    driver_on[queue] = 0;
    empty_window(queue);
    item = send(queue, 64, K_DROP_EMPTY);
    wait_sent();
    wait_cycles(40);
    hold_queue[queue] = 0;
    wait_not_busy(queue);
    if (item.packet.outcome != O_DROP_FIRST)
      fail($sformatf("bench: queue %0d parked packet not dropped when BUSY fell", queue));

    // The held read of the packet's buffer comes back without it, after a
    // doorbell that posted it
    repeat (4)
      post_buffer(queue);
    doorbell(queue);
    wait_reads_returned(queue);
    empty_window(queue);
    repeat (4)
      post_buffer(queue);
    doorbell(queue);
    wait_cycles(8);
    hide_next[queue] = model.queues[queue].position_of(model.queues[queue].next_total);
    item = send(queue, 64);
    wait_sent();
    wait_cycles(40);
    hold_queue[queue] = 0;
    wait_packets_done();
    wait_window(queue, 1000);
    driver_on[queue] = 1;
  endtask

  // A parked packet must reach the loop while a new packet that finds the
  // park table full is replayed (model finding P2). PARK_ENTRIES packets of
  // one queue fill the table, a new packet of the queue is replayed with a
  // packet of another queue behind it, and one held read is released delta
  // cycles after the new packet, or before it. The oldest parked packet is
  // then admitted and frees its entry, so the packet of the other queue must
  // get through.
  task automatic park_replayed(int queue, int other);
    for (int delta = -4; delta <= 8; delta += 2) begin
      tx_item later;
      empty_window(queue);
      hold_each(queue);
      for (int i = 0; i < PARK_ENTRIES; i++)
        void'(send(queue, 64));
      wait_taken(400, "while packets parked");
      wait_cycles(40);
      if (delta < 0) begin
        release_oldest(queue);
        wait_cycles(-delta);
        void'(send(queue, 64));
        later = send(other, 64);
      end else begin
        void'(send(queue, 64));
        later = send(other, 64);
        wait_cycles(delta);
        release_oldest(queue);
      end
      wait_taken(400, "with the park table full");
      expect_written(later, 300, "its first beat, behind a packet replayed on a full park table");
      release_held(queue);
      wait_packets_done();
    end
  endtask

  // The same with the oldest parked packet timed out instead of served. The
  // new packet comes just before the first timeout and is replayed until an
  // entry frees; the timed-out packets are dropped unwritten, and the new
  // one is written once the held reads return.
  task automatic park_replayed_timeout(int queue, int other, int units);
    tx_item first;
    tx_item later;
    setup_queue(queue, 64, 2048, 2048, 0, 8, 400, units);
    wait_doorbells();
    empty_window(queue);
    first = send(queue, 64, K_PARK_TIMEOUT);
    for (int i = 1; i < PARK_ENTRIES; i++)
      void'(send(queue, 64, K_PARK_TIMEOUT));
    wait_taken(400, "while packets parked");
    while (cycle < first.packet.ingress_cycle + 16 * units - 8)
      @(tick_done);
    void'(send(queue, 64));
    later = send(other, 64);
    wait_taken(400, "with the park table full");
    expect_written(later, int'(first.packet.ingress_cycle + 16 * units + 64 - cycle),
                   "its first beat, behind a packet replayed until the oldest parked packet timed out");
    while (cycle < first.packet.ingress_cycle + 16 * units + 96)
      @(tick_done);
    hold_queue[queue] = 0;
    wait_packets_done();
  endtask

  // A parked packet that passes the loop again and stays parked keeps its
  // place (model finding P4). Two packets of a queue are parked behind
  // reads of descriptors that are not posted yet. The first read comes back
  // without its descriptor, so the ring may be seen empty, and a doorbell
  // for one or two new descriptors comes delta cycles after it, or before
  // it. Each packet is admitted or dropped as empty, but the second is never
  // written ahead of the first. The driver is stopped, so only the case
  // posts buffers.
  task automatic park_place(int queue);
    setup_queue(queue, 64, 2048, 2048, 0, 8, 400, 16'hFFFF, 4, 0);
    wait_doorbells();
    driver_on[queue] = 0;
    for (int delta = -16; delta <= 16; delta += 2) begin
      int posted = 1 + ((delta + 16) / 2) % 2;
      if (delta > -16) begin
        wait_cycles(40);
        void'(model.reclaim(queue));
        repeat (4)
          post_buffer(queue);
        doorbell(queue);
        wait_reads_returned(queue);
      end
      empty_window(queue);
      void'(send(queue, 64, K_MAY_DROP));
      void'(send(queue, 64, K_MAY_DROP));
      wait_sent();
      wait_cycles(40);
      hide_next[queue] = model.queues[queue].position_of(model.queues[queue].next_total);
      if (delta < 0) begin
        repeat (posted)
          post_buffer(queue);
        csr_push_doorbell(queue);
        wait_cycles(-delta);
        hold_queue[queue] = 0;
      end else begin
        hold_queue[queue] = 0;
        wait_cycles(delta);
        repeat (posted)
          post_buffer(queue);
        csr_push_doorbell(queue);
      end
      wait_not_busy(queue);
    end
    wait_cycles(40);
    driver_on[queue] = 1;
  endtask

  // Parked packets become eligible while dmaw_ready is low and new packets
  // of other queues fill the command queue (model finding P6). Every packet
  // must be written once, with the buffers that the model predicts.
  task automatic park_commands(int queue, int other, int third);
    for (int delta = 0; delta <= 8; delta += 2) begin
      empty_window(queue);
      repeat (3)
        void'(send(queue, 64));
      wait_sent();
      wait_cycles(40);
      dmaw_ready_hold_low = 1;
      repeat (6) begin
        void'(send(other, 64));
        void'(send(third, 64));
      end
      wait_cycles(60);
      hold_queue[queue] = 0;
      wait_cycles(delta);
      repeat (4) begin
        void'(send(other, 64));
        void'(send(third, 64));
      end
      wait_cycles(80);
      dmaw_ready_hold_low = 0;
      wait_packets_done();
    end
  endtask

  // QCMD.RESET right after the disable, without waiting for BUSY, with a
  // packet parked (model findings P5 and P3). The reads in flight go stale,
  // and a doorbell comes delta cycles after the reset, or none for delta
  // below 0. The parked packet is dropped unwritten and counted in
  // CNT_DROP_DISABLED, BUSY falls, and the ring then works from its start.
  task automatic park_reset_early(int queue, int other);
    int deltas[$] = '{-1, 0, 2, 4, 8, 16};
    setup_queue(queue, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, -1, 0);
    wait_doorbells();
    foreach (deltas[k]) begin
      tx_item item;
      empty_window(queue);
      item = send(queue, 64, K_PARK_DISABLED);
      wait_sent();
      wait_cycles(40);
      set_enable(queue, 0);
      csr_write(qreg(queue, QCMD), 32'h1);
      csr_sync();
      if (deltas[k] >= 0) begin
        wait_cycles(deltas[k]);
        csr_push_doorbell(queue);
      end
      wait_cycles(100);
      hold_queue[queue] = 0;
      wait_not_busy(queue);
      if (item.packet.outcome != O_DROP_FIRST)
        fail($sformatf("bench: queue %0d parked packet not dropped when BUSY fell", queue));
      take_back(queue);
      report_late();
      wait_interrupts();
      setup_queue(queue, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, -1, 0);
      wait_doorbells();
      for (int i = 0; i < 3; i++) begin
        send_covered(queue, 64);
        void'(send(other, 64));
      end
      wait_used_done();
    end
  endtask

  // Staging links, wait timeout copies, deadlines and queue reset

  // The block has drained: rx_tready is high again, and the used
  // descriptors still held leave because staging is empty, long before the
  // coalescing timeout of these cases' queues
  task automatic expect_drained(string why);
    longint start;
    wait_packets_done();
    start = cycle;
    while ((model.any_used_waiting() || !seen_rx_tready) && cycle - start <= 200)
      @(tick_done);
    if (!seen_rx_tready)
      fail($sformatf("rx_tready still 0 200 cycles after the block drained %s", why));
    if (model.any_used_waiting())
      fail($sformatf("used descriptors still held 200 cycles after staging emptied %s", why));
  endtask

  // Wait until each packet has been written, with only these packets of the
  // queue in the block, while packets of other queues may stay parked
  task automatic wait_items_done(tx_item items[$], int limit, string why);
    longint start = cycle;
    bit open = 1;
    while (open && cycle - start <= limit) begin
      open = 0;
      foreach (items[i])
        if (!(items[i].packet.outcome inside {O_COMPLETE, O_USED}))
          open = 1;
      @(tick_done);
    end
    if (open)
      fail($sformatf("packets of queue %0d not written %0d cycles after %s", items[0].packet.queue, limit, why));
  endtask

  // As empty_window, while packets of other queues stay parked
  task automatic empty_window_alone(int queue);
    tx_item items[$];
    wait_reads_returned(queue);
    hold_queue[queue] = 1;
    repeat (4)
      items.push_back(send(queue, 64));
    wait_items_done(items, 1000, "their first beat, with buffers in the window");
    wait_cycles(20);
  endtask

  // Hold each read of the queue, serve the oldest, and hold the reads that
  // follow, so that the queue's next packets find its window empty again
  task automatic serve_oldest(int queue);
    int held = 0;
    int left;
    foreach (reads[i])
      if (reads[i].queue == queue)
        held = held + 1;
    hold_each(queue);
    release_oldest(queue);
    left = held;
    while (left == held) begin
      @(tick_done);
      left = 0;
      foreach (reads[i])
        if (reads[i].queue == queue)
          left = left + 1;
    end
    hold_queue[queue] = 1;
  endtask

  // One packet takes all four buffers, so the queue sends a single read of
  // a whole block and the held reads stay well inside the read table
  task automatic empty_window_wide(int queue);
    tx_item wide;
    wait_reads_returned(queue);
    hold_queue[queue] = 1;
    wide = send(queue, 4 * 2048 - HEADER_BYTES);
    wait_items_done('{wide}, 1000, "its first beat, with its window full");
    wait_cycles(20);
  endtask

  // One packet of each filler queue takes a cache entry, so a queue without
  // a parked packet leaves the cache
  task automatic evict_by(int first_filler);
    for (int q = first_filler; q < first_filler + cache_entries; q++) begin
      tx_item item = send(q, 64);
      wait_items_done('{item}, 1000, "their first beat, with buffers in the window");
    end
    wait_cycles(20);
  endtask

  task automatic read_counter(int index, output logic [31:0] value);
    csr_read(REG_COUNTER + 16'(4 * index), value);
  endtask

  // Multi-beat packets with idle cycles between beats, each into an empty
  // block, then three at a time (design review row Q1). The scatter frees a
  // beat as soon as it is loaded, so the next beat of the packet often takes
  // the same address. The model compares every payload byte.
  task automatic staging_gaps(int queue);
    int lengths[$] = '{120, 128, 200, 300, 320, 700, 1500, 3000};
    foreach (lengths[i]) begin
      for (int round = 0; round < 3; round++) begin
        tx_item item = send(queue, lengths[i]);
        item.gap_max = 20;
        wait_taken(2000, $sformatf("with gaps in a packet of %0d bytes", lengths[i]));
        expect_drained($sformatf("after a packet of %0d bytes with gaps between its beats", lengths[i]));
      end
    end

    // A two-beat packet with a gap between its beats, and the next packet
    // right behind it
    for (int gap = 2; gap <= 20; gap += 2) begin
      tx_item item = send(queue, 120);
      item.gap_max = gap;
      void'(send(queue, 64 + gap));
      wait_taken(2000, "behind a two-beat packet with a gap");
      expect_drained("after a two-beat packet with a gap and one right behind it");
    end

    for (int round = 0; round < 8; round++) begin
      repeat (3) begin
        tx_item item = send(queue, lengths[random.range(0, lengths.size() - 1)]);
        item.gap_max = 20;
      end
      wait_taken(4000, "with gaps between beats");
      expect_drained("after packets with gaps between their beats, back to back");
    end
  endtask

  // Five parked packets of 1,500 bytes hold 120 of the 128 staging beats.
  // Multi-beat packets of a queue with buffers then pass through the eight
  // beats left, each beat freed and taken again.
  task automatic staging_parked(int first_queue, int second_queue, int queue);
    int lengths[$] = '{1000, 2000, 300, 130};
    tx_item items[$];
    empty_window(first_queue);
    empty_window(second_queue);
    for (int i = 0; i < 5; i++)
      void'(send(i % 2 == 0 ? first_queue : second_queue, 1500));
    wait_taken(1000, "while packets parked");
    wait_cycles(40);
    foreach (lengths[i]) begin
      tx_item item = send(queue, lengths[i]);
      item.gap_max = i % 2 == 0 ? 20 : 0;
      items.push_back(item);
    end
    wait_taken(4000, "with staging held by parked packets");
    wait_items_done(items, 2000, "their first beat, with staging held by parked packets");
    hold_queue[first_queue] = 0;
    hold_queue[second_queue] = 0;
    expect_drained("after staging was held by parked packets");
  endtask

  // A configuration write to a cached queue meets the eviction of its cache
  // entry by a packet of another queue that parks (design review row Q2).
  // All entries but two hold parked queues, so the two left take turns as
  // victims: two filler packets and one of the written queue leave the
  // written queue's entry as the next victim but one. A packet of a third
  // filler takes the other entry and queues its victim write, the write's
  // operation passes the loop behind it, and the packet of the parked queue
  // then takes the written queue's entry and parks. With packets of the
  // written queue issuing in the free cycles, the configuration write
  // reaches the SRAM only after that park, behind both victim writes. The
  // later packets of the parked queue arrive behind two packets of the
  // written queue and park on arrival, with the entry's copy of QWAIT. None
  // may time out before its own queue's QWAIT x 16 + 1 cycles. The sweep
  // steps the packets through the cycles around the write's loop cycle.
  task automatic config_evict(int first_parked, int written_queue, int parked_queue, int first_filler,
                              int written_units, int parked_units);
    int parked_queues = cache_entries - 2;
    for (int q = first_parked; q < first_parked + parked_queues; q++)
      empty_window_wide(q);
    for (int q = first_parked; q < first_parked + parked_queues; q++)
      void'(send(q, 64));
    wait_taken(1000, "while packets parked");
    wait_cycles(40);
    for (int delta = 0; delta <= 24; delta++) begin
      tx_item touch[$];
      tx_item behind[$];
      tx_item later[$];
      empty_window_alone(parked_queue);
      for (int i = 0; i < 2; i++)
        touch.push_back(send(first_filler + i, 64));
      touch.push_back(send(written_queue, 64));
      wait_items_done(touch, 1000, "their first beat, with buffers in the window");
      wait_cycles(20);

      // The write goes out on an idle port at a fixed clock phase
      csr_sync();
      wait_ctl_phase();
      csr_write(qreg(written_queue, QWAIT), 32'(written_units));
      model.queues[written_queue].wait_units = written_units;
      wait_cycles(delta);
      later.push_back(send(first_filler + 2, 64));
      behind.push_back(send(parked_queue, 64));
      repeat (2)
        later.push_back(send(written_queue, 64));
      wait_cycles(20);
      repeat (3) begin
        repeat (2)
          later.push_back(send(written_queue, 64));
        behind.push_back(send(parked_queue, 64));
        wait_cycles(8);
      end
      wait_taken(400, "behind a parked packet");
      wait_items_done(later, 400, "their first beat, beside a parked queue");
      csr_sync();
      wait_cycles(16 * (written_units + 1) + 120);
      hold_queue[parked_queue] = 0;
      wait_items_done(behind, 16 * parked_units - 16 * (written_units + 1) - 200,
                      $sformatf("their first beat, parked with a wait timeout of %0d units", parked_units));
    end
    for (int q = first_parked; q < first_parked + parked_queues; q++)
      hold_queue[q] = 0;
    wait_packets_done();
  endtask

  // QWAIT of a queue that is not cached is raised while a packet of it is on
  // its way to the loop, then its later packets park behind that packet on
  // arrival (design review row Q2). Those that begin four or more cycles
  // after the write's acknowledge must wait by the new value. The first
  // packet is admitted before the old timeout, since it may see either.
  task automatic config_uncached(int queue, int first_filler, int disabled_queue, int old_units);
    for (int delta = 0; delta <= 40; delta++) begin
      tx_item early;
      tx_item behind[$];
      csr_request request;
      longint ack;
      empty_window_alone(queue);
      evict_by(first_filler);
      csr_sync();
      wait_ctl_phase();
      csr_write(qreg(queue, QWAIT), 32'hFFFF);
      request = csr_port::last;
      wait_cycles(delta);
      early = send(queue, 64);
      while (!request.done)
        @(tick_done);
      ack = cycle;
      model.queues[queue].wait_units = 16'hFFFF;
      wait_taken(400, "while its queue waits for a read");
      while (cycle < ack + 8)
        @(tick_done);
      repeat (3) begin
        void'(send(disabled_queue, 64));
        void'(send(disabled_queue, 64));
        behind.push_back(send(queue, 64));
      end
      wait_taken(400, "behind a parked packet");
      while (cycle < early.packet.ingress_cycle + 16 * old_units - 40)
        @(tick_done);
      serve_oldest(queue);
      wait_items_done('{early}, 200, "one read released before its old wait timeout");
      while (cycle < behind[0].packet.ingress_cycle + 16 * (old_units + 1) + 100)
        @(tick_done);
      hold_queue[queue] = 0;
      release_held(queue);
      wait_items_done(behind, 400, $sformatf("their first beat, parked after QWAIT was raised from %0d", old_units));
      csr_write(qreg(queue, QWAIT), 32'(old_units));
      csr_sync();
      wait_cycles(8);
      model.queues[queue].wait_units = old_units;
    end
  endtask

  // A packet parks in the slot that another packet left, in the cycles
  // around that packet's old deadline (design review row Q3). The new
  // packet's timeout counts from its own park.
  task automatic deadline_race(int queue, int units);
    for (int offset = -16; offset <= 24; offset++) begin
      tx_item first;
      tx_item second;
      empty_window(queue);

      // The block counts its 16-cycle ticks from reset, so a fixed phase
      // from reset lets the offsets step the second park through every
      // cycle around the first packet's deadline
      while ((cycle - core_rise) % 16 != 0)
        @(tick_done);
      first = send(queue, 64);
      wait_sent();
      wait_cycles(20);
      serve_oldest(queue);
      expect_written(first, 200, "one read released");
      if (cycle >= first.packet.ingress_cycle + 16 * units + offset)
        fail($sformatf("bench: queue %0d second packet late for offset %0d", queue, offset));
      while (cycle < first.packet.ingress_cycle + 16 * units + offset)
        @(tick_done);
      second = send(queue, 64);
      wait_sent();
      wait_cycles(16 * units - 56);
      hold_queue[queue] = 0;
      release_held(queue);
      expect_written(second, 200, "its reads were released inside its wait timeout");
      wait_packets_done();
    end
  endtask

  // Bursts of random packets on two queues with small rings park many
  // packets, and their reads return well inside QWAIT, so no packet may time
  // out (design review row Q3). A burst starts QWAIT x 16 cycles after the
  // one before, give or take 16, so packets park into entries that the last
  // burst's packets left, in the cycles around those packets' old deadlines.
  task automatic park_random(int first_queue, int units, int cycles);
    logic [31:0] first_count;
    logic [31:0] last_count;
    longint stop;
    int saved_reorder = cpl_reorder_percent;
    int saved_jitter = dma_jitter;
    read_counter(CNT_DROP_TIMEOUT, first_count);
    cpl_reorder_percent = 50;
    dma_jitter = 16;
    stop = cycle + cycles;
    while (cycle < stop) begin
      longint burst_start = cycle;
      while (cycle < burst_start + 80) begin
        if (tx_queue.size() < 4) begin
          int queue = first_queue + random.range(0, 1);
          int length = random.chance(80) ? random.range(1, 128) : random.range(129, 1500);
          if (!queue_in_flight(queue) && covered(queue, length))
            void'(send(queue, length));
        end
        @(tick_done);
      end
      while (cycle < burst_start + 16 * units + random.range(-16, 16))
        @(tick_done);
    end
    wait_packets_done();
    cpl_reorder_percent = saved_reorder;
    dma_jitter = saved_jitter;
    read_counter(CNT_DROP_TIMEOUT, last_count);
    if (last_count != first_count)
      fail($sformatf("CNT_DROP_TIMEOUT rose from %0d to %0d in parks far inside their wait timeout", first_count, last_count));
  endtask

  // QCMD.RESET of a queue with a packet parked, the queue still enabled and
  // dmaw_ready held low, so that the command queue is full and no parked
  // packet can issue. The ring is then set up again, enabled and rung before
  // the backpressure ends (design review row Q4). The parked packet is
  // dropped and never written, and exactly one drop counter counts it,
  // CNT_DROP_TIMEOUT since the queue is enabled again when it is dropped.
  task automatic reset_parked(int queue, int other, int third);
    int counters[$] = '{CNT_DROP_DISABLED, CNT_DROP_EMPTY, CNT_DROP_TIMEOUT};
    logic [31:0] first_count[3];
    logic [31:0] last_count[3];
    int moved = 0;
    tx_item item;
    empty_window(queue);
    wait_used_done();
    wait_interrupts();
    item = send(queue, 64, K_PARK_TIMEOUT);
    wait_sent();
    wait_cycles(40);
    foreach (counters[i])
      read_counter(counters[i], first_count[i]);
    dmaw_ready_hold_low = 1;
    repeat (4) begin
      void'(send(other, 64));
      void'(send(third, 64));
    end
    wait_taken(400, "with dmaw_ready low");
    wait_cycles(40);
    csr_write(qreg(queue, QCMD), 32'h1);
    csr_sync();
    model.drop_first(item.packet, "its queue was reset");
    hold_queue[queue] = 0;
    setup_queue(queue, 16, 2048, 2048, 0, 1, 0, 16'hFFFF, -1, 0);
    wait_doorbells();
    wait_cycles(150);
    dmaw_ready_hold_low = 0;
    wait_packets_done();
    wait_cycles(100);
    foreach (counters[i]) begin
      read_counter(counters[i], last_count[i]);
      moved = moved + int'(last_count[i] - first_count[i]);
    end
    if (moved != 1)
      fail($sformatf("queue %0d: drop counters moved by %0d for one parked packet at its queue reset", queue, moved));
    for (int i = 0; i < 3; i++)
      send_covered(queue, 64);
    wait_used_done();
  endtask

  // Parked packets whose reads are held cannot be decided, so they stay in
  // the table and take no issue cycle. A packet of another queue with no
  // other packet ahead then meets the latency bound of 10 cycles from its
  // first ingress beat to its first write beat. With more than five parked
  // queues each window is taken by one packet of four buffers. Four
  // one-buffer packets leave four reads held per queue, and six such queues
  // fill the 24 entries of the read table, which stops every other queue's
  // refills until the DMA engine answers.
  task automatic park_latency(int first_parked, int parked_queues, int queue);
    for (int q = first_parked; q < first_parked + parked_queues; q++)
      if (parked_queues > 5)
        empty_window_wide(q);
      else
        empty_window(q);
    wait_used_done();
    for (int q = first_parked; q < first_parked + parked_queues; q++)
      void'(send(q, 64));
    wait_taken(400, "while packets parked");
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      tx_item item = send(queue, 64 + 200 * i);
      wait_items_done('{item}, 400, "its first beat, beside parked packets that cannot be decided");
      if (item.packet.write_cycle - item.packet.ingress_cycle > 10)
        fail($sformatf("queue %0d: first write beat %0d cycles after the first ingress beat, beside parked packets that cannot be decided",
                       queue, item.packet.write_cycle - item.packet.ingress_cycle));
      while (item.packet.outcome != O_USED)
        @(tick_done);
      wait_cycles(24);
    end
    for (int q = first_parked; q < first_parked + parked_queues; q++)
      hold_queue[q] = 0;
    wait_packets_done();
  endtask

  // Two parked packets of different queues become eligible together: the
  // older goes first. The low queue parks low_count packets, which stay in
  // the lowest entries, and the first queue then parks first_count packets,
  // so the older sits in the entry after both. The younger takes entry
  // low_count once the first queue's packets have left, and a fourth packet
  // parks after both. The command queue is kept full while their reads
  // return, so that neither issues before both are eligible.
  task automatic park_age(int first_queue, int first_count, int filler, int other_filler,
                          int low_queue, int low_count);
    tx_item first[$];
    tx_item older;
    tx_item younger;
    for (int q = first_queue; q < first_queue + 4; q++)
      empty_window(q);
    if (low_count > 0)
      empty_window_wide(low_queue);
    wait_used_done();
    if (low_count > 0) begin
      repeat (low_count)
        void'(send(low_queue, 64));
      wait_taken(400, "while packets parked");
      wait_cycles(20);
    end
    repeat (first_count)
      first.push_back(send(first_queue, 64));
    wait_taken(400, "while packets parked");
    wait_cycles(20);
    older = send(first_queue + 1, 64);
    wait_taken(400, "while packets parked");
    wait_cycles(20);
    hold_queue[first_queue] = 0;
    wait_items_done(first, 1000, "their reads were released");
    younger = send(first_queue + 2, 64);
    wait_taken(400, "while packets parked");
    wait_cycles(20);
    void'(send(first_queue + 3, 64));
    wait_taken(400, "while packets parked");
    wait_interrupts();
    dmaw_ready_hold_low = 1;
    repeat (4) begin
      void'(send(filler, 64));
      void'(send(other_filler, 64));
    end
    wait_taken(400, "with dmaw_ready low");
    wait_cycles(40);
    hold_queue[first_queue + 1] = 0;
    hold_queue[first_queue + 2] = 0;
    wait_cycles(200);
    dmaw_ready_hold_low = 0;
    wait_items_done('{older, younger}, 1000, "their reads returned");
    if (younger.packet.write_cycle < older.packet.write_cycle)
      fail($sformatf("queue %0d: parked packet written before the older parked packet of queue %0d, both eligible",
                     younger.packet.queue, older.packet.queue));
    hold_queue[first_queue + 3] = 0;
    if (low_count > 0)
      hold_queue[low_queue] = 0;
    wait_packets_done();
  endtask

  // The hold timers of all eight hold slots run out while dmaw_ready is low.
  // The first slot waits on offer, the others for their turn, and every one
  // must be written once the write channel is free again. A parked packet
  // keeps staging from running empty, so nothing else releases them. The
  // parked queue holds the first slot with the used descriptor of a packet
  // that took its whole window, and seven more queues hold one each.
  task automatic hold_expired(int parked, int first_holder, int timeout);
    tx_item wide;
    tx_item holders[$];
    // One packet first, so that the wide packet's used descriptor does not
    // end a 64-byte block of the ring
    void'(send(parked, 64));
    wait_used_done();
    wait_interrupts();
    wait_reads_returned(parked);
    hold_queue[parked] = 1;
    wide = send(parked, 4 * 2048 - HEADER_BYTES);
    void'(send(parked, 64));
    wait_items_done('{wide}, 1000, "its first beat, with its window full");
    for (int q = first_holder; q < first_holder + 7; q++)
      holders.push_back(send(q, 64));
    wait_items_done(holders, 400, "their first beat, beside a parked packet");
    while (cycle < wide.packet.complete_cycle + timeout - 24)
      @(tick_done);
    dmaw_ready_hold_low = 1;
    while (cycle < holders[6].packet.complete_cycle + timeout + 24)
      @(tick_done);
    dmaw_ready_hold_low = 0;
    wait_cycles(timeout);
    hold_queue[parked] = 0;
    wait_used_done();
    wait_interrupts();
  endtask

  // A used descriptor held while its queue's coalescing timer runs out is
  // released by it, so the queue's MSI-X request is not held back to the
  // descriptor's own hold timer. The queue takes the fourth coalescing entry,
  // four more queues hold the first four hold slots, so its descriptor takes
  // the fifth, and a parked packet keeps staging from running empty.
  task automatic coal_expired(int parked, int first_queue, int first_holder, int timeout);
    tx_item holders[$];
    tx_item late;
    empty_window(parked);
    wait_used_done();
    wait_interrupts();
    for (int q = first_queue; q < first_queue + 3; q++)
      void'(send(q, 64));
    wait_used_done();
    void'(send(first_queue + 3, 64));
    wait_used_done();
    void'(send(parked, 64));
    wait_taken(400, "while a packet parked");
    wait_cycles(20);
    for (int q = first_holder; q < first_holder + 4; q++)
      holders.push_back(send(q, 64));
    wait_items_done(holders, 400, "their first beat, beside a parked packet");
    wait_cycles(40);
    late = send(first_queue + 3, 64);
    wait_items_done('{late}, 400, "its first beat, beside a parked packet");
    wait_cycles(timeout + 100);
    hold_queue[parked] = 0;
    wait_used_done();
    wait_interrupts();
  endtask

  // A queue holds two used descriptors, and its third reaches its coalescing
  // count of 3, so all three are released at once. The third comes right
  // behind a descriptor of another queue that starts the next 64-byte block
  // of its ring, so it cannot join its queue's slot and waits at the head of
  // the intake queue until that slot has been written. The packets are of
  // one beat each, so the third is in the intake queue by then. A parked
  // packet keeps staging from running empty, so only the count releases the
  // three.
  task automatic count_behind(int parked, int other, int queue);
    tx_item held[$];
    tx_item crossing;
    tx_item third;
    longint start;
    empty_window(parked);
    repeat (2)
      void'(send(other, 40));
    wait_used_done();
    wait_interrupts();
    void'(send(parked, 64));
    wait_taken(400, "while a packet parked");
    wait_cycles(40);
    repeat (2)
      held.push_back(send(queue, 40));
    held.push_back(send(other, 3000));
    wait_items_done(held, 400, "their first beat, beside a parked packet");
    wait_cycles(20);
    crossing = send(other, 40);
    third = send(queue, 40);
    wait_items_done('{crossing, third}, 400, "their first beat, beside a parked packet");
    start = cycle;
    while (third.packet.outcome != O_USED && cycle - start <= 64)
      @(tick_done);
    if (third.packet.outcome != O_USED)
      fail($sformatf("queue %0d: used descriptors not written 64 cycles after three were held against a coalescing count of 3",
                     queue));
    hold_queue[parked] = 0;
    wait_used_done();
    wait_interrupts();
  endtask

  // Queues of the park cases, set up in this order: from first on, count,
  // ring size, coalescing count and timeout, wait units, ring offset (-1 at
  // random)
  typedef struct {
    int first;
    int count;
    int size;
    int coal_count;
    int coal_timeout;
    int wait_units;
    int ring_offset;
  } queue_setup;

  // Park cases, on queues 100 and up
  task automatic park_cases();
    longint downgrades = model.downgrades;
    queue_setup setups[$] = '{
      '{100, 6, 64, 8, 400, 16'hFFFF, -1},
      '{110, 3, 64, 8, 400, 16'hFFFF, 0},
      '{115, 2, 64, 8, 400, 16'hFFFF, -1},
      '{120, cache_entries, 64, 8, 400, 16'hFFFF, 0},
      '{130, 2, 64, 8, 400, 16'hFFFF, -1},
      '{134, 3, 64, 8, 400, 16'hFFFF, -1},
      '{140, 4, 64, 8, 3000, 16'hFFFF, -1},
      '{150, cache_entries - 2, 64, 8, 400, 16'hFFFF, 0},
      '{170, 1, 64, 8, 400, 16'hFFFF, -1},
      '{171, 1, 64, 8, 400, 50, -1},
      '{172, 1, 64, 8, 400, 8, -1},
      '{176, 3, 64, 8, 400, 16'hFFFF, -1},
      '{180, cache_entries, 64, 8, 400, 16'hFFFF, -1},
      '{200, 1, 64, 8, 400, 12, -1},
      '{220, 2, 16, 4, 200, 12, -1},
      '{210, 1, 16, 1, 0, 16'hFFFF, 0},
      '{230, 4, 64, 8, 400, 16'hFFFF, -1},
      '{234, 1, 64, 1, 0, 16'hFFFF, -1},
      '{222, 7, 64, 8, 400, 16'hFFFF, 0},
      '{235, 1, 64, 1, 0, 16'hFFFF, -1},
      '{236, 6, 64, 8, 400, 16'hFFFF, -1},
      '{252, 4, 64, 8, 400, 16'hFFFF, -1},
      '{242, 2, 64, 8, 400, 16'hFFFF, -1},
      '{213, 4, 64, 8, 300, 16'hFFFF, 0},
      '{244, 8, 64, 8, 300, 16'hFFFF, 0},
      '{160, 5, 64, 8, 300, 16'hFFFF, 0},
      '{166, 2, 64, 8, 600, 16'hFFFF, 0},
      '{168, 1, 64, 3, 600, 16'hFFFF, 0},
      '{211, 2, 64, 8, 400, 16'hFFFF, -1},
      '{201, 7, 64, 8, 400, 16'hFFFF, -1}
    };
    void'($value$plusargs("case=%s", park_case));
    dma_latency = 24;
    foreach (setups[i])
      for (int q = setups[i].first; q < setups[i].first + setups[i].count; q++)
        setup_queue(q, setups[i].size, 2048, 2048, 0, setups[i].coal_count, setups[i].coal_timeout,
                    setups[i].wait_units, -1, setups[i].ring_offset);
    wait_doorbells();
    if (park_selected("passed"))
      park_passed(100, 101);
    if (park_selected("behind"))
      park_behind(100, 101);
    if (park_selected("chosen"))
      park_chosen(102, 101, 103);
    if (park_selected("full"))
      park_full(100, 105);
    if (park_selected("disabled"))
      park_disabled(110);
    if (park_selected("reset"))
      park_reset(111);
    if (park_selected("error"))
      park_error(112);
    if (park_selected("timeout"))
      park_timeout(113, 16);
    if (park_selected("empty"))
      park_empty(114);
    if (park_selected("timeout_pair"))
      park_timeout_pair(117, 118, 4);
    if (park_selected("entries"))
      park_entries(120, 115, 116);
    if (park_selected("replayed"))
      park_replayed(130, 131);
    if (park_selected("replayed_timeout"))
      park_replayed_timeout(132, 131, 16);
    if (park_selected("place"))
      park_place(133);
    if (park_selected("commands"))
      park_commands(134, 135, 136);
    if (park_selected("reset_early"))
      park_reset_early(137, 131);
    if (park_selected("staging_gaps"))
      staging_gaps(140);
    if (park_selected("staging_parked"))
      staging_parked(141, 142, 143);
    if (park_selected("config_evict"))
      config_evict(150, 170, 171, 176, 4, 50);
    if (park_selected("config_uncached"))
      config_uncached(172, 180, 175, 8);
    if (park_selected("deadline_race"))
      deadline_race(200, 12);
    if (park_selected("park_random"))
      park_random(220, 12, 20000);
    if (park_selected("reset_parked"))
      reset_parked(210, 211, 212);
    if (park_selected("park_latency"))
      park_latency(230, 4, 234);
    if (park_selected("park_latency_seven"))
      park_latency(222, 7, 235);
    if (park_selected("park_age"))
      park_age(236, 1, 240, 241, 0, 0);
    if (park_selected("park_age_high"))
      park_age(252, 11, 242, 243, 0, 0);
    if (park_selected("park_age_middle"))
      park_age(201, 6, 206, 207, 205, 5);
    if (park_selected("hold_expired"))
      hold_expired(244, 245, 300);
    if (park_selected("coal_expired"))
      coal_expired(160, 161, 213, 300);
    if (park_selected("count_behind"))
      count_behind(166, 167, 168);
    quiesce();
    wait_interrupts();
    settle();

    // The packets that may be dropped make their queue's buffers
    // unpredictable, once
    if (model.downgrades - downgrades != (park_selected("place") ? 1 : 0))
      fail($sformatf("bench: %0d packets in the park cases were sent without their buffers announced, last on queue %0d",
                     model.downgrades - downgrades, model.downgrade_queue));
    check_counters();
    for (int q = 100; q < 106; q++)
      check_qstate(q);
    for (int q = 110; q < 119; q++)
      check_qstate(q);
    for (int q = 120; q < 120 + cache_entries; q++)
      check_qstate(q);
    for (int q = 130; q < 138; q++)
      check_qstate(q);
    for (int q = 140; q < 144; q++)
      check_qstate(q);
    for (int q = 150; q < 150 + cache_entries - 2; q++)
      check_qstate(q);
    for (int q = 170; q < 173; q++)
      check_qstate(q);
    for (int q = 176; q < 179; q++)
      check_qstate(q);
    for (int q = 180; q < 180 + cache_entries; q++)
      check_qstate(q);
    for (int q = 200; q < 208; q++)
      check_qstate(q);
    for (int q = 220; q < 222; q++)
      check_qstate(q);
    for (int q = 210; q < 213; q++)
      check_qstate(q);
    for (int q = 222; q < 236; q++)
      if (q != 229)
        check_qstate(q);
    for (int q = 236; q < 244; q++)
      check_qstate(q);
    for (int q = 252; q < 256; q++)
      check_qstate(q);
    for (int q = 213; q < 217; q++)
      check_qstate(q);
    for (int q = 244; q < 252; q++)
      check_qstate(q);
    for (int q = 160; q < 169; q++)
      if (q != 165)
        check_qstate(q);
  endtask

  // Staging held by parked packets

  // Packets of one queue, parked behind its held read, take 127 of the 128
  // staging beats. A 1,910-byte packet of a queue with buffers comes right
  // behind them, so its first beat takes the last free beat and it is
  // admitted. The held read returns 20 cycles after that beat. Every packet
  // must then be written, or a parked one dropped on its wait timeout, and
  // rx_tready must be 1 again. The last parked packet's first beat comes at
  // most 127 cycles after the first one's, its loop 4 cycles later, and its
  // timeout runs out at most (QWAIT + 1) x 16 cycles after that. The bound
  // adds 256 cycles for the drops and the 30 beats of the packet behind.
  task automatic staging_full(int parked_queue, int queue, int buffer, int fill, int lengths[$]);
    tx_item parked[$];
    tx_item later;
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    longint start;
    longint limit;
    longint released;
    longint returned = -1;
    int units = 100;
    int beats = 0;
    int unwritten = 0;
    bit open = 1;
    bit ready;

    wait_packets_done();
    hold_queue[parked_queue] = 1;
    setup_queue(parked_queue, 64, buffer, buffer, 0, 8, 400, units, fill, 0);
    model.queues[parked_queue].strict_wanted = 0;
    model.queues[parked_queue].strict        = 0;
    wait_doorbells();
    wait_reads_returned(queue);
    if (latest_read[parked_queue] == null) begin
      fail($sformatf("bench: queue %0d sent no read to hold", parked_queue));
      return;
    end
    read_counter(CNT_DROP_TIMEOUT, timeouts_before);

    // Parked packets, then the packet that takes the last beat
    start = cycle;
    foreach (lengths[i]) begin
      parked.push_back(send(parked_queue, lengths[i], K_MAY_DROP));
      beats = beats + (lengths[i] + 63) / 64;
    end
    later = send(queue, 1910);
    if (beats != 127)
      fail($sformatf("bench: %0d beats parked, expected 127", beats));
    while (later.packet.ingress_cycle < 0 && cycle - start <= beats + 100)
      @(tick_done);
    wait_cycles(20);
    hold_queue[parked_queue] = 0;
    released = cycle;

    limit = start + 127 + 4 + 16 * (units + 1) + 256;
    while (open && cycle <= limit) begin
      @(tick_done);
      if (returned < 0 && !(cpl_busy && cpl_current.queue == parked_queue)) begin
        returned = cycle;
        foreach (reads[i])
          if (reads[i].queue == parked_queue)
            returned = -1;
      end
      open = !(later.packet.outcome inside {O_COMPLETE, O_USED}) || !seen_rx_tready;
      foreach (parked[i])
        if (!(parked[i].packet.outcome inside {O_COMPLETE, O_USED}))
          open = 1;
    end
    ready = seen_rx_tready;
    foreach (parked[i])
      if (!(parked[i].packet.outcome inside {O_COMPLETE, O_USED}))
        unwritten = unwritten + 1;
    read_counter(CNT_DROP_TIMEOUT, timeouts_after);
    if (trace)
      $display("TRACE queue %0d: %0d parked packets from cycle %0d, the packet behind from %0d with %0d of its beats taken, read released at %0d and returned at %0d, done at %0d",
               parked_queue, parked.size(), parked[0].packet.ingress_cycle, later.packet.ingress_cycle,
               tx_current == later ? tx_beat : later.beats, released, returned, cycle);

    if (!ready)
      fail($sformatf("rx_tready still 0 %0d cycles after the first of %0d packets of queue %0d parked in %0d staging beats, their read returned",
                     limit - start, parked.size(), parked_queue, beats));
    if (!(later.packet.outcome inside {O_COMPLETE, O_USED}))
      fail($sformatf("packet of queue %0d (1,910 bytes, first beat at cycle %0d on the last free staging beat) not written by cycle %0d",
                     queue, later.packet.ingress_cycle, limit));
    if (timeouts_after - timeouts_before != 32'(unwritten)) begin
      fail($sformatf("%0d of %0d parked packets of queue %0d not written by cycle %0d, while CNT_DROP_TIMEOUT went up by %0d",
                     unwritten, parked.size(), parked_queue, limit, timeouts_after - timeouts_before));
      return;
    end

    // Drops on the wait timeout, now known
    foreach (parked[i])
      if (parked[i].packet.outcome == O_PENDING)
        model.drop_first(parked[i].packet, "");
    wait_packets_done();
  endtask

  // One packet of 127 beats, and sixteen of 7 to 9 beats, which fill the
  // park table as built
  task automatic staging_cases(int first_parked, int queue);
    int beats[$] = '{9, 8, 7, 9, 8, 7, 9, 8, 7, 8, 8, 8, 8, 8, 8, 7};
    int lengths[$];
    void'($value$plusargs("case=%s", park_case));
    foreach (beats[i])
      lengths.push_back(64 * beats[i] - (13 * i) % 60);
    setup_queue(queue, 64, 2048, 2048, 0, 8, 400);
    wait_doorbells();
    if (park_selected("staging_full_one"))
      staging_full(first_parked, queue, 9300, 1, '{8106});
    if (park_selected("staging_full_many"))
      staging_full(first_parked + 1, queue, 2048, 64, lengths);
  endtask

  // QSTATE.BUSY with a packet waiting before the run tracker's loop

  // Queue a's packet takes its window of four 100-byte buffers and waits
  // in mid-packet for held reads, so the scatter holds it. Behind it come
  // one-beat packets of four other queues, as many as ahead, and then
  // packet P of queue b, which waits wherever they leave it: in the command
  // queue, the packet queue, the ingress or its port register. Queue b is
  // disabled, and its QSTATE is read until BUSY reads 0, with queue a's
  // reads released after four reads of 1. BUSY must read 1 while those
  // reads are held, since P cannot leave then. With four or more packets
  // ahead the command queue is full, so P reaches the loop after the
  // disable and must be dropped; with fewer it may be admitted first.
  // Queue b is then reset and given a new ring, where nothing of P may be
  // written. Taken is 0 when P was not taken at ingress.
  task automatic busy_waiting(int queue_a, int queue_b, int first_other, int ahead, output bit taken);
    tx_item item;
    csr_request request;
    longint start;
    int busy_reads = 0;
    bit busy = 1;
    bit held;

    wait_reads_returned(queue_a);
    for (int q = first_other; q < first_other + 4; q++)
      wait_reads_returned(q);
    hold_queue[queue_a] = 1;
    void'(send(queue_a, 1000));
    start = cycle;
    while (!model.queues[queue_a].active && cycle - start <= 400)
      @(tick_done);
    if (!model.queues[queue_a].active) begin
      fail($sformatf("bench: queue %0d packet not started", queue_a));
      return;
    end
    wait_cycles(30);

    for (int i = 0; i < ahead; i++)
      void'(send(first_other + i % 4, 64));
    item = send(queue_b, 64);
    start = cycle;
    while (item.packet.ingress_cycle < 0 && cycle - start <= ahead + 100)
      @(tick_done);
    taken = item.packet.ingress_cycle >= 0;
    if (!taken) begin
      if (trace)
        $display("TRACE queue %0d: packet not taken at ingress behind %0d packets", queue_b, ahead);
      hold_queue[queue_a] = 0;
      wait_packets_done();
      return;
    end
    if (ahead >= 4)
      item.packet.kind = K_PARK_DISABLED;
    wait_cycles(40);
    set_enable(queue_b, 0);

    // BUSY polled, queue a's reads released after four reads of 1
    start = cycle;
    while (busy) begin
      held = hold_queue[queue_a];
      request = csr_port::read(qreg(queue_b, QSTATE), '0, '0, OKAY);
      while (!request.done)
        @(tick_done);
      busy = request.read_data[24];
      if (busy) begin
        busy_reads = busy_reads + 1;
        if (busy_reads == 4)
          hold_queue[queue_a] = 0;
      end else if (held) begin
        fail_late($sformatf("queue %0d: QSTATE.BUSY reads 0 (QSTATE %h) while its packet %0d, taken at ingress behind %0d packets of other queues, waits for the scatter held by queue %0d",
                            queue_b, request.read_data, item.packet.index, ahead, queue_a));
      end else if (item.packet.outcome inside {O_WRITING, O_COMPLETE}) begin
        fail_late($sformatf("queue %0d: QSTATE.BUSY reads 0 (QSTATE %h) before the used descriptor of its packet %0d was taken",
                            queue_b, request.read_data, item.packet.index));
      end
      if (cycle - start > 4000) begin
        fail($sformatf("queue %0d: QSTATE.BUSY still 1 after 4000 cycles", queue_b));
        return;
      end
    end
    if (trace)
      $display("TRACE cycle %0d queue %0d: BUSY read 1 %0d times, packet %0d taken at %0d behind %0d packets, outcome %0d",
               cycle, queue_b, busy_reads, item.packet.index, item.packet.ingress_cycle, ahead, item.packet.outcome);
    if (item.packet.outcome == O_PENDING) begin
      item.packet.kind = K_PARK_DISABLED;
      model.drop_first(item.packet, "");
    end

    // Reset, new ring, and queue a's packet finished
    csr_write(qreg(queue_b, QCMD), 32'h1);
    csr_sync();
    take_back(queue_b);
    setup_queue(queue_b, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, -1, 'h1000 * (ahead + 1));
    wait_doorbells();
    hold_queue[queue_a] = 0;
    wait_packets_done();
    repeat (2)
      send_covered(queue_b, 64);
    wait_used_done();
    report_late();
  endtask

  // The report's four packets ahead first, then every other count of
  // packets ahead until P is no longer taken at ingress
  task automatic busy_cases(int queue_a, int queue_b, int first_other);
    bit taken = 1;
    void'($value$plusargs("case=%s", park_case));
    setup_queue(queue_a, 16, 100, 100, 0, 1, 400, 200, -1, 0);
    setup_queue(queue_b, 16, 2048, 2048, 0, 8, 400, 16'hFFFF, -1, 0);
    for (int q = first_other; q < first_other + 4; q++)
      setup_queue(q, 64, 2048, 2048, 0, 8, 400);
    wait_doorbells();
    if (park_selected("busy_waiting")) begin
      busy_waiting(queue_a, queue_b, first_other, 4, taken);
      if (!taken)
        fail($sformatf("bench: packet of queue %0d not taken at ingress behind 4 packets", queue_b));
    end
    if (park_selected("busy_places"))
      for (int ahead = 0; ahead <= 40 && taken; ahead++)
        if (ahead != 4)
          busy_waiting(queue_a, queue_b, first_other, ahead, taken);
  endtask

  // Rings smaller than the window

  // A ring of size descriptors at a 64-byte aligned base. Its first lap is
  // posted at offset 40 of each buffer slot and every later lap at offset
  // 0, so a write into a buffer of the first lap after the driver took it
  // back is seen. Another queue's packet stays parked, so staging is never
  // empty and the used descriptors of the first lap are held. The
  // doorbell's read fills the window. Reads that start in the second lap
  // are held, and every other read returns at once, while the ring still
  // holds the first lap. One-buffer packets take the first lap. The parked
  // packet is then released, so the used descriptors are written, the
  // driver posts the second lap and rings, and the held reads return. Every
  // read must stay within one ring size of the head, and every packet must
  // be written into a buffer of the current lap.
  task automatic small_ring(int queue, int size, int parked_queue);
    tx_item parked;
    tx_item items[$];
    longint start;

    empty_window(parked_queue);
    parked = send(parked_queue, 64);
    wait_sent();
    wait_cycles(20);

    setup_queue(queue, size, 2048, 2048, 0, 64, 3000, 16'hFFFF, 0, 0);
    wait_doorbells();
    driver_on[queue] = 0;
    read_order_queue[queue] = 1;
    read_bound_queue[queue] = 1;
    for (int p = 0; p < size; p++)
      model.post(queue, buffer_slot(queue, p) + 64'd40, 32'd2048, 16'h0);
    hold_from[queue] = size;
    hold_to[queue] = 2 * size;
    doorbell(queue);
    wait_cycles(40);

    // First lap taken, used descriptors held
    for (int i = 0; i < size; i++)
      items.push_back(send(queue, 64));
    wait_items_done(items, 400, "their first beat, with the first lap in the window");
    wait_cycles(60);

    // Second lap posted once the first is back
    hold_queue[parked_queue] = 0;
    wait_items_done('{parked}, 400, "its held read returned");
    start = cycle;
    while (model.queues[queue].reclaimed_total < size) begin
      void'(model.reclaim(queue));
      @(tick_done);
      if (cycle - start > 400) begin
        fail($sformatf("queue %0d: used descriptors of the first lap not written 400 cycles after staging emptied", queue));
        return;
      end
    end
    for (int p = 0; p < size; p++)
      post_buffer(queue);
    doorbell(queue);
    hold_to[queue] = 0;
    release_held(queue);
    post_target[queue] = size;
    driver_on[queue] = 1;

    for (int i = 0; i < 3 * size + 2; i++)
      send_covered(queue, 64);
    wait_packets_done();
    report_late();
  endtask

  task automatic small_rings(int first_queue, int parked_queue);
    int sizes[$] = '{2, 1, 3};
    void'($value$plusargs("case=%s", park_case));
    setup_queue(parked_queue, 64, 2048, 2048, 0, 8, 400);
    wait_doorbells();
    foreach (sizes[i])
      if (park_selected($sformatf("small_ring_%0d", sizes[i])))
        small_ring(first_queue + i, sizes[i], parked_queue);
  endtask

  task automatic run_park();
    max_cycles = 200000;
    dma_latency = 24;
    bench_start();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "basic":    run_basic();
      "rings":    run_rings();
      "fetch":    run_fetch();
      "cache":    run_cache();
      "msix":     run_msix();
      "random":   run_random();
      "resets":   run_resets();
      "csr":      run_csr();
      "refills":  run_refills();
      "queue_reset": run_queue_reset();
      "park":     run_park();
      default:    fail($sformatf("no run named %s", test_name));
    endcase

    // The park cases close the queue reset run, or run alone. Verilator
    // inlines every task into its process, so the cases run in a fork of
    // their own, which becomes a second function that compiles beside the
    // one holding the other runs.
    if (test_name == "queue_reset" || test_name == "park")
      fork
        park_cases();
      join
    csr_sync();
    wait_cycles(2);
    $display("SUMMARY packets %0d used %0d drops %0d %0d %0d %0d (%0d empty or timeout) write beats %0d MSI-X %0d random %h",
             model.sent_base + model.sent.size(), model.expect_count[CNT_RX_PACKETS],
             model.expect_count[CNT_DROP_LENGTH], model.expect_count[CNT_DROP_DISABLED],
             model.expect_count[CNT_DROP_EMPTY], model.expect_count[CNT_DROP_TIMEOUT], model.expect_either,
             model.write_beats, model.msix_taken, random.state);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors.size() == 0)
      $display("BENCH PASS");
    else
      report_errors();
    $finish;
  endtask

endmodule
