// Transfer records of the vrx testbench's host agents
package vrx_tb_pkg;
  import vrx_ref_pkg::*;

  typedef class csr_request;

  // One packet on the ingress stream
  class tx_item;
    vrx_packet    packet;
    int           kind_override;
    int           beats;
    byte unsigned beat_bytes[];

    // Idle cycles of rx_tvalid between beats, drawn from 0 to gap_max
    int           gap_max;
    int           gap_left;

    // A checked register read queued before the packet, which must be
    // answered before the packet's first beat
    csr_request   read_before;

    function new(vrx_packet packet, int beats);
      this.packet        = packet;
      this.kind_override = -1;
      this.beats         = beats;
      this.beat_bytes    = new[beats * 64];
      this.read_before   = null;
      this.gap_max       = 0;
      this.gap_left      = 0;
    endfunction

    // A packet with random bytes. Beats other than ceil(length / 64) model an
    // early or late rx_tlast, and bytes past an early end are expected as 0.
    static function tx_item build(vrx_random random, int queue, int length, int beats);
      vrx_packet packet = new(0, queue, length);
      int stream_beats = beats >= 0 ? beats : (length + 63) / 64;
      tx_item item;
      if (stream_beats == 0)
        stream_beats = 1;
      item = new(packet, stream_beats);
      packet.data = new[length];
      foreach (item.beat_bytes[i])
        item.beat_bytes[i] = 8'(random.next());
      for (int i = 0; i < length; i++)
        packet.data[i] = (i < 64 * stream_beats) ? item.beat_bytes[i] : 8'h00;
      packet.mismatch = (length > 0 && length <= MAX_LENGTH && stream_beats != (length + 63) / 64);
      return item;
    endfunction
  endclass

  // One AXI4-Lite access; a write may carry a read issued in the same cycle
  class csr_request;
    bit          write;
    bit          read;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [15:0] read_address;
    int          doorbell_queue;
    int          epoch;

    // Expected answer, checked when it comes
    bit          check_write;
    logic [1:0]  expect_write_resp;
    bit          check_read;
    logic [1:0]  expect_read_resp;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;

    // A read of state that packets change, so later packets wait for it
    bit          ordered;

    bit          done;
    bit          aborted;
    bit          write_done;
    bit          read_done;
    bit          read_before_write;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    longint      start_cycle;
    longint      end_cycle;

    function new();
      write          = 0;
      read           = 0;
      write_address  = '0;
      write_data     = '0;
      write_strobe   = 4'hF;
      read_address   = '0;
      doorbell_queue = -1;
      epoch          = 0;
      check_write    = 0;
      expect_write_resp = '0;
      check_read     = 0;
      expect_read_resp = '0;
      expect_value   = '0;
      expect_mask    = '0;
      ordered        = 0;
      done           = 0;
      aborted        = 0;
      write_done     = 0;
      read_done      = 0;
      read_before_write = 0;
      write_resp     = '0;
      read_resp      = '0;
      read_data      = '0;
      start_cycle    = -1;
      end_cycle      = -1;
    endfunction
  endclass

  // One DMA read taken from the block, or a completion the bench injects
  class read_item;
    int          queue;
    int          tag;
    logic [63:0] address;
    int          length;
    longint      due;
    longint      taken;
    bit          error;
    bit          unexpected;
    bit          held;

    // Younger than a descriptor that an older read found unavailable, so
    // the block discards it
    bit          stale;

    // Ring total of the first descriptor and the available prefix returned,
    // for the read order check
    longint      first_total;
    int          available;

    function new();
      queue      = 0;
      tag        = 0;
      address    = '0;
      length     = 0;
      due        = 0;
      taken      = 0;
      error      = 0;
      unexpected = 0;
      held       = 0;
      stale      = 0;
      first_total = 0;
      available  = 0;
    endfunction
  endclass


  // Queue of AXI4-Lite accesses, served in order by the master in the bench
  class csr_port;
    static csr_request queue[$];
    static csr_request last;
    static csr_request last_ordered;
    static int         epoch;

    static function csr_request push(csr_request request);
      request.epoch = epoch;
      queue.push_back(request);
      last = request;
      if (request.ordered)
        last_ordered = request;
      return request;
    endfunction

    // Counters and QSTATE change with packets
    static function bit packet_state(logic [15:0] address);
      int offset = int'(address & ~16'h3) - int'(QREG_BASE);
      if (address >= REG_COUNTER && address < REG_COUNTER + 16'(4 * COUNTERS))
        return 1;
      return offset >= 0 && offset < QUEUES * QREG_STRIDE && offset % QREG_STRIDE == QSTATE;
    endfunction

    static function void write(logic [15:0] address, logic [31:0] data, logic [1:0] expect_resp,
                               logic [3:0] strobe);
      csr_request request = new();
      request.write             = 1;
      request.write_address     = address;
      request.write_data        = data;
      request.write_strobe      = strobe;
      request.check_write       = 1;
      request.expect_write_resp = expect_resp;
      void'(push(request));
    endfunction

    static function csr_request read(logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                                     logic [1:0] expect_resp);
      csr_request request = new();
      request.read             = 1;
      request.read_address     = address;
      request.check_read       = 1;
      request.expect_read_resp = expect_resp;
      request.expect_value     = value;
      request.expect_mask      = mask;
      request.ordered          = mask != 0 && packet_state(address);
      return push(request);
    endfunction

    static function csr_request doorbell(int queue_id);
      csr_request request = new();
      request.write          = 1;
      request.write_address  = REG_DOORBELL;
      request.write_data     = 32'(queue_id);
      request.doorbell_queue = queue_id;
      request.check_write    = 1;
      return push(request);
    endfunction

    static function logic [15:0] qreg(int queue_id, int offset);
      return QREG_BASE + 16'(queue_id * QREG_STRIDE + offset);
    endfunction

    // Ring, configuration and enable of one queue
    static function void configure(int queue_id, logic [63:0] base, int size, int vector,
                                   int coal_count, int coal_timeout, int wait_units);
      write(qreg(queue_id, QBASE_LO), base[31:0], 2'b00, 4'hF);
      write(qreg(queue_id, QBASE_HI), base[63:32], 2'b00, 4'hF);
      write(qreg(queue_id, QSIZE), 32'(size), 2'b00, 4'hF);
      write(qreg(queue_id, QCOAL), {16'(coal_timeout), 8'd0, 8'(coal_count)}, 2'b00, 4'hF);
      write(qreg(queue_id, QWAIT), 32'(wait_units), 2'b00, 4'hF);
      write(qreg(queue_id, QCTRL), {5'd0, 11'(vector), 15'd0, 1'b1}, 2'b00, 4'hF);
    endfunction

    // Ring state of an enabled queue whose buffers were all announced. BUSY
    // and the bits above it are checked only when the queue is idle.
    static function void check_state(vrx_ref_model model, int queue_id, bit expect_error, bit idle);
      vrx_queue_model queue_model = model.queues[queue_id];
      longint available = queue_model.posted_total - queue_model.next_total;

      // A ring of fewer than four descriptors is read no further than one
      // ring size ahead of the head
      int window = queue_model.size < 4 ? queue_model.size : 4;
      int fill = available > window ? window : int'(available);
      bit empty = available < window;
      logic [31:0] expected;
      if (queue_model.doorbell_ack_total < 0) begin
        fill  = 0;
        empty = 1;
      end
      expected = {8'd0, 1'b0, expect_error, 1'b0, empty, 1'b0, 3'(fill), queue_model.wrap_of(queue_model.next_total),
                  15'(queue_model.position_of(queue_model.next_total))};
      void'(read(qreg(queue_id, QSTATE), expected,
                 (expect_error ? 32'hFF60_FFFF : 32'hFF7F_FFFF) & (idle ? 32'hFFFF_FFFF : 32'hF0FF_FFFF), 2'b00));
    endfunction

    // Drops that may have gone to either of CNT_DROP_EMPTY and
    // CNT_DROP_TIMEOUT are checked on the pair, once both reads are answered
    static csr_request either_reads[$];
    static longint     either_floor[$];
    static longint     either_total[$];

    static function void check_counters(vrx_ref_model model);
      for (int i = 0; i < COUNTERS; i++) begin
        csr_request request;
        bit pair = model.expect_either != 0 && (i == CNT_DROP_EMPTY || i == CNT_DROP_TIMEOUT);
        request = read(REG_COUNTER + 16'(4 * i), 32'(model.counter(i)), pair ? '0 : '1, 2'b00);
        if (pair) begin
          request.ordered = 1;
          last_ordered = request;
          either_reads.push_back(request);
          either_floor.push_back(model.counter(i));
        end
      end
      if (model.expect_either != 0)
        either_total.push_back(model.counter(CNT_DROP_EMPTY) + model.counter(CNT_DROP_TIMEOUT) + model.expect_either);
    endfunction

    // Each counter of the pair at least what is sure, and together exactly
    // the drops expected
    static function string check_either();
      string text = "";
      if (either_reads.size() < 2 || !either_reads[0].done || !either_reads[1].done)
        return text;
      if (!either_reads[0].aborted && !either_reads[1].aborted && either_reads[1].epoch == epoch) begin
        longint empty = longint'(either_reads[0].read_data);
        longint timeout = longint'(either_reads[1].read_data);
        if (empty < either_floor[0] || timeout < either_floor[1] || empty + timeout != either_total[0])
          text = $sformatf("CNT_DROP_EMPTY %0d and CNT_DROP_TIMEOUT %0d, expected at least %0d and %0d and %0d together",
                           empty, timeout, either_floor[0], either_floor[1], either_total[0]);
      end
      repeat (2) begin
        void'(either_reads.pop_front());
        void'(either_floor.pop_front());
      end
      void'(either_total.pop_front());
      return text;
    endfunction
  endclass

endpackage
