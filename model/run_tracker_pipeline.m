-- Run tracker operation pipeline, one rule firing per clock cycle
--
-- One queue with a ring of five descriptors is modelled in full: its
-- context SRAM word, cache entry, victim entries, four-slot window, open run,
-- refills through the descriptor fetch, a driver that posts and rings, a DMA
-- engine that samples the ring when a read is issued and completes it after
-- any delay, and a scatter that waits at buffer boundaries, asks for more,
-- times out and rolls back. A second queue stands for all other queues: one
-- of its operations passes the pipeline and evicts the first queue's entry
-- (the cache has one entry), but its own state never changes.
--
-- Left out, to finish within five minutes: more than two packets, four posted
-- descriptors and one eviction per run (the queue starts at ring position 3,
-- so those still cross the ring end); the second queue's own ring and
-- packets; register accesses and queue errors; byte lengths (a packet needs
-- one or two whole buffers); sequence numbers wider than 20 (a multiple of
-- the ring size, so a slot's sequence number fixes its ring position); more
-- than two generations; a second read in flight (the descriptor fetch takes
-- a refill request once the queue's one read has returned, stale or not);
-- and a scatter that asks for more buffers again without a completion in
-- between, which only repeats an answer.

const
  QUEUES: 2;
  OTHER: 1;
  ENTRIES: 1;
  VICTIMS: 3;
  RING: 5;
  SLOTS: 4;
  LIMIT: 4;
  SEQS: 20;
  GENS: 2;
  READS: 1;
  NEED: 2;
  NUMBERS: 2;
  REPLAYS: 2;
  PACKETS: 2;
  POSTS: 4;
  TOUCHES: 1;
  START: 3;

type
  queue_t: 0..QUEUES-1;
  entry_t: 0..ENTRIES-1;
  victim_t: 0..VICTIMS-1;
  pos_t: 0..RING-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  gen_t: 0..GENS-1;
  fill_t: 0..SLOTS;
  need_t: 0..NEED;
  number_t: 0..NUMBERS-1;
  read_t: 0..READS-1;
  replay_t: 0..REPLAYS-1;
  replay_count_t: 0..REPLAYS;
  kind_t: enum { PACKET, MORE, ROLLBACK, FETCHED, DOORBELL, TOUCH };
  pick_t: enum { PICK_NONE, PICK_WRITEBACK, PICK_REPLAY, PICK_PACKET, PICK_MORE,
                 PICK_ROLLBACK, PICK_FETCHED, PICK_DOORBELL };

  ring_state_t: record
    seq: seq_t;
    fill: fill_t;
    pos: pos_t;
    wrap: boolean;
    inflight: boolean;
    gen: gen_t;
    doorbell: boolean;
    empty: boolean;
  end;

  entry_rec: record
    valid: boolean;
    queue: queue_t;
    state: ring_state_t;
    open: boolean;
    run_seq: seq_t;
    run_pos: pos_t;
    run_wrap: boolean;
  end;

  victim_rec: record
    valid: boolean;
    queue: queue_t;
    state: ring_state_t;
    written: boolean;
    life: 0..4;
  end;

  slot_rec: record
    valid: boolean;
    seq: seq_t;
    pos: pos_t;
    wrap: boolean;
  end;

  window_t: array [slot_t] of slot_rec;

  op_rec: record
    valid: boolean;
    kind: kind_t;
    queue: queue_t;
    need: need_t;
    number: number_t;
    gen: gen_t;
    asked: fill_t;
    avail: fill_t;
    sram: ring_state_t;
    window: window_t;
  end;

  post_rec: record
    valid: boolean;
    kind: kind_t;
    queue: queue_t;
    entry: entry_t;
    number: number_t;
    resolved: boolean;
    drop: boolean;
    opens: boolean;
    take: fill_t;
    complete: boolean;
    buffers: window_t;
    fill: fill_t;
    seq: seq_t;
    gen: gen_t;
    grant: boolean;
  end;

  refill_rec: record
    valid: boolean;
    queue: queue_t;
    gen: gen_t;
    seq: seq_t;
    pos: pos_t;
    wrap: boolean;
    count: fill_t;
  end;

  read_rec: record
    valid: boolean;
    gen: gen_t;
    seq: seq_t;
    pos: pos_t;
    wrap: boolean;
    asked: fill_t;
    avail: fill_t;
  end;

  cmd_rec: record
    valid: boolean;
    queue: queue_t;
    number: number_t;
    drop: boolean;
    count: fill_t;
    complete: boolean;
    buffers: window_t;
    used_pos: pos_t;
    used_wrap: boolean;
  end;

  descriptor_rec: record
    avail: boolean;
    used: boolean;
    posted: boolean;
    inuse: boolean;
  end;

  scatter_rec: record
    active: boolean;
    queue: queue_t;
    need: need_t;
    count: need_t;
    pos: pos_t;
    wrap: boolean;
    complete: boolean;
    asking: boolean;
    fresh: boolean;
  end;

  packet_rec: record
    valid: boolean;
    queue: queue_t;
    need: need_t;
    number: number_t;
  end;

  source_rec: record
    valid: boolean;
    kind: kind_t;
    queue: queue_t;
    need: need_t;
    gen: gen_t;
    asked: fill_t;
    avail: fill_t;
  end;

var
  -- run tracker
  cache: array [entry_t] of entry_rec;
  victim: array [victim_t] of victim_rec;
  round: entry_t;
  sram: array [queue_t] of ring_state_t;
  stage2: op_rec;
  stage3: op_rec;
  stage4: op_rec;
  stage5: post_rec;
  stage6: refill_rec;
  refill: refill_rec;
  cmd: cmd_rec;
  replay: array [replay_t] of packet_rec;
  replay_count: replay_count_t;
  buffer_issued: boolean;
  -- sources held until issued
  ingress: packet_rec;
  more_source: source_rec;
  rollback_source: source_rec;
  doorbell_source: source_rec;
  fetched_source: source_rec;
  -- descriptor fetch, window SRAMs and DMA reads of the first queue
  window: window_t;
  latest: gen_t;
  reads: array [read_t] of read_rec;
  -- driver ring of the first queue
  ring: array [pos_t] of descriptor_rec;
  post_pos: pos_t;
  post_wrap: boolean;
  used_pos: pos_t;
  used_wrap: boolean;
  owed: boolean;
  -- scatter and ordering checks
  scatter: scatter_rec;
  next_number: number_t;
  expect_number: number_t;
  -- events of this cycle, for the cover properties
  seen: record
    replay_open: boolean;
    replay_window: boolean;
    drop_empty: boolean;
    victim_hit: boolean;
    stale_slot: boolean;
    stale_completion: boolean;
    reread: boolean;
    rollback_read: boolean;
  end;
  -- scenario budget
  packets_left: 0..PACKETS;
  posts_left: 0..POSTS;
  touches_left: 0..TOUCHES;

-- Functions

function smaller(a: 0..8; b: 0..8): 0..8;
begin
  if a < b then
    return a;
  else
    return b;
  endif;
end;

procedure advance(var p: pos_t; var w: boolean; k: fill_t);
var
  i: fill_t;
begin
  i := 0;
  while i < k do
    if p = RING - 1 then
      p := 0;
      w := !w;
    else
      p := p + 1;
    endif;
    i := i + 1;
  end;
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

function open_any(): boolean;
begin
  for i: entry_t do
    if cache[i].valid & cache[i].open then
      return true;
    endif;
  end;
  return false;
end;

function writeback_pending(): boolean;
begin
  for v: victim_t do
    if victim[v].valid & !victim[v].written then
      return true;
    endif;
  end;
  return false;
end;

-- A read tag is the queue and its generation; the descriptor fetch keeps a
-- tag busy until its completion returns, even when it is stale.
function tag_free(g: gen_t): boolean;
var
  free_slot: boolean;
begin
  free_slot := false;
  for r: read_t do
    if reads[r].valid & reads[r].gen = g then
      return false;
    endif;
    if !reads[r].valid then
      free_slot := true;
    endif;
  end;
  return free_slot;
end;

-- Ownership and data checks at the scatter: each buffer sits at the next ring
-- position of its packet, was posted by the driver in this lap, and is held
-- by no other packet.
procedure take_buffer(var p: pos_t; var w: boolean; b: slot_rec);
begin
  assert b.valid "buffer without data";
  assert b.pos = p & b.wrap = w "buffer out of ring order";
  assert ring[p].posted "buffer not posted by the driver";
  assert ring[p].avail = w "buffer from another lap";
  assert !ring[p].inuse "buffer given to two packets";
  ring[p].inuse := true;
  advance(p, w, 1);
end;

procedure release_buffers(first: pos_t; first_wrap: boolean; count: need_t; returned: boolean);
var
  p: pos_t;
  w: boolean;
begin
  p := first;
  w := first_wrap;
  for k: slot_t do
    if k < count then
      assert ring[p].inuse "releasing a buffer that is not held";
      ring[p].inuse := false;
      if returned then
        ring[p].posted := false;
      endif;
      advance(p, w, 1);
    endif;
  end;
end;

-- Environment events, one a cycle besides the scatter's own steps

const
  ENV_NONE: 0;
  ENV_FINISH: 1;
  ENV_TIMEOUT: 2;
  ENV_PACKET: 3;
  ENV_POST: ENV_PACKET + NEED;
  ENV_DOORBELL: ENV_POST + 1;
  ENV_OTHER_TOUCH: ENV_DOORBELL + 1;
  ENV_COMPLETE: ENV_OTHER_TOUCH + 1;
  ENV_LAST: ENV_COMPLETE + READS - 1;

type
  env_t: 0..ENV_LAST;

function env_allowed(e: env_t): boolean;
begin
  if e = ENV_NONE then
    return true;
  elsif e = ENV_FINISH then
    return scatter.active & scatter.complete;
  elsif e = ENV_TIMEOUT then
    return scatter.active & !scatter.complete & !scatter.asking & !rollback_source.valid;
  elsif e < ENV_POST then
    return !ingress.valid & packets_left > 0;
  elsif e = ENV_POST then
    return !ring[post_pos].posted & posts_left > 0;
  elsif e = ENV_DOORBELL then
    return owed & !doorbell_source.valid;
  elsif e = ENV_OTHER_TOUCH then
    return !doorbell_source.valid & touches_left > 0;
  else
    return reads[e - ENV_COMPLETE].valid & !fetched_source.valid;
  endif;
end;

-- Issue: the victim write-back takes the context SRAM cycle whenever one is
-- pending; then more buffers, rollback, doorbell, packet (replayed ones
-- first) and completion.

function packet_gate(): boolean;
begin
  return !buffer_issued & !open_any() & (!cmd.valid | !scatter.active);
end;

function pick_allowed(p: pick_t): boolean;
var
  choice: pick_t;
begin
  if writeback_pending() then
    choice := PICK_WRITEBACK;
  elsif more_source.valid & !buffer_issued then
    choice := PICK_MORE;
  elsif rollback_source.valid then
    choice := PICK_ROLLBACK;
  elsif doorbell_source.valid then
    choice := PICK_DOORBELL;
  elsif replay_count > 0 & packet_gate() then
    choice := PICK_REPLAY;
  elsif replay_count = 0 & ingress.valid & packet_gate() then
    choice := PICK_PACKET;
  elsif fetched_source.valid then
    choice := PICK_FETCHED;
  else
    choice := PICK_NONE;
  endif;
  return p = choice;
end;

-- One clock cycle. Stages are evaluated from the last to the first, so each
-- reads its input register before the stage ahead of it overwrites it.

procedure cycle(e: env_t; pick: pick_t);
var
  q: queue_t;
  r: read_t;
  op: op_rec;
  issued: op_rec;
  hit: boolean;
  hit_entry: entry_t;
  vhit: boolean;
  hit_victim: victim_t;
  st: ring_state_t;
  en: entry_t;
  allocate: boolean;
  found: boolean;
  slot: victim_t;
  usable: fill_t;
  stop: boolean;
  s: seq_t;
  take: fill_t;
  complete: boolean;
  replayed: boolean;
  resolved: boolean;
  drop: boolean;
  opens: boolean;
  closes: boolean;
  credits: 0..3;
  grant: boolean;
  any_open: boolean;
  cmd_busy: boolean;
  p: pos_t;
  w: boolean;
  next_pos: pos_t;
  next_wrap: boolean;
  list: array [0..3] of packet_rec;
  listed: 0..4;
  c: 0..ENTRIES;
begin
  clear seen;

  -- Start-of-cycle values that the loop decides on
  any_open := open_any();
  credits := 0;
  if stage5.valid & stage5.grant then
    credits := credits + 1;
  endif;
  if stage6.valid then
    credits := credits + 1;
  endif;
  if refill.valid then
    credits := credits + 1;
  endif;

  -- Victim write-back takes this cycle's context SRAM port
  if pick = PICK_WRITEBACK then
    for v: victim_t do
      if victim[v].valid & !victim[v].written then
        assert victim[v].life = 3 "victim write-back was delayed";
        sram[victim[v].queue] := victim[v].state;
        victim[v].written := true;
      endif;
    end;
  endif;

  -- Scatter takes the command whenever it is idle
  if cmd.valid & !scatter.active then
    assert cmd.number = expect_number "command out of ingress order";
    expect_number := (expect_number + 1) % NUMBERS;
    if !cmd.drop then
      p := cmd.used_pos;
      w := cmd.used_wrap;
      for k: slot_t do
        if k < cmd.count then
          take_buffer(p, w, cmd.buffers[k]);
        endif;
      end;
      scatter.active := true;
      scatter.queue := cmd.queue;
      scatter.count := cmd.count;
      scatter.pos := cmd.used_pos;
      scatter.wrap := cmd.used_wrap;
      scatter.complete := cmd.complete;
      scatter.asking := false;
      scatter.fresh := true;
      scatter.need := 0;
      if !cmd.complete then
        scatter.need := NEED - cmd.count;
      endif;
    endif;
    undefine cmd;
    cmd.valid := false;
  endif;
  cmd_busy := cmd.valid;

  -- Descriptor fetch takes the refill request when the tag is free; the DMA
  -- read samples the ring flags now, against the wrap counter that the
  -- request expects
  if refill.valid & tag_free(refill.gen) then
    found := false;
    for i: read_t do
      if !found & !reads[i].valid then
        found := true;
        r := i;
      endif;
    end;
    reads[r].valid := true;
    reads[r].gen := refill.gen;
    reads[r].seq := refill.seq;
    reads[r].pos := refill.pos;
    reads[r].wrap := refill.wrap;
    reads[r].asked := refill.count;
    reads[r].avail := 0;
    p := refill.pos;
    w := refill.wrap;
    stop := false;
    for k: slot_t do
      if k < refill.count then
        if !stop & ring[p].avail = w & ring[p].used != w then
          reads[r].avail := reads[r].avail + 1;
        else
          stop := true;
        endif;
        advance(p, w, 1);
      endif;
    end;
    latest := refill.gen;
    undefine refill;
    refill.valid := false;
  endif;

  -- Post stage 2: the refill request moves to the port register
  if stage6.valid & !refill.valid then
    refill := stage6;
    undefine stage6;
    stage6.valid := false;
  endif;

  -- Post stage 1: ring positions, command, reply, refill position
  if stage5.valid then
    en := stage5.entry;
    q := stage5.queue;
    p := cache[en].state.pos;
    w := cache[en].state.wrap;
    next_pos := p;
    next_wrap := w;
    switch stage5.kind
    case PACKET:
      if stage5.resolved then
        assert !cmd.valid "command register busy at the post stage";
        cmd.valid := true;
        cmd.queue := q;
        cmd.number := stage5.number;
        cmd.drop := stage5.drop;
        if !stage5.drop then
          cmd.count := stage5.take;
          cmd.complete := stage5.complete;
          cmd.buffers := stage5.buffers;
          cmd.used_pos := p;
          cmd.used_wrap := w;
          advance(next_pos, next_wrap, stage5.take);
          if stage5.opens then
            cache[en].run_pos := p;
            cache[en].run_wrap := w;
          endif;
        endif;
      endif;
    case MORE:
      advance(next_pos, next_wrap, stage5.take);
      if scatter.active then
        assert scatter.queue = q & scatter.asking "reply that the scatter did not ask for";
        assert stage5.complete = (stage5.take = scatter.need) "reply complete flag";
        p := scatter.pos;
        w := scatter.wrap;
        advance(p, w, scatter.count);
        for k: slot_t do
          if k < stage5.take then
            take_buffer(p, w, stage5.buffers[k]);
          endif;
        end;
        scatter.count := scatter.count + stage5.take;
        scatter.need := scatter.need - stage5.take;
        scatter.complete := stage5.complete;
        scatter.asking := false;
      endif;
      if stage5.complete then
        undefine cache[en].run_pos;
        undefine cache[en].run_wrap;
      endif;
    case ROLLBACK:
      next_pos := cache[en].run_pos;
      next_wrap := cache[en].run_wrap;
      undefine cache[en].run_pos;
      undefine cache[en].run_wrap;
    else
    endswitch;

    -- Written before the loop below runs, so an eviction of this entry in
    -- the same cycle carries the new position into its victim entry.
    if q != OTHER then
      cache[en].state.pos := next_pos;
      cache[en].state.wrap := next_wrap;
    endif;

    if stage5.grant then
      assert !stage6.valid "refill stage busy";
      p := next_pos;
      w := next_wrap;
      advance(p, w, stage5.fill);
      stage6.valid := true;
      stage6.queue := q;
      stage6.gen := stage5.gen;
      stage6.seq := (stage5.seq + stage5.fill) % SEQS;
      stage6.pos := p;
      stage6.wrap := w;
      stage6.count := smaller(smaller(LIMIT - stage5.fill, SLOTS - p % SLOTS), RING - p);
    endif;
  endif;

  -- Loop
  replayed := false;
  listed := 0;
  undefine stage5;
  stage5.valid := false;
  if stage4.valid then
    op := stage4;
    hit := false;
    for i: entry_t do
      if cache[i].valid & cache[i].queue = op.queue then
        assert !hit "two entries hold one queue";
        hit := true;
        hit_entry := i;
      endif;
    end;
    vhit := false;
    for v: victim_t do
      if victim[v].valid & victim[v].queue = op.queue then
        assert !vhit "two victim entries hold one queue";
        vhit := true;
        hit_victim := v;
      endif;
    end;
    if hit then
      st := cache[hit_entry].state;
      en := hit_entry;
    elsif vhit then
      st := victim[hit_victim].state;
      seen.victim_hit := true;
    else
      st := op.sram;
    endif;
    if op.queue = OTHER then
      assert st.fill = 0 & st.empty & !st.inflight "the other queue changed";
    endif;

    -- Allocation on a miss: round robin over entries without an open packet.
    -- With every entry open, the other queue's operation goes to an entry
    -- that this model does not hold.
    allocate := false;
    if !hit then
      found := false;
      for k := 0 to ENTRIES - 1 do
        c := (round + k) % ENTRIES;
        if !found & !(cache[c].valid & cache[c].open) then
          found := true;
          en := c;
        endif;
      end;
      assert found | op.queue = OTHER "no entry to allocate";
      allocate := found;
    endif;
    if allocate then
      if cache[en].valid then
        found := false;
        for v: victim_t do
          if !found & !(vhit & v = hit_victim) & (!victim[v].valid | victim[v].life = 1) then
            found := true;
            slot := v;
          endif;
        end;
        assert found "victim buffer full";
        undefine victim[slot];
        victim[slot].valid := true;
        victim[slot].queue := cache[en].queue;
        victim[slot].state := cache[en].state;
        victim[slot].written := false;
        victim[slot].life := 4;
      endif;
      if vhit then
        undefine victim[hit_victim];
        victim[hit_victim].valid := false;
      endif;
      undefine cache[en];
      cache[en].valid := true;
      cache[en].queue := op.queue;
      cache[en].state := st;
      if op.queue != OTHER then
        undefine sram[op.queue];
      endif;
      cache[en].open := false;
      round := (en + 1) % ENTRIES;
    endif;

    -- Usable buffers: from the head, valid in the state at the loop and in
    -- the window read at issue under the expected sequence number
    usable := 0;
    if op.queue != OTHER & (op.kind = PACKET | op.kind = MORE) then
      stop := false;
      for k := 0 to SLOTS - 1 do
        if !stop & k < st.fill then
          s := (st.seq + k) % SEQS;
          if op.window[s % SLOTS].valid & op.window[s % SLOTS].seq = s then
            usable := usable + 1;
          else
            stop := true;
            seen.stale_slot := true;
          endif;
        endif;
      end;
    endif;

    s := st.seq;
    take := 0;
    complete := false;
    resolved := false;
    drop := false;
    opens := false;
    closes := false;
    switch op.kind
    case PACKET:
      if any_open | cmd_busy then
        replayed := true;
        seen.replay_open := any_open;
      elsif usable = 0 then
        if st.fill = 0 & st.empty then
          resolved := true;
          drop := true;
          seen.drop_empty := true;
        else
          replayed := true;
          seen.replay_window := true;
        endif;
      else
        resolved := true;
        take := smaller(op.need, usable);
        complete := op.need <= usable;
        opens := !complete;
      endif;
    case MORE:
      assert hit & cache[en].open "more buffers for a queue without an open packet";
      assert !cmd_busy "reply register shared with a waiting command";
      take := smaller(op.need, usable);
      complete := op.need <= usable;
      closes := complete;
    case ROLLBACK:
      assert hit & cache[en].open "rollback for a queue without an open packet";
      closes := true;
      seen.rollback_read := st.inflight;
    case FETCHED:
      if op.gen = st.gen then
        assert st.inflight "completion of the current generation with no read in flight";
        assert st.fill + op.avail <= LIMIT "window overfilled";
        seen.reread := op.avail < op.asked & st.doorbell;
      else
        seen.stale_completion := true;
      endif;
    else
    endswitch;

    -- New loop state
    if op.kind = ROLLBACK then
      st.seq := cache[en].run_seq;
      st.fill := 0;
      st.gen := (st.gen + 1) % GENS;
      st.inflight := false;
      st.doorbell := false;
      st.empty := false;
    elsif op.kind = FETCHED then
      if op.gen = st.gen then
        if scatter.active then
          scatter.fresh := true;
        endif;
        st.fill := st.fill + op.avail;
        st.inflight := false;
        if op.avail < op.asked & !st.doorbell then
          st.empty := true;
        endif;
        st.doorbell := false;
      endif;
    elsif op.kind = DOORBELL then
      if st.inflight then
        st.doorbell := true;
      else
        st.empty := false;
      endif;
    elsif op.kind = PACKET | op.kind = MORE then
      st.seq := (st.seq + take) % SEQS;
      st.fill := st.fill - take;
    endif;

    grant := op.queue != OTHER & !st.inflight & !st.empty & st.fill < LIMIT & credits <= 1;
    if grant then
      st.inflight := true;
    endif;

    if hit | allocate then
      cache[en].state.seq := st.seq;
      cache[en].state.fill := st.fill;
      cache[en].state.inflight := st.inflight;
      cache[en].state.gen := st.gen;
      cache[en].state.doorbell := st.doorbell;
      cache[en].state.empty := st.empty;
      if opens then
        cache[en].open := true;
        cache[en].run_seq := s;
      endif;
      if closes then
        cache[en].open := false;
        undefine cache[en].run_seq;
      endif;
    endif;

    -- Post stage input
    if (hit | allocate) & (!replayed | grant) then
      stage5.valid := true;
      stage5.kind := op.kind;
      stage5.queue := op.queue;
      stage5.entry := en;
      stage5.resolved := resolved;
      stage5.drop := drop;
      stage5.opens := opens;
      stage5.take := take;
      stage5.complete := complete;
      stage5.fill := st.fill;
      stage5.seq := st.seq;
      stage5.gen := st.gen;
      stage5.grant := grant;
      if op.kind = PACKET then
        stage5.number := op.number;
      endif;
      for k := 0 to SLOTS - 1 do
        if k < take then
          stage5.buffers[k] := op.window[(s + k) % SLOTS];
        else
          stage5.buffers[k].valid := false;
        endif;
      end;
    else
      assert !resolved "a resolved packet without an entry";
    endif;

    -- Replay: this packet and every younger packet in the pipeline
    if replayed then
      list[0].valid := true;
      list[0].queue := op.queue;
      list[0].need := op.need;
      list[0].number := op.number;
      listed := 1;
      if stage3.valid & stage3.kind = PACKET then
        list[listed].valid := true;
        list[listed].queue := stage3.queue;
        list[listed].need := stage3.need;
        list[listed].number := stage3.number;
        listed := listed + 1;
        clear_op(stage3);
      endif;
      if stage2.valid & stage2.kind = PACKET then
        list[listed].valid := true;
        list[listed].queue := stage2.queue;
        list[listed].need := stage2.need;
        list[listed].number := stage2.number;
        listed := listed + 1;
        clear_op(stage2);
      endif;
    endif;
  endif;

  -- Stages 3 and 2 move on
  stage4 := stage3;
  stage3 := stage2;

  -- Issue: the chosen operation reads the context SRAM and, for buffer
  -- operations, the window
  clear_op(issued);
  switch pick
  case PICK_REPLAY:
    issued.valid := true;
    issued.kind := PACKET;
    issued.queue := replay[0].queue;
    issued.need := replay[0].need;
    issued.number := replay[0].number;
    for i := 0 to REPLAYS - 2 do
      replay[i] := replay[i + 1];
    end;
    undefine replay[REPLAYS - 1];
    replay[REPLAYS - 1].valid := false;
    replay_count := replay_count - 1;
  case PICK_PACKET:
    issued.valid := true;
    issued.kind := PACKET;
    issued.queue := ingress.queue;
    issued.need := ingress.need;
    issued.number := ingress.number;
    undefine ingress;
    ingress.valid := false;
  case PICK_MORE:
    issued.valid := true;
    issued.kind := MORE;
    issued.queue := more_source.queue;
    issued.need := more_source.need;
    clear_source(more_source);
  case PICK_ROLLBACK:
    issued.valid := true;
    issued.kind := ROLLBACK;
    issued.queue := rollback_source.queue;
    clear_source(rollback_source);
  case PICK_FETCHED:
    issued.valid := true;
    issued.kind := FETCHED;
    issued.queue := fetched_source.queue;
    issued.gen := fetched_source.gen;
    issued.asked := fetched_source.asked;
    issued.avail := fetched_source.avail;
    clear_source(fetched_source);
  case PICK_DOORBELL:
    issued.valid := true;
    issued.kind := doorbell_source.kind;
    issued.queue := doorbell_source.queue;
    clear_source(doorbell_source);
  else
  endswitch;
  buffer_issued := issued.valid & (issued.kind = PACKET | issued.kind = MORE);
  -- The SRAM copy of a queue that sits in the cache is stale and never
  -- used: an eviction before this operation's loop leaves a victim entry
  -- that the loop finds. It is left undefined, so any use is an error.
  if issued.valid then
    found := false;
    for i: entry_t do
      if cache[i].valid & cache[i].queue = issued.queue then
        found := true;
      endif;
    end;
    if !found then
      issued.sram := sram[issued.queue];
    endif;
    if issued.queue != OTHER & (issued.kind = PACKET | issued.kind = MORE) then
      issued.window := window;
    endif;
  endif;

  -- A packet issued in the cycle of a replay is cancelled as well
  if replayed & issued.valid & issued.kind = PACKET then
    list[listed].valid := true;
    list[listed].queue := issued.queue;
    list[listed].need := issued.need;
    list[listed].number := issued.number;
    listed := listed + 1;
    clear_op(issued);
  endif;
  stage2 := issued;

  if replayed then
    for i := 0 to REPLAYS - 1 do
      if i < replay_count then
        assert listed < 4 "replay list overflow";
        list[listed] := replay[i];
        listed := listed + 1;
      endif;
    end;
    assert listed <= REPLAYS "replay queue overflow";
    for i := 0 to REPLAYS - 1 do
      if i < listed then
        replay[i] := list[i];
      else
        undefine replay[i];
        replay[i].valid := false;
      endif;
    end;
    replay_count := listed;
  endif;

  -- Victim entries stay visible to the loop for three cycles after the
  -- cycle of their eviction, the first of which is their write-back
  for v: victim_t do
    if victim[v].valid then
      victim[v].life := victim[v].life - 1;
      if victim[v].life = 2 then
        assert victim[v].written "victim not written in the cycle after its eviction";
      endif;
      if victim[v].life = 0 then
        undefine victim[v];
        victim[v].valid := false;
      endif;
    endif;
  end;

  -- Scatter: it asks for more buffers first when it takes its command and
  -- then again after each completion that passes the loop (the RTL's scatter
  -- asks every eight cycles, which adds only repeated answers), and it times
  -- out only with no request unanswered
  if scatter.active & !scatter.complete & !scatter.asking & scatter.fresh
     & e != ENV_TIMEOUT & !more_source.valid then
    more_source.valid := true;
    more_source.kind := MORE;
    more_source.queue := scatter.queue;
    more_source.need := scatter.need;
    scatter.asking := true;
    scatter.fresh := false;
  endif;

  -- Environment
  if e = ENV_FINISH then
    assert scatter.pos = used_pos & scatter.wrap = used_wrap "used descriptor out of ring order";
    release_buffers(scatter.pos, scatter.wrap, scatter.count, true);
    ring[scatter.pos].avail := scatter.wrap;
    ring[scatter.pos].used := scatter.wrap;
    advance(used_pos, used_wrap, scatter.count);
    undefine scatter;
    scatter.active := false;
  elsif e = ENV_TIMEOUT then
    rollback_source.valid := true;
    rollback_source.kind := ROLLBACK;
    rollback_source.queue := scatter.queue;
    release_buffers(scatter.pos, scatter.wrap, scatter.count, false);
    undefine scatter;
    scatter.active := false;
  elsif e >= ENV_PACKET & e < ENV_POST then
    ingress.valid := true;
    ingress.queue := 0;
    ingress.need := e - ENV_PACKET + 1;
    ingress.number := next_number;
    next_number := (next_number + 1) % NUMBERS;
    packets_left := packets_left - 1;
  elsif e = ENV_POST then
    ring[post_pos].avail := post_wrap;
    ring[post_pos].used := !post_wrap;
    ring[post_pos].posted := true;
    advance(post_pos, post_wrap, 1);
    owed := true;
    posts_left := posts_left - 1;
  elsif e = ENV_DOORBELL then
    doorbell_source.valid := true;
    doorbell_source.kind := DOORBELL;
    doorbell_source.queue := 0;
    owed := false;
  elsif e = ENV_OTHER_TOUCH then
    doorbell_source.valid := true;
    doorbell_source.kind := TOUCH;
    doorbell_source.queue := OTHER;
    touches_left := touches_left - 1;
  elsif e >= ENV_COMPLETE then
    -- A completion of a stale generation is dropped; otherwise its
    -- available prefix goes into the window after this cycle's window read
    r := e - ENV_COMPLETE;
    seen.stale_completion := reads[r].gen != latest;
    if reads[r].gen = latest then
      p := reads[r].pos;
      w := reads[r].wrap;
      s := reads[r].seq;
      for k: slot_t do
        if k < reads[r].avail then
          window[s % SLOTS].valid := true;
          window[s % SLOTS].seq := s;
          window[s % SLOTS].pos := p;
          window[s % SLOTS].wrap := w;
          s := (s + 1) % SEQS;
          advance(p, w, 1);
        endif;
      end;
      fetched_source.valid := true;
      fetched_source.kind := FETCHED;
      fetched_source.queue := 0;
      fetched_source.gen := reads[r].gen;
      fetched_source.asked := reads[r].asked;
      fetched_source.avail := reads[r].avail;
    endif;
    undefine reads[r];
    reads[r].valid := false;
  endif;
end;

-- After the sweep: caches empty, every queue in its initial ring state

procedure initialize();
begin
  undefine cache;
  for i: entry_t do
    cache[i].valid := false;
  end;
  undefine victim;
  for v: victim_t do
    victim[v].valid := false;
  end;
  round := 0;
  for q: queue_t do
    sram[q].seq := 0;
    sram[q].fill := 0;
    sram[q].pos := START;
    sram[q].wrap := true;
    sram[q].inflight := false;
    sram[q].gen := 0;
    sram[q].doorbell := false;
    sram[q].empty := true;
  end;
  undefine window;
  for j: slot_t do
    window[j].valid := false;
  end;
  latest := 0;
  undefine reads;
  for r: read_t do
    reads[r].valid := false;
  end;
  for p: pos_t do
    ring[p].avail := false;
    ring[p].used := false;
    ring[p].posted := false;
    ring[p].inuse := false;
  end;
  post_pos := START;
  post_wrap := true;
  used_pos := START;
  used_wrap := true;
  owed := false;
  clear_op(stage2);
  clear_op(stage3);
  clear_op(stage4);
  undefine stage5;
  stage5.valid := false;
  undefine stage6;
  stage6.valid := false;
  undefine refill;
  refill.valid := false;
  undefine cmd;
  cmd.valid := false;
  undefine replay;
  for i: replay_t do
    replay[i].valid := false;
  end;
  replay_count := 0;
  buffer_issued := false;
  undefine ingress;
  ingress.valid := false;
  clear_source(more_source);
  clear_source(rollback_source);
  clear_source(doorbell_source);
  clear_source(fetched_source);
  undefine scatter;
  scatter.active := false;
  next_number := 0;
  expect_number := 0;
  clear seen;
  packets_left := PACKETS;
  posts_left := POSTS;
  touches_left := TOUCHES;
end;

function quiet(): boolean;
begin
  return !ingress.valid & replay_count = 0 & !cmd.valid & !scatter.active
    & !stage2.valid & !stage3.valid & !stage4.valid & !stage5.valid & !stage6.valid & !refill.valid
    & !more_source.valid & !rollback_source.valid & !doorbell_source.valid & !fetched_source.valid
    & !reads[0].valid & !writeback_pending();
end;

startstate "reset"
  initialize();
endstartstate;

-- Once the scenario is spent and the block has gone quiet, the block is
-- reset, so that no state is left without a way out.
rule "reset after the scenario"
  packets_left = 0 & posts_left = 0 & touches_left = 0 & quiet()
==>
begin
  initialize();
end;

ruleset e: env_t do
  ruleset pick: pick_t do
    rule "cycle"
      env_allowed(e) & pick_allowed(pick)
    ==>
    begin
      cycle(e, pick);
    end;
  end;
end;

-- At most one packet waits for buffers, so an entry can always be allocated
-- in a cache of two or more entries
invariant "one open packet"
  forall i: entry_t do
    forall j: entry_t do
      (i != j & cache[i].valid & cache[i].open) -> !(cache[j].valid & cache[j].open)
    end
  end;

-- A window slot in the state at the loop was already written when the
-- operation read the window, because completions pass the loop in order
-- after their window writes; the sequence number check never has to act.
invariant "no stale window slot at the loop"
  !seen.stale_slot;

-- Every packet can be carried out or dropped, whatever state the block is in
liveness "packets drain"
  !ingress.valid & replay_count = 0 & !cmd.valid & !scatter.active
  & !(stage2.valid & stage2.kind = PACKET) & !(stage3.valid & stage3.kind = PACKET)
  & !(stage4.valid & stage4.kind = PACKET) & !(stage5.valid & stage5.kind = PACKET);

-- Cases that the run must reach
cover "packet replayed behind an open packet" seen.replay_open;
cover "packet replayed while its read is on the way" seen.replay_window;
cover "packet dropped on an empty ring" seen.drop_empty;
cover "operation takes its state from a victim entry" seen.victim_hit;
cover "completion of a flushed window" seen.stale_completion;
cover "doorbell during a read leads to a new read" seen.reread;
cover "rollback with a read in flight" seen.rollback_read;
