-- Ring protocol of one receive queue between the driver, the DMA engine and the block
--
-- Each operation of the run tracker's loop is one atomic rule. So are a
-- request for more buffers with its answer, a timeout with its rollback and
-- each register access, because the scatter never times out with a request
-- unanswered and nothing else can come between the halves. Left out: the
-- loop's timing, the speculative window read and the context cache (all in the
-- pipeline model), a second queue, failed reads and faulty descriptors, byte
-- lengths (every buffer holds one unit, so a packet of n units needs n
-- buffers), the merging of used descriptors into one beat, the coalescing
-- count and timer (an interrupt may be raised at any time after a used
-- descriptor), more than one interrupt on its way at a time, and packets that
-- the loop drops, which change no queue state. The ring has two descriptors,
-- fewer than the window, and two read generations stand for the block's four.

const
  RING_SIZE : 2;
  RING_LANE : 2;
  WINDOW : 4;
  SEQ_COUNT : 8;
  GEN_COUNT : 2;
  ID_COUNT : 4;
  MAX_LENGTH : 3;
  MAX_PACKETS : 2;
  WRITE_DEPTH : 2;

type
  position_t : 0..RING_SIZE-1;
  step_t : 0..2*WINDOW;
  slot_t : 0..WINDOW-1;
  fill_t : 0..WINDOW;
  seq_t : 0..SEQ_COUNT-1;
  gen_t : 0..GEN_COUNT-1;
  id_t : 0..ID_COUNT-1;
  length_t : 1..MAX_LENGTH;
  part_t : 0..MAX_LENGTH-1;
  count_t : 0..MAX_LENGTH;
  packet_index_t : 0..MAX_PACKETS-1;
  packet_count_t : 0..MAX_PACKETS;
  write_index_t : 0..WRITE_DEPTH-1;
  write_count_t : 0..WRITE_DEPTH;

  -- host memory and driver

  descriptor_t : record
    id : id_t;
    avail : boolean;
    used : boolean;
  end;

  owner_t : enum { driver_held, device_held, returned };

  content_t : record
    part : part_t;
    buffers : count_t;
  end;

  driver_mode_t : enum { stopped, active, stopping };

  -- block

  slot_word_t : record
    id : id_t;
    seq : seq_t;
  end;

  queue_t : record
    enable : boolean;
    seq : seq_t;
    fill : fill_t;
    position : position_t;
    wrap : boolean;
    inflight : boolean;
    gen : gen_t;
    doorbell : boolean;
    empty : boolean;
    open : boolean;
    run_seq : seq_t;
    run_position : position_t;
    run_wrap : boolean;
    window : array[slot_t] of slot_word_t;
  end;

  buffer_t : record
    id : id_t;
    position : position_t;
  end;

  buffer_list_t : array[part_t] of buffer_t;

  command_t : record
    length : length_t;
    count : count_t;
    buffers : buffer_list_t;
    complete : boolean;
    first_position : position_t;
    first_wrap : boolean;
    header_buffers : count_t;
    written : count_t;
    rewritten : boolean;
  end;

  refill_t : record
    valid : boolean;
    gen : gen_t;
    position : position_t;
    wrap : boolean;
    seq : seq_t;
    count : fill_t;
  end;

  read_t : record
    busy : boolean;
    seq : seq_t;
    count : fill_t;
    found : fill_t;
    ids : array[slot_t] of id_t;
  end;

  write_kind_t : enum { payload_write, rewrite_write, used_write };

  write_t : record
    kind : write_kind_t;
    position : position_t;
    id : id_t;
    content : content_t;
    wrap : boolean;
    buffers : count_t;
    announced : boolean;
  end;

var
  -- host memory
  ring : array[position_t] of descriptor_t;
  owner : array[position_t] of owner_t;
  posted_id : array[position_t] of id_t;
  content : array[position_t] of content_t;

  -- driver
  driver_mode : driver_mode_t;
  driver_position : position_t;
  driver_wrap : boolean;
  driver_used_position : position_t;
  driver_used_wrap : boolean;
  next_id : id_t;
  posted_since_doorbell : boolean;
  reset_done : boolean;

  -- where the next used descriptor must land
  expected_used_position : position_t;
  expected_used_wrap : boolean;

  -- run tracker
  queue : queue_t;
  refill : refill_t;

  -- descriptor fetch and DMA reads, one tag per generation
  reads : array[gen_t] of read_t;
  issued_gen : gen_t;

  -- scatter
  commands : array[packet_index_t] of command_t;
  command_count : packet_count_t;

  -- writeback and tile
  coalesced : boolean;
  interrupt_pending : boolean;
  interrupt_behind : write_count_t;

  -- DMA writes taken but not yet visible, oldest first
  writes : array[write_index_t] of write_t;
  write_count : write_count_t;


-- ring arithmetic

function position_after(p : position_t; n : step_t) : position_t;
begin
  return (p + n) % RING_SIZE;
end;

function wrap_after(p : position_t; w : boolean; n : step_t) : boolean;
begin
  assert n <= RING_SIZE "step past a whole ring";
  if p + n >= RING_SIZE then
    return !w;
  else
    return w;
  endif;
end;

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_COUNT;
end;

-- descriptors from p to the end of its 64-byte block or of the ring
function block_room(p : position_t) : fill_t;
var
  to_block : fill_t;
begin
  to_block := WINDOW - (RING_LANE + p) % WINDOW;
  if RING_SIZE - p < to_block then
    return RING_SIZE - p;
  else
    return to_block;
  endif;
end;

function available(d : descriptor_t; w : boolean) : boolean;
begin
  return d.avail = w & d.used != w;
end;

-- valid slots from the head whose stored sequence number is the expected one
function usable() : fill_t;
var
  n : fill_t;
  s : seq_t;
  stop : boolean;
begin
  n := 0;
  s := queue.seq;
  stop := false;
  while !stop & n < queue.fill do
    if isundefined(queue.window[s % WINDOW].seq) then
      stop := true;
    elsif queue.window[s % WINDOW].seq != s then
      stop := true;
    else
      n := n + 1;
      s := next_seq(s);
    endif;
  end;
  return n;
end;


-- queue state

-- Slots outside the window are written again before they are counted, so
-- the model forgets their old contents.
procedure forget_idle_slots();
var
  s : seq_t;
begin
  s := (queue.seq + queue.fill) % SEQ_COUNT;
  for i := 0 to WINDOW - 1 do
    if i >= queue.fill then
      undefine queue.window[s % WINDOW];
      s := next_seq(s);
    endif;
  end;
end;

-- Sequence numbers and generations count only relative to the window, the
-- reads and the refill, so a queue with none of them starts again at zero.
procedure normalize();
var
  quiet : boolean;
begin
  quiet := queue.fill = 0 & !queue.open & !queue.inflight & !refill.valid;
  for g : gen_t do
    quiet := quiet & !reads[g].busy;
  end;
  if quiet then
    queue.seq := 0;
    queue.gen := 0;
    issued_gen := 0;
  endif;
end;

procedure close_run();
begin
  queue.open := false;
  undefine queue.run_seq;
  undefine queue.run_position;
  undefine queue.run_wrap;
end;

-- Take usable buffers from the head until they cover need units.
procedure take_buffers(need : length_t; var count : count_t; var buffers : buffer_list_t;
                       var complete : boolean);
var
  limit : fill_t;
  taken : count_t;
  slot : slot_t;
begin
  limit := usable();
  taken := 0;
  while limit > 0 & taken < need do
    slot := queue.seq % WINDOW;
    assert owner[queue.position] = device_held & posted_id[queue.position] = queue.window[slot].id
      "window buffer is not the driver's buffer at its ring position";
    buffers[count].id := queue.window[slot].id;
    buffers[count].position := queue.position;
    undefine queue.window[slot];
    count := count + 1;
    taken := taken + 1;
    limit := limit - 1;
    queue.fill := queue.fill - 1;
    queue.seq := next_seq(queue.seq);
    queue.wrap := wrap_after(queue.position, queue.wrap, 1);
    queue.position := position_after(queue.position, 1);
  end;
  complete := taken = need;
end;

procedure reset_queue_state();
begin
  queue.seq := 0;
  queue.fill := 0;
  queue.position := 0;
  queue.wrap := true;
  queue.inflight := false;
  queue.gen := 0;
  queue.doorbell := false;
  queue.empty := true;
  undefine queue.window;
  issued_gen := 0;
end;

-- Software resets a queue once QSTATE shows it disabled and not busy. The
-- register read is answered behind every DMA write taken before it, so a
-- queue that is not busy has no write on its way either.
function queue_busy() : boolean;
var
  busy : boolean;
begin
  busy := queue.open | queue.inflight | refill.valid | command_count > 0 | write_count > 0;
  for g : gen_t do
    busy := busy | reads[g].busy;
  end;
  return busy;
end;


-- writes and interrupts

procedure push_write(w : write_t);
begin
  assert write_count < WRITE_DEPTH "write queue overflow";
  writes[write_count] := w;
  write_count := write_count + 1;
end;

procedure check_interrupt();
begin
  for i := 0 to WRITE_DEPTH - 1 do
    if i < write_count then
      assert !(writes[i].kind = used_write & writes[i].announced)
        "MSI-X before its used descriptor is visible";
    endif;
  end;
end;

procedure pop_command();
begin
  for i := 0 to MAX_PACKETS - 2 do
    commands[i] := commands[i + 1];
  end;
  undefine commands[MAX_PACKETS - 1];
  command_count := command_count - 1;
end;


-- reads

-- The DMA engine samples the ring when it takes the request, the earliest
-- that it can. Sampling later only finds more descriptors available.
procedure issue_read(r : refill_t);
var
  n : fill_t;
  stop : boolean;
  p : position_t;
begin
  assert !reads[r.gen].busy "tag reused while its read is outstanding";
  reads[r.gen].busy := true;
  reads[r.gen].seq := r.seq;
  reads[r.gen].count := r.count;
  n := 0;
  stop := false;
  while !stop & n < r.count do
    p := position_after(r.position, n);
    if available(ring[p], r.wrap) then
      reads[r.gen].ids[n] := ring[p].id;
      n := n + 1;
    else
      stop := true;
    endif;
  end;
  reads[r.gen].found := n;
  issued_gen := r.gen;
end;


startstate
begin
  undefine ring;
  for p : position_t do
    ring[p].avail := false;
    ring[p].used := false;
    owner[p] := driver_held;
  end;
  undefine posted_id;
  undefine content;

  driver_mode := stopped;
  driver_position := 0;
  driver_wrap := true;
  driver_used_position := 0;
  driver_used_wrap := true;
  next_id := 0;
  posted_since_doorbell := false;
  reset_done := false;
  expected_used_position := 0;
  expected_used_wrap := true;

  undefine queue;
  queue.enable := false;
  queue.open := false;
  reset_queue_state();
  undefine refill;
  refill.valid := false;
  undefine reads;
  for g : gen_t do
    reads[g].busy := false;
  end;

  undefine commands;
  command_count := 0;

  coalesced := false;
  interrupt_pending := false;
  undefine interrupt_behind;
  undefine writes;
  write_count := 0;
end;


-- driver

rule "driver posts a buffer"
  driver_mode = active & owner[driver_position] = driver_held
==>
begin
  ring[driver_position].id := next_id;
  ring[driver_position].avail := driver_wrap;
  ring[driver_position].used := !driver_wrap;
  owner[driver_position] := device_held;
  posted_id[driver_position] := next_id;
  next_id := (next_id + 1) % ID_COUNT;
  driver_wrap := wrap_after(driver_position, driver_wrap, 1);
  driver_position := position_after(driver_position, 1);
  posted_since_doorbell := true;
end;

-- A doorbell reaches the loop some time after its register write. The
-- driver may ring at any time after posting, which covers that delay, so the
-- model applies the doorbell at the loop at once.
rule "driver rings the doorbell"
  driver_mode = active & posted_since_doorbell
==>
begin
  if queue.inflight then
    queue.doorbell := true;
  else
    queue.empty := false;
  endif;
  posted_since_doorbell := false;
end;

rule "driver takes a used descriptor"
  ring[driver_used_position].avail = driver_used_wrap & ring[driver_used_position].used = driver_used_wrap
==>
var
  first : position_t;
  p : position_t;
  n : count_t;
  found : boolean;
begin
  first := driver_used_position;
  assert owner[first] = returned "used descriptor at a position that the device did not return";

  -- in-order use: the ID names the last buffer
  n := 0;
  found := false;
  while !found & n < RING_SIZE do
    p := position_after(first, n);
    assert owner[p] = returned "used descriptor covers a buffer that was not returned";
    n := n + 1;
    found := posted_id[p] = ring[first].id;
  end;
  assert found "used descriptor names no returned buffer";

  -- header and payload of one packet
  assert content[first].part = 0 "first buffer does not hold the header";
  assert content[first].buffers = n "num_buffers differs from the buffers returned";
  for i := 0 to RING_SIZE - 1 do
    if i < n then
      p := position_after(first, i);
      assert content[p].part = i "buffer holds the wrong part of the packet";
      owner[p] := driver_held;
      undefine content[p];
      undefine posted_id[p];
    endif;
  end;

  undefine ring[first].id;
  driver_used_wrap := wrap_after(first, driver_used_wrap, n);
  driver_used_position := position_after(first, n);
end;

rule "driver enables the queue"
  driver_mode = stopped
==>
begin
  queue.enable := true;
  driver_mode := active;
end;

rule "driver disables the queue"
  driver_mode = active & !reset_done
==>
begin
  queue.enable := false;
  driver_mode := stopping;
end;

-- QCMD.RESET, then the driver lays its ring out again from position 0.
rule "driver resets the queue"
  driver_mode = stopping & !queue.enable & !queue_busy()
==>
begin
  reset_queue_state();
  normalize();

  undefine ring;
  for p : position_t do
    ring[p].avail := false;
    ring[p].used := false;
    owner[p] := driver_held;
  end;
  undefine posted_id;
  undefine content;
  driver_position := 0;
  driver_wrap := true;
  driver_used_position := 0;
  driver_used_wrap := true;
  expected_used_position := 0;
  expected_used_wrap := true;
  next_id := 0;
  posted_since_doorbell := false;
  reset_done := true;
  driver_mode := stopped;
end;


-- run tracker loop

-- A packet may reach the loop at any time with any length. A packet that
-- the loop drops changes no queue state, and a replayed one just waits, so
-- only admissions are rules.
ruleset units : length_t do
  rule "loop admits a packet"
    command_count < MAX_PACKETS & queue.enable & !queue.open & usable() > 0
  ==>
  var
    c : command_t;
  begin
    undefine c;
    c.length := units;
    c.count := 0;
    c.written := 0;
    c.rewritten := false;
    c.first_position := queue.position;
    c.first_wrap := queue.wrap;
    queue.run_seq := queue.seq;
    queue.run_position := queue.position;
    queue.run_wrap := queue.wrap;
    take_buffers(c.length, c.count, c.buffers, c.complete);
    if c.complete then
      close_run();
    else
      queue.open := true;
    endif;
    commands[command_count] := c;
    command_count := command_count + 1;
    normalize();
  end;
end;

-- A refill may go out at the post stage of any operation, so the model lets
-- it go whenever its conditions hold. It waits in the descriptor fetch only
-- while an older read holds its tag.
rule "run tracker asks for a refill"
  queue.enable & !queue.empty & !queue.inflight & queue.fill < WINDOW & !refill.valid
==>
var
  r : refill_t;
  room : fill_t;
begin
  r.valid := true;
  r.gen := queue.gen;
  r.position := position_after(queue.position, queue.fill);
  r.wrap := wrap_after(queue.position, queue.wrap, queue.fill);
  r.seq := (queue.seq + queue.fill) % SEQ_COUNT;
  room := block_room(r.position);
  if WINDOW - queue.fill < room then
    r.count := WINDOW - queue.fill;
  else
    r.count := room;
  endif;
  queue.inflight := true;
  if reads[r.gen].busy then
    refill := r;
  else
    issue_read(r);
  endif;
end;


-- descriptor fetch

rule "descriptor fetch issues the held read"
  refill.valid & !reads[refill.gen].busy
==>
begin
  issue_read(refill);
  undefine refill;
  refill.valid := false;
end;

-- Completions return in any order. A completion whose generation is not
-- that of the queue's last issued read is dropped here, before it can write
-- window slots that a newer read filled.
ruleset g : gen_t do
  rule "descriptor fetch takes a completion"
    reads[g].busy
  ==>
  var
    s : seq_t;
  begin
    if g = issued_gen then
      s := reads[g].seq;
      for i := 0 to WINDOW - 1 do
        if i < reads[g].found then
          queue.window[s % WINDOW].id := reads[g].ids[i];
          queue.window[s % WINDOW].seq := s;
          s := next_seq(s);
        endif;
      end;

      -- completion operation at the loop
      if g = queue.gen then
        assert queue.inflight "completion of the current generation with no read in flight";
        assert queue.fill + reads[g].found <= WINDOW "window overflow";
        queue.inflight := false;
        queue.fill := queue.fill + reads[g].found;
        if reads[g].found < reads[g].count then
          if queue.doorbell then
            queue.doorbell := false;
          else
            queue.empty := true;
          endif;
        endif;
      endif;
      forget_idle_slots();
    endif;
    undefine reads[g];
    reads[g].busy := false;
    normalize();
  end;
end;


-- scatter

-- The buffers that the scatter holds are written back to back, one write
-- each, so they join the write queue together.
rule "scatter writes its buffers"
  command_count > 0 & commands[0].written < commands[0].count
  & write_count + commands[0].count - commands[0].written <= WRITE_DEPTH
==>
var
  w : write_t;
begin
  for i := 0 to MAX_LENGTH - 1 do
    if i >= commands[0].written & i < commands[0].count then
      undefine w;
      w.kind := payload_write;
      w.announced := false;
      w.position := commands[0].buffers[i].position;
      w.id := commands[0].buffers[i].id;
      w.content.part := i;
      if i = 0 then
        commands[0].header_buffers := commands[0].count;
        w.content.buffers := commands[0].count;
      endif;
      push_write(w);
    endif;
  end;
  commands[0].written := commands[0].count;
end;

-- The request is made at the end of the last buffer and is answered from
-- the window. A request that finds no usable buffer changes nothing.
rule "scatter gets more buffers"
  command_count > 0 & !commands[0].complete & commands[0].written = commands[0].count & usable() > 0
==>
begin
  assert queue.open "more buffers for a queue with no open packet";
  take_buffers(commands[0].length - commands[0].count, commands[0].count, commands[0].buffers,
               commands[0].complete);
  if commands[0].complete then
    close_run();
  endif;
  normalize();
end;

-- The wait timeout may expire at any time while the scatter waits at a
-- buffer boundary. The rollback puts the ring state back to the packet's
-- first buffer and flushes the window. It also clears empty, because those
-- buffers are known to be posted and nothing else would fetch them again.
rule "scatter times out"
  command_count > 0 & !commands[0].complete & commands[0].written = commands[0].count
==>
var
  i : write_count_t;
begin
  -- The dropped packet's data is written over before the driver can read
  -- it, so the model forgets it. A used descriptor over it would read
  -- undefined data.
  i := write_count;
  while i > 0 & writes[i - 1].kind = payload_write do
    i := i - 1;
    undefine writes[i].content;
  end;
  for k := 0 to MAX_LENGTH - 1 do
    if k < commands[0].count then
      undefine content[commands[0].buffers[k].position];
    endif;
  end;
  pop_command();

  -- rollback at the loop
  assert queue.open "rollback for a queue with no open packet";
  queue.seq := queue.run_seq;
  queue.position := queue.run_position;
  queue.wrap := queue.run_wrap;
  queue.fill := 0;
  undefine queue.window;
  queue.gen := (queue.gen + 1) % GEN_COUNT;
  queue.inflight := false;
  queue.doorbell := false;
  queue.empty := false;
  close_run();
  normalize();
end;

rule "scatter rewrites num_buffers"
  command_count > 0 & commands[0].complete & commands[0].written = commands[0].count
  & commands[0].header_buffers != commands[0].count & !commands[0].rewritten & write_count < WRITE_DEPTH
==>
var
  w : write_t;
begin
  undefine w;
  w.kind := rewrite_write;
  w.announced := false;
  w.position := commands[0].buffers[0].position;
  w.id := commands[0].buffers[0].id;
  w.content.part := 0;
  w.content.buffers := commands[0].count;
  push_write(w);
  commands[0].rewritten := true;
end;

rule "scatter hands the used descriptor over"
  command_count > 0 & commands[0].complete & commands[0].written = commands[0].count
  & (commands[0].header_buffers = commands[0].count | commands[0].rewritten) & write_count < WRITE_DEPTH
==>
var
  w : write_t;
begin
  undefine w;
  w.kind := used_write;
  w.announced := false;
  w.position := commands[0].first_position;
  w.wrap := commands[0].first_wrap;
  w.id := commands[0].buffers[commands[0].count - 1].id;
  w.buffers := commands[0].count;
  push_write(w);
  coalesced := true;
  pop_command();
end;


-- writeback

-- The tile delivers MSI-X behind every DMA write taken before it, which is
-- every write now in the queue.
rule "writeback raises MSI-X"
  coalesced & !interrupt_pending
==>
begin
  for i := 0 to WRITE_DEPTH - 1 do
    if i < write_count then
      if writes[i].kind = used_write then
        writes[i].announced := true;
      endif;
    endif;
  end;
  coalesced := false;
  if write_count = 0 then
    check_interrupt();
  else
    interrupt_pending := true;
    interrupt_behind := write_count;
  endif;
end;


-- DMA engine

rule "DMA write becomes visible"
  write_count > 0
==>
var
  w : write_t;
  p : position_t;
begin
  w := writes[0];
  for i := 0 to WRITE_DEPTH - 2 do
    writes[i] := writes[i + 1];
  end;
  undefine writes[WRITE_DEPTH - 1];
  write_count := write_count - 1;

  switch w.kind
  case payload_write:
    assert owner[w.position] = device_held & posted_id[w.position] = w.id
      "payload written to a buffer the device does not own";
    content[w.position] := w.content;

  case rewrite_write:
    assert owner[w.position] = device_held & posted_id[w.position] = w.id
      "num_buffers written to a buffer the device does not own";
    assert content[w.position].part = 0 "num_buffers rewritten before its header";
    content[w.position].buffers := w.content.buffers;

  case used_write:
    assert w.position = expected_used_position & w.wrap = expected_used_wrap
      "used descriptor out of ring order";
    for k := 0 to MAX_LENGTH - 1 do
      if k < w.buffers then
        p := position_after(w.position, k);
        assert owner[p] = device_held "used descriptor returns a buffer that the device does not own";
        owner[p] := returned;
      endif;
    end;
    ring[w.position].id := w.id;
    ring[w.position].avail := w.wrap;
    ring[w.position].used := w.wrap;
    expected_used_wrap := wrap_after(expected_used_position, expected_used_wrap, w.buffers);
    expected_used_position := position_after(expected_used_position, w.buffers);
  endswitch;

  if interrupt_pending then
    interrupt_behind := interrupt_behind - 1;
    if interrupt_behind = 0 then
      check_interrupt();
      interrupt_pending := false;
      undefine interrupt_behind;
    endif;
  endif;
end;


-- progress

-- After its first reset the driver never disables the queue again, so from
-- then on a queue that only a reset would recover fails here.
liveness "a used descriptor can always reach the driver"
  ring[driver_used_position].avail = driver_used_wrap & ring[driver_used_position].used = driver_used_wrap;
