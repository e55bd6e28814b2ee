-- Parked packets in the run tracker, one rule firing per clock cycle
--
-- Two queues, each with a ring of two descriptors, a window of two slots and
-- one read in flight at a time, share two context cache entries, a park
-- table of two entries and staging for three packets. A packet whose window
-- is empty while a read is on its way parks; packets of the other queue pass
-- it, and later packets of its own queue park behind it. The park table
-- chooses the oldest eligible packet a cycle ahead, and that packet then goes
-- through the pipeline again like a new one. In half of the start states a
-- third queue holds one cache entry for the whole run.
--
-- Left out, to finish within five minutes: packets of more than one buffer
-- (so open runs, more-buffer requests and rollbacks), more than one read in
-- flight per queue, the victim buffer (the loop reads the SRAM copy as it is
-- after every earlier write), the refill queue and its deferred refills,
-- same-queue issue spacing, the writeback and MSI-X, more than three packets,
-- two posts and one register access or failed read per run.

const
  QUEUES: 2;
  ENTRIES: 2;
  PARK: 2;
  STAGING: 3;
  PENDING: 2;
  COMMANDS: 2;
  SLOTS: 2;
  RING: 2;
  SEQS: 4;
  GENS: 2;
  NUMBERS: 4;
  PACKETS: 3;
  POSTS: 2;
  CONTROLS: 1;
  TIMEOUTS: 1;

type
  queue_t: 0..QUEUES-1;
  entry_t: 0..ENTRIES-1;
  park_t: 0..PARK-1;
  park_count_t: 0..PARK;
  pending_t: 0..PENDING-1;
  pending_count_t: 0..PENDING;
  command_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  pos_t: 0..RING-1;
  seq_t: 0..SEQS-1;
  gen_t: 0..GENS-1;
  number_t: 0..NUMBERS-1;
  kind_t: enum { PACKET, FETCHED, DOORBELL, DISABLE, RESET, STATUS };
  source_t: enum { SOURCE_NONE, SOURCE_PARKED, SOURCE_NEW, SOURCE_CONFIG, SOURCE_FETCHED,
                   SOURCE_DOORBELL, SOURCE_REGISTER };
  decision_t: enum { ADMIT, PARK_NEW, STAY, REPLAY, DROP_DISABLED, DROP_EMPTY, DROP_TIMEOUT };

  ring_state_t: record
    seq: seq_t;
    fill: fill_t;
    pos: pos_t;
    wrap: boolean;
    inflight: boolean;
    gen: gen_t;
    doorbell: boolean;
    empty: boolean;
    fault: boolean;
  end;

  entry_rec: record
    valid: boolean;
    other: boolean;
    queue: queue_t;
    state: ring_state_t;
    parked: park_count_t;
  end;

  buffer_rec: record
    valid: boolean;
    seq: seq_t;
    pos: pos_t;
    wrap: boolean;
  end;

  window_t: array [slot_t] of buffer_rec;

  packet_rec: record
    queue: queue_t;
    number: number_t;
  end;

  park_rec: record
    valid: boolean;
    queue: queue_t;
    number: number_t;
    issued: boolean;
    expired: boolean;
  end;

  pick_rec: record
    valid: boolean;
    queue: queue_t;
    number: number_t;
  end;

  op_rec: record
    valid: boolean;
    kind: kind_t;
    queue: queue_t;
    enabled: boolean;
    number: number_t;
    parked: boolean;
    expired: boolean;
    window: window_t;
    gen: gen_t;
    asked: fill_t;
    found: fill_t;
    failed: boolean;
  end;

  command_rec: record
    queue: queue_t;
    number: number_t;
    drop: boolean;
    buffer: buffer_rec;
  end;

  read_rec: record
    valid: boolean;
    gen: gen_t;
    seq: seq_t;
    pos: pos_t;
    wrap: boolean;
    asked: fill_t;
    found: fill_t;
  end;

  source_rec: record
    valid: boolean;
    kind: kind_t;
    queue: queue_t;
    gen: gen_t;
    asked: fill_t;
    found: fill_t;
    failed: boolean;
  end;

  descriptor_rec: record
    avail: boolean;
    used: boolean;
    posted: boolean;
    inuse: boolean;
  end;

  driver_rec: record
    ring: array [pos_t] of descriptor_rec;
    post_pos: pos_t;
    post_wrap: boolean;
    used_pos: pos_t;
    used_wrap: boolean;
  end;

  config_write_rec: record
    valid: boolean;
    queue: queue_t;
  end;

var
  -- run tracker
  cache: array [entry_t] of entry_rec;
  sram: array [queue_t] of ring_state_t;
  park: array [park_t] of park_rec;
  pick: pick_rec;
  spacing: boolean;
  pending: array [pending_t] of packet_rec;
  pending_count: pending_count_t;
  pending_issued: pending_count_t;
  stage2: op_rec;
  stage3: op_rec;
  stage4: op_rec;
  commands: array [command_t] of command_rec;
  command_count: command_count_t;
  -- configuration SRAM: the enable bit, and a register write waiting for
  -- the SRAM port
  enable: array [queue_t] of boolean;
  config_write: config_write_rec;
  -- descriptor fetch and window SRAMs
  window: array [queue_t] of window_t;
  request: array [queue_t] of read_rec;
  reads: array [queue_t] of read_rec;
  latest: array [queue_t] of gen_t;
  -- operations waiting for the issue stage
  fetched_source: source_rec;
  doorbell_source: source_rec;
  register_source: source_rec;
  -- staging (which packets have their beats there), scatter and driver
  staged: array [queue_t] of array [number_t] of boolean;
  staged_count: 0..STAGING;
  driver: array [queue_t] of driver_rec;
  -- reference state for the checks
  next_number: array [queue_t] of number_t;
  next_decided: array [queue_t] of number_t;
  take_pos: array [queue_t] of pos_t;
  take_wrap: array [queue_t] of boolean;
  held: array [queue_t] of 0..PARK+COMMANDS+1;
  was_reset: array [queue_t] of boolean;
  -- events of this cycle, for the cover properties
  seen: record
    parked: boolean;
    behind: boolean;
    admitted: boolean;
    passed: boolean;
    stayed: boolean;
    full: boolean;
    no_entry: boolean;
    evicted: boolean;
    spared: boolean;
    completion_at_pick: boolean;
    new_while_admitting: boolean;
    dropped_disabled: boolean;
    dropped_reset: boolean;
    dropped_error: boolean;
    dropped_empty: boolean;
    dropped_timeout: boolean;
    busy_parked: boolean;
  end;
  -- scenario budget
  packets_left: 0..PACKETS;
  posts_left: 0..POSTS;
  controls_left: 0..CONTROLS;
  timeouts_left: 0..TIMEOUTS;
  -- another queue holds one cache entry for the whole run
  other_held: boolean;

-- Helpers

procedure advance(var p: pos_t; var w: boolean);
begin
  if p = RING - 1 then
    p := 0;
    w := !w;
  else
    p := p + 1;
  endif;
end;

procedure clear_op(var o: op_rec);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_source(var s: source_rec);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_read(var r: read_rec);
begin
  undefine r;
  r.valid := false;
end;

function cached(q: queue_t): boolean;
begin
  for k: entry_t do
    if cache[k].valid & !cache[k].other & cache[k].queue = q then
      return true;
    endif;
  end;
  return false;
end;

function entry_of(q: queue_t): entry_t;
begin
  for k: entry_t do
    if cache[k].valid & !cache[k].other & cache[k].queue = q then
      return k;
    endif;
  end;
  error "queue not cached";
end;

-- Victim for an allocation: a free entry, else one whose queue has no
-- parked packet; the other queue's entry is held by a packet of its own
function victim_found(var v: entry_t): boolean;
begin
  for k: entry_t do
    if !cache[k].valid then
      v := k;
      return true;
    endif;
  end;
  for k: entry_t do
    if !cache[k].other & cache[k].parked = 0 then
      v := k;
      return true;
    endif;
  end;
  return false;
end;

procedure evict(k: entry_t);
begin
  if cache[k].valid then
    assert !cache[k].other "evicted a held entry";
    assert cache[k].parked = 0 "evicted the entry of a queue with parked packets";
    sram[cache[k].queue] := cache[k].state;
    seen.evicted := true;
  endif;
  undefine cache[k];
  cache[k].valid := false;
end;

function parked_count(): park_count_t;
var
  n: park_count_t;
begin
  n := 0;
  for i: park_t do
    if park[i].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function parked_of(q: queue_t): park_count_t;
var
  n: park_count_t;
begin
  n := 0;
  for i: park_t do
    if park[i].valid & park[i].queue = q then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Oldest park entry of its queue
function head_of(i: park_t): boolean;
begin
  for j: park_t do
    if j < i & park[j].valid & park[j].queue = park[i].queue then
      return false;
    endif;
  end;
  return true;
end;

function find_parked(q: queue_t; n: number_t): park_t;
begin
  for i: park_t do
    if park[i].valid & park[i].queue = q & park[i].number = n then
      return i;
    endif;
  end;
  error "parked packet not found";
end;

procedure remove_parked(i: park_t);
begin
  for j: park_t do
    if j >= i & j < PARK - 1 then
      park[j] := park[j + 1];
    endif;
  end;
  undefine park[PARK - 1];
  park[PARK - 1].valid := false;
end;

function packets_in_flight(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if stage2.valid & stage2.kind = PACKET then n := n + 1; endif;
  if stage3.valid & stage3.kind = PACKET then n := n + 1; endif;
  if stage4.valid & stage4.kind = PACKET then n := n + 1; endif;
  return n;
end;

-- Packets, parked or new, issue only with room for their commands
function packet_room(): boolean;
begin
  return command_count + packets_in_flight() < COMMANDS;
end;

function in_pipeline(q: queue_t): boolean;
begin
  return (stage2.valid & stage2.queue = q) | (stage3.valid & stage3.queue = q)
       | (stage4.valid & stage4.queue = q);
end;

function admitted_in_block(q: queue_t): boolean;
begin
  for c: command_t do
    if c < command_count & commands[c].queue = q & !commands[c].drop then
      return true;
    endif;
  end;
  return false;
end;

-- A parked packet may go again once its queue's entry shows a buffer in the
-- window, the ring found empty, the queue in error, or no read on its way
-- (a disabled queue asks for none)
function eligible(k: entry_t): boolean;
begin
  return cache[k].state.fill > 0 | cache[k].state.empty | cache[k].state.fault
       | !cache[k].state.inflight;
end;

-- Park table choice for the next cycle, from the registers: the oldest
-- entry that is its queue's oldest, is not in the pipeline and does not
-- issue in this cycle, and whose queue may go again or whose wait timeout
-- has expired
function choose(skip: boolean; skip_queue: queue_t; skip_number: number_t): pick_rec;
var
  p: pick_rec;
begin
  undefine p;
  p.valid := false;
  for i: park_t do
    if !p.valid & park[i].valid & !park[i].issued & head_of(i)
       & !(skip & park[i].queue = skip_queue & park[i].number = skip_number) then
      assert cached(park[i].queue) "parked queue without a cache entry";
      if eligible(entry_of(park[i].queue)) | park[i].expired then
        p.valid := true;
        p.queue := park[i].queue;
        p.number := park[i].number;
      endif;
    endif;
  end;
  return p;
end;

-- Every packet of a queue is admitted or dropped in ingress order
procedure decide(q: queue_t; n: number_t);
begin
  assert n = next_decided[q] "packets of one queue decided out of ingress order";
  next_decided[q] := (next_decided[q] + 1) % NUMBERS;
end;

-- The scatter reads the packet's beats and frees them
procedure free_staging(q: queue_t; n: number_t);
begin
  assert staged[q][n] "staging read for a packet whose beats are not there";
  staged[q][n] := false;
  staged_count := staged_count - 1;
end;

procedure push_drop(q: queue_t; n: number_t);
begin
  assert command_count < COMMANDS "command queue overflow";
  commands[command_count].queue := q;
  commands[command_count].number := n;
  commands[command_count].drop := true;
  undefine commands[command_count].buffer;
  command_count := command_count + 1;
end;

procedure push_admit(q: queue_t; n: number_t; b: buffer_rec);
begin
  assert command_count < COMMANDS "command queue overflow";
  commands[command_count].queue := q;
  commands[command_count].number := n;
  commands[command_count].drop := false;
  commands[command_count].buffer := b;
  command_count := command_count + 1;
end;

function register_in_flight(): boolean;
begin
  return config_write.valid | register_source.valid
       | (stage2.valid & (stage2.kind = DISABLE | stage2.kind = RESET | stage2.kind = STATUS))
       | (stage3.valid & (stage3.kind = DISABLE | stage3.kind = RESET | stage3.kind = STATUS))
       | (stage4.valid & (stage4.kind = DISABLE | stage4.kind = RESET | stage4.kind = STATUS));
end;

-- Environment events, one a cycle

const
  ENV_NONE: 0;
  ENV_PACKET: 1;
  ENV_POST: ENV_PACKET + QUEUES;
  ENV_COMPLETE: ENV_POST + QUEUES;
  ENV_FAIL: ENV_COMPLETE + QUEUES;
  ENV_SCATTER: ENV_FAIL + QUEUES;
  ENV_TIMEOUT: ENV_SCATTER + 1;
  ENV_DISABLE: ENV_TIMEOUT + PARK;
  ENV_RESET: ENV_DISABLE + QUEUES;
  ENV_STATUS: ENV_RESET + QUEUES;
  ENV_LAST: ENV_STATUS + QUEUES - 1;

type
  env_t: 0..ENV_LAST;

-- Software resets a queue after it has disabled it and seen its admitted
-- packets and reads leave; the reset may still meet parked packets
function reset_allowed(q: queue_t): boolean;
begin
  return !in_pipeline(q) & !admitted_in_block(q) & !request[q].valid & !reads[q].valid
       & !(fetched_source.valid & fetched_source.queue = q);
end;

function env_allowed(e: env_t): boolean;
begin
  if e = ENV_NONE then
    return true;
  elsif e < ENV_POST then
    return packets_left > 0 & pending_count < PENDING & staged_count < STAGING;
  elsif e < ENV_COMPLETE then
    return posts_left > 0 & !driver[e - ENV_POST].ring[driver[e - ENV_POST].post_pos].posted
         & !doorbell_source.valid;
  elsif e < ENV_FAIL then
    return reads[e - ENV_COMPLETE].valid & !fetched_source.valid;
  elsif e < ENV_SCATTER then
    return controls_left > 0 & parked_of(e - ENV_FAIL) > 0 & reads[e - ENV_FAIL].valid
         & !fetched_source.valid;
  elsif e = ENV_SCATTER then
    return command_count > 0;
  elsif e < ENV_DISABLE then
    return timeouts_left > 0 & park[e - ENV_TIMEOUT].valid & !park[e - ENV_TIMEOUT].expired;
  elsif e < ENV_RESET then
    return controls_left > 0 & parked_of(e - ENV_DISABLE) > 0 & !register_in_flight();
  elsif e < ENV_STATUS then
    return controls_left > 0 & parked_of(e - ENV_RESET) > 0 & !register_in_flight()
         & reset_allowed(e - ENV_RESET);
  else
    return controls_left > 0 & parked_of(e - ENV_STATUS) > 0 & !register_in_flight();
  endif;
end;

-- Issue: a packet, at most every other cycle and a parked one ahead of a
-- new one, then a waiting configuration write, then a completion, a
-- register access or a doorbell
function issue_source(): source_t;
begin
  if !spacing & pick.valid & packet_room() then
    return SOURCE_PARKED;
  elsif !spacing & !pick.valid & pending_issued < pending_count & packet_room() then
    return SOURCE_NEW;
  elsif config_write.valid then
    return SOURCE_CONFIG;
  elsif fetched_source.valid then
    return SOURCE_FETCHED;
  elsif register_source.valid then
    return SOURCE_REGISTER;
  elsif doorbell_source.valid then
    return SOURCE_DOORBELL;
  else
    return SOURCE_NONE;
  endif;
end;

-- One clock cycle. Stages are evaluated from the last to the first, so each
-- reads its input register before the stage ahead of it overwrites it.

procedure cycle(e: env_t);
var
  source: source_t;
  op: op_rec;
  issued: op_rec;
  q: queue_t;
  hit: boolean;
  en: entry_t;
  st: ring_state_t;
  parked_here: park_count_t;
  allocate: boolean;
  usable: boolean;
  buffer: buffer_rec;
  decision: decision_t;
  replayed: boolean;
  choice: pick_rec;
  i: park_t;
  p: pos_t;
  w: boolean;
  s: seq_t;
  stop: boolean;
  busy: boolean;
begin
  clear seen;
  source := issue_source();

  -- The queue to be reset was disabled long before, so nothing issued from
  -- this cycle on sees it enabled
  if e >= ENV_RESET & e < ENV_STATUS then
    enable[e - ENV_RESET] := false;
  endif;

  -- The next park choice is made from the registers at the start of the
  -- cycle, less the packet that issues in this cycle
  choice := choose(source = SOURCE_PARKED, pick.queue, pick.number);
  if choice.valid then
    seen.completion_at_pick := e = ENV_COMPLETE + choice.queue | e = ENV_FAIL + choice.queue;
  endif;

  -- Scatter takes the next command when the environment lets it: it reads
  -- the packet's beats from staging, frees them, writes the payload and then
  -- the used descriptor at the next used position of the queue, after which
  -- the driver takes the buffer back
  if e = ENV_SCATTER then
    q := commands[0].queue;
    free_staging(q, commands[0].number);
    if !commands[0].drop then
      buffer := commands[0].buffer;
      p := buffer.pos;
      assert driver[q].ring[p].posted "buffer not posted by the driver";
      assert driver[q].ring[p].avail = buffer.wrap "buffer from another lap";
      assert driver[q].ring[p].inuse "buffer written but not taken";
      assert p = driver[q].used_pos & buffer.wrap = driver[q].used_wrap "used descriptor out of ring order";
      driver[q].ring[p].inuse := false;
      driver[q].ring[p].posted := false;
      driver[q].ring[p].avail := driver[q].used_wrap;
      driver[q].ring[p].used := driver[q].used_wrap;
      advance(driver[q].used_pos, driver[q].used_wrap);
      held[q] := held[q] - 1;
    endif;
    for c: command_t do
      if c < COMMANDS - 1 then
        commands[c] := commands[c + 1];
      endif;
    end;
    undefine commands[COMMANDS - 1];
    command_count := command_count - 1;
  endif;

  -- Descriptor fetch: a request whose queue has no read outstanding goes
  -- out, and the DMA engine samples the ring now
  for r: queue_t do
    if request[r].valid & !reads[r].valid then
      reads[r] := request[r];
      reads[r].found := 0;
      p := request[r].pos;
      w := request[r].wrap;
      stop := false;
      for k: slot_t do
        if k < request[r].asked then
          if !stop & driver[r].ring[p].avail = w & driver[r].ring[p].used != w then
            reads[r].found := reads[r].found + 1;
          else
            stop := true;
          endif;
          advance(p, w);
        endif;
      end;
      latest[r] := request[r].gen;
      clear_read(request[r]);
    endif;
  end;

  -- Loop
  replayed := false;
  if stage4.valid then
    op := stage4;
    q := op.queue;
    hit := cached(q);
    if hit then
      en := entry_of(q);
      st := cache[en].state;
      parked_here := cache[en].parked;
    else
      st := sram[q];
      parked_here := 0;
    endif;
    allocate := false;

    switch op.kind
    case PACKET:
      usable := false;
      if st.fill > 0 then
        s := st.seq;
        usable := op.window[s % SLOTS].valid & op.window[s % SLOTS].seq = s;
      endif;
      if op.parked then
        assert hit & parked_here > 0 "parked packet whose queue lost its entry";
        i := find_parked(q, op.number);
        assert park[i].issued & head_of(i) "parked packet issued out of its queue's order";
      endif;

      if !op.parked & parked_here > 0 then
        decision := PARK_NEW;
        seen.behind := true;
      elsif !op.enabled | st.fault then
        decision := DROP_DISABLED;
      elsif op.parked & op.expired then
        decision := DROP_TIMEOUT;
      elsif usable then
        decision := ADMIT;
      elsif st.fill = 0 & st.empty then
        decision := DROP_EMPTY;
      elsif op.parked then
        decision := STAY;
      else
        decision := PARK_NEW;
      endif;

      -- A full park table stops the loop as before: the packet is replayed
      if decision = PARK_NEW & parked_count() = PARK then
        decision := REPLAY;
        seen.full := true;
      endif;

      -- Parking and admission need the queue's cache entry; a queue with
      -- parked packets keeps its entry, so only a miss can lack one
      if (decision = ADMIT | decision = PARK_NEW) & !hit then
        if victim_found(en) then
          allocate := true;
        else
          decision := REPLAY;
          seen.no_entry := true;
        endif;
      endif;

      if !op.parked & decision != REPLAY then
        -- the packet leaves the packet queue
        assert pending[0].queue = q & pending[0].number = op.number "packet queue out of order";
        for k: pending_t do
          if k < PENDING - 1 then
            pending[k] := pending[k + 1];
          endif;
        end;
        undefine pending[PENDING - 1];
        pending_count := pending_count - 1;
        pending_issued := pending_issued - 1;
      endif;

      switch decision
      case ADMIT:
        decide(q, op.number);
        buffer := op.window[st.seq % SLOTS];
        assert buffer.pos = take_pos[q] & buffer.wrap = take_wrap[q] "buffer out of ring order";
        assert driver[q].ring[buffer.pos].posted "buffer not posted by the driver";
        assert driver[q].ring[buffer.pos].avail = buffer.wrap "buffer from another lap";
        assert !driver[q].ring[buffer.pos].inuse "buffer given to two packets";
        driver[q].ring[buffer.pos].inuse := true;
        advance(take_pos[q], take_wrap[q]);
        st.seq := (st.seq + 1) % SEQS;
        st.fill := st.fill - 1;
        advance(st.pos, st.wrap);
        push_admit(q, op.number, buffer);
        if op.parked then
          parked_here := parked_here - 1;
          remove_parked(i);
          seen.admitted := true;
          seen.new_while_admitting := (stage3.valid & stage3.kind = PACKET & stage3.queue = q & !stage3.parked)
                                    | (stage2.valid & stage2.kind = PACKET & stage2.queue = q & !stage2.parked);
        else
          held[q] := held[q] + 1;
          seen.passed := parked_count() > 0 & parked_here = 0;
        endif;
      case PARK_NEW:
        i := parked_count();
        park[i].valid := true;
        park[i].queue := q;
        park[i].number := op.number;
        park[i].issued := false;
        park[i].expired := false;
        parked_here := parked_here + 1;
        held[q] := held[q] + 1;
        seen.parked := true;
      case STAY:
        park[i].issued := false;
        seen.stayed := true;
      case REPLAY:
        replayed := true;
      else
        -- A drop: the scatter skips the packet's beats
        decide(q, op.number);
        push_drop(q, op.number);
        if op.parked then
          parked_here := parked_here - 1;
          remove_parked(i);
          held[q] := held[q] - 1;
          seen.dropped_reset := was_reset[q];
          seen.dropped_disabled := decision = DROP_DISABLED & !st.fault & !was_reset[q];
          seen.dropped_error := decision = DROP_DISABLED & st.fault;
          seen.dropped_empty := decision = DROP_EMPTY & !was_reset[q];
          seen.dropped_timeout := decision = DROP_TIMEOUT;
        endif;
      endswitch;

    case FETCHED:
      if op.gen = st.gen then
        assert st.inflight "completion with no read in flight";
        st.fill := st.fill + op.found;
        st.inflight := false;
        if op.failed then
          st.fault := true;
        elsif op.found < op.asked then
          st.empty := !st.doorbell;
          st.doorbell := false;
        endif;
      endif;

    case DOORBELL:
      if st.inflight then
        st.doorbell := true;
      else
        st.empty := false;
      endif;

    case DISABLE:
      assert !config_write.valid "configuration write register busy";
      config_write.valid := true;
      config_write.queue := q;

    case RESET:
      st.fill := 0;
      st.pos := 0;
      st.wrap := true;
      st.inflight := false;
      st.gen := (st.gen + 1) % GENS;
      st.doorbell := false;
      st.empty := true;
      st.fault := false;
      latest[q] := st.gen;
      clear_read(request[q]);
      -- the driver lays its ring out again once the reset has taken effect
      for r: pos_t do
        assert !driver[q].ring[r].inuse "reset with a buffer held";
        driver[q].ring[r].avail := false;
        driver[q].ring[r].used := false;
        driver[q].ring[r].posted := false;
      end;
      driver[q].post_pos := 0;
      driver[q].post_wrap := true;
      driver[q].used_pos := 0;
      driver[q].used_wrap := true;
      take_pos[q] := 0;
      take_wrap[q] := true;
      was_reset[q] := true;

    case STATUS:
      -- BUSY: parked packets, admitted packets, reads
      busy := admitted_in_block(q) | request[q].valid | reads[q].valid | parked_of(q) > 0;
      seen.busy_parked := parked_of(q) > 0;
      assert busy | held[q] = 0 "BUSY is 0 while a packet of the queue is parked or admitted";
    else
    endswitch;

    -- Refill: after any operation, a queue with a free slot, not empty and
    -- with no read in flight asks for one
    if !replayed & op.enabled & !st.fault & !st.empty & !st.inflight & st.fill < SLOTS then
      st.inflight := true;
      assert !request[q].valid "refill request register busy";
      request[q].valid := true;
      request[q].gen := st.gen;
      request[q].seq := (st.seq + st.fill) % SEQS;
      p := st.pos;
      w := st.wrap;
      for k: slot_t do
        if k < st.fill then
          advance(p, w);
        endif;
      end;
      request[q].pos := p;
      request[q].wrap := w;
      if SLOTS - st.fill < RING - p then
        request[q].asked := SLOTS - st.fill;
      else
        request[q].asked := RING - p;
      endif;
      undefine request[q].found;
    endif;

    -- New state: the cache entry, or through to the SRAM
    if allocate then
      evict(en);
      undefine sram[q];
      cache[en].valid := true;
      cache[en].other := false;
      cache[en].queue := q;
    endif;
    if replayed then
    elsif hit | allocate then
      cache[en].state := st;
      cache[en].parked := parked_here;
    else
      sram[q] := st;
    endif;

    -- Replay: this packet and every younger new packet in the pipeline go
    -- back to the packet queue. A parked packet carries on, since it is
    -- older than any new packet of its queue (finding P2).
    if replayed then
      pending_issued := 0;
      if stage3.valid & stage3.kind = PACKET then
        if stage3.parked then
          seen.spared := true;
        else
          clear_op(stage3);
        endif;
      endif;
      if stage2.valid & stage2.kind = PACKET then
        if stage2.parked then
          seen.spared := true;
        else
          clear_op(stage2);
        endif;
      endif;
    endif;
  endif;

  stage4 := stage3;
  stage3 := stage2;

  -- Issue: the operation reads the configuration and, for a packet, the
  -- window of its queue
  clear_op(issued);
  switch source
  case SOURCE_PARKED:
    i := find_parked(pick.queue, pick.number);
    assert !park[i].issued "parked packet issued twice";
    park[i].issued := true;
    issued.valid := true;
    issued.kind := PACKET;
    issued.queue := pick.queue;
    issued.number := pick.number;
    issued.parked := true;
    issued.expired := park[i].expired;
  case SOURCE_NEW:
    issued.valid := true;
    issued.kind := PACKET;
    issued.queue := pending[pending_issued].queue;
    issued.number := pending[pending_issued].number;
    issued.parked := false;
    issued.expired := false;
    pending_issued := pending_issued + 1;
  case SOURCE_CONFIG:
    enable[config_write.queue] := false;
    undefine config_write;
    config_write.valid := false;
  case SOURCE_FETCHED:
    issued.valid := true;
    issued.kind := FETCHED;
    issued.queue := fetched_source.queue;
    issued.gen := fetched_source.gen;
    issued.asked := fetched_source.asked;
    issued.found := fetched_source.found;
    issued.failed := fetched_source.failed;
    clear_source(fetched_source);
  case SOURCE_DOORBELL:
    issued.valid := true;
    issued.kind := DOORBELL;
    issued.queue := doorbell_source.queue;
    clear_source(doorbell_source);
  case SOURCE_REGISTER:
    issued.valid := true;
    issued.kind := register_source.kind;
    issued.queue := register_source.queue;
    clear_source(register_source);
  else
  endswitch;
  if issued.valid then
    issued.enabled := enable[issued.queue];
    if issued.kind = PACKET then
      issued.window := window[issued.queue];
    endif;
  endif;

  -- A new packet issued in the cycle of a replay goes back as well
  if replayed & issued.valid & issued.kind = PACKET & !issued.parked then
    pending_issued := 0;
    clear_op(issued);
  endif;
  stage2 := issued;
  spacing := source = SOURCE_PARKED | source = SOURCE_NEW;

  -- Environment
  if e = ENV_NONE then
  elsif e < ENV_POST then
    q := e - ENV_PACKET;
    assert !staged[q][next_number[q]] "staging written over a packet's beats";
    staged[q][next_number[q]] := true;
    staged_count := staged_count + 1;
    pending[pending_count].queue := q;
    pending[pending_count].number := next_number[q];
    pending_count := pending_count + 1;
    next_number[q] := (next_number[q] + 1) % NUMBERS;
    packets_left := packets_left - 1;
  elsif e < ENV_COMPLETE then
    -- the driver posts one descriptor and rings
    q := e - ENV_POST;
    p := driver[q].post_pos;
    driver[q].ring[p].avail := driver[q].post_wrap;
    driver[q].ring[p].used := !driver[q].post_wrap;
    driver[q].ring[p].posted := true;
    advance(driver[q].post_pos, driver[q].post_wrap);
    posts_left := posts_left - 1;
    doorbell_source.valid := true;
    doorbell_source.kind := DOORBELL;
    doorbell_source.queue := q;
  elsif e < ENV_SCATTER then
    -- A completion of a flushed read is dropped; otherwise its available
    -- prefix goes into the window after this cycle's window read
    if e < ENV_FAIL then
      q := e - ENV_COMPLETE;
    else
      q := e - ENV_FAIL;
      controls_left := controls_left - 1;
    endif;
    if reads[q].gen = latest[q] then
      fetched_source.valid := true;
      fetched_source.kind := FETCHED;
      fetched_source.queue := q;
      fetched_source.gen := reads[q].gen;
      fetched_source.asked := reads[q].asked;
      if e < ENV_FAIL then
        fetched_source.found := reads[q].found;
        fetched_source.failed := false;
        p := reads[q].pos;
        w := reads[q].wrap;
        s := reads[q].seq;
        for k: slot_t do
          if k < reads[q].found then
            window[q][s % SLOTS].valid := true;
            window[q][s % SLOTS].seq := s;
            window[q][s % SLOTS].pos := p;
            window[q][s % SLOTS].wrap := w;
            s := (s + 1) % SEQS;
            advance(p, w);
          endif;
        end;
      else
        fetched_source.found := 0;
        fetched_source.failed := true;
      endif;
    endif;
    clear_read(reads[q]);
  elsif e = ENV_SCATTER then
  elsif e < ENV_DISABLE then
    park[e - ENV_TIMEOUT].expired := true;
    timeouts_left := timeouts_left - 1;
  else
    -- One register access: a disable, a reset of a queue disabled long
    -- before, or a QSTATE read
    if e < ENV_RESET then
      register_source.kind := DISABLE;
      register_source.queue := e - ENV_DISABLE;
    elsif e < ENV_STATUS then
      register_source.kind := RESET;
      register_source.queue := e - ENV_RESET;
    else
      register_source.kind := STATUS;
      register_source.queue := e - ENV_STATUS;
    endif;
    register_source.valid := true;
    controls_left := controls_left - 1;
  endif;

  pick := choice;
end;

procedure initialize(held_by_other: boolean);
begin
  undefine cache;
  for k: entry_t do
    cache[k].valid := false;
  end;
  other_held := held_by_other;
  if held_by_other then
    cache[ENTRIES - 1].valid := true;
    cache[ENTRIES - 1].other := true;
    cache[ENTRIES - 1].parked := 0;
  endif;
  for q: queue_t do
    sram[q].seq := 0;
    sram[q].fill := 0;
    sram[q].pos := 0;
    sram[q].wrap := true;
    sram[q].inflight := false;
    sram[q].gen := 0;
    sram[q].doorbell := false;
    sram[q].empty := true;
    sram[q].fault := false;
    enable[q] := true;
    undefine window[q];
    for k: slot_t do
      window[q][k].valid := false;
    end;
    clear_read(request[q]);
    clear_read(reads[q]);
    latest[q] := 0;
    for r: pos_t do
      driver[q].ring[r].avail := false;
      driver[q].ring[r].used := false;
      driver[q].ring[r].posted := false;
      driver[q].ring[r].inuse := false;
    end;
    driver[q].post_pos := 0;
    driver[q].post_wrap := true;
    driver[q].used_pos := 0;
    driver[q].used_wrap := true;
    next_number[q] := 0;
    next_decided[q] := 0;
    take_pos[q] := 0;
    take_wrap[q] := true;
    held[q] := 0;
    was_reset[q] := false;
    for k: number_t do
      staged[q][k] := false;
    end;
  end;
  undefine park;
  for k: park_t do
    park[k].valid := false;
  end;
  undefine pick;
  pick.valid := false;
  spacing := false;
  undefine pending;
  pending_count := 0;
  pending_issued := 0;
  clear_op(stage2);
  clear_op(stage3);
  clear_op(stage4);
  undefine commands;
  command_count := 0;
  undefine config_write;
  config_write.valid := false;
  clear_source(fetched_source);
  clear_source(doorbell_source);
  clear_source(register_source);
  staged_count := 0;
  clear seen;
  packets_left := PACKETS;
  posts_left := POSTS;
  controls_left := CONTROLS;
  timeouts_left := TIMEOUTS;
end;

function drained(): boolean;
begin
  return pending_count = 0 & parked_count() = 0 & !stage2.valid & !stage3.valid & !stage4.valid
       & command_count = 0;
end;

function quiet(): boolean;
begin
  return drained() & !config_write.valid & !fetched_source.valid & !doorbell_source.valid
       & !register_source.valid
       & !request[0].valid & !request[1].valid & !reads[0].valid & !reads[1].valid;
end;

-- Either both entries serve the two queues, or another queue holds one of
-- them with a packet of its own for the whole run
ruleset held_by_other: boolean do
  startstate "reset"
    initialize(held_by_other);
  endstartstate;
end;

-- Once every packet of the scenario has arrived and the block is quiet, it
-- starts again, so no state is left without a way out
rule "reset after the scenario"
  packets_left = 0 & quiet()
==>
begin
  initialize(other_held);
end;

ruleset e: env_t do
  rule "cycle"
    env_allowed(e)
  ==>
  begin
    cycle(e);
  end;
end;

-- The queues with parked packets never outnumber the cache entries
invariant "parked queues are cached"
  forall k: park_t do
    park[k].valid -> cached(park[k].queue)
  end;

invariant "parked count matches the park table"
  forall k: entry_t do
    (cache[k].valid & !cache[k].other) -> cache[k].parked = parked_of(cache[k].queue)
  end;

-- Every packet is admitted or dropped in the end, and the block empties
liveness "packets drain" drained();

cover "packet parked" seen.parked;
cover "packet parked behind a parked packet of its queue" seen.behind;
cover "parked packet admitted" seen.admitted;
cover "new packet admitted past a parked packet of the other queue" seen.passed;
cover "parked packet goes through the loop and stays parked" seen.stayed;
cover "park table full" seen.full;
cover "no cache entry for a packet" seen.no_entry;
cover "entry evicted" seen.evicted;
cover "parked packet in the pipeline during a replay" seen.spared;
cover "completion in the cycle a parked packet is chosen" seen.completion_at_pick;
cover "new packet of the queue in the pipeline while its parked packet is admitted" seen.new_while_admitting;
cover "parked packet dropped, queue disabled" seen.dropped_disabled;
cover "parked packet dropped, queue reset" seen.dropped_reset;
cover "parked packet dropped, queue in error" seen.dropped_error;
cover "parked packet dropped, ring found empty" seen.dropped_empty;
cover "parked packet dropped, wait timeout" seen.dropped_timeout;
cover "BUSY seen for a parked packet" seen.busy_parked;
