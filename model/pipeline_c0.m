-- Bank pipeline S0 to S3 of one set of one bank in revision C0, one rule firing per clock cycle

const
  WAYS: 2;
  HANDLES: 3;
  SLOTS: 2;
  FILLS: 2;
  -- 0 as specified, 1 one step-priority flag per bank, which the replay can
  -- take, 2 no fill aging, 3 no update limit
  VARIANT: 0;

  -- grant limits, retry back-off and the bounds that are checked
  UPDATE_LIMIT: 5;
  FILL_LIMIT: 3;
  BACKOFF: 7;
  UPDATE_BOUND: 7;
  FILL_BOUND: 6;
  REPLAY_BOUND: 5;
  -- a turn of a queue entry costs at most 14 cycles: a load, six in S1 and
  -- the seven of the back-off
  WAIT_BOUND: SLOTS * 14;

type
  handle_t: scalarset(HANDLES);
  way_t: scalarset(WAYS);
  bit_t: 0..1;
  slot_t: 0..SLOTS-1;
  depth_t: 0..SLOTS;
  fill_index_t: 0..FILLS-1;
  fill_count_t: 0..FILLS;
  ahead_t: 0..2;
  skid_t: 0..1;
  skid_count_t: 0..2;
  rmw_t: 0..4;
  update_wait_t: 0..UPDATE_LIMIT;
  fill_wait_t: 0..FILL_LIMIT;
  backoff_t: 0..BACKOFF;
  update_lost_t: 0..UPDATE_BOUND+1;
  fill_lost_t: 0..FILL_BOUND+1;
  replay_lost_t: 0..REPLAY_BOUND+1;
  wait_t: 0..WAIT_BOUND+1;
  op_t: enum { INIT, PROCEED, COMMIT, ABORT };
  status_t: enum { OK, SENT, DONE, BUSY };
  use_t: enum { R_SEND, R_DONE, R_COMMIT, R_VICTIM };
  reserve_t: enum { V_NONE, V_COMMIT, V_INIT };
  fill_t: enum { F_ASK, F_WAIT, F_DATA };
  source_t: enum { G_NONE, G_RESERVED, G_UPDATE, G_FILL, G_STEP };

  -- stack row contents: hit 1 stands for +infinity, sp 1 for nodes left
  context_t: record
    hit: bit_t;
    sp: bit_t;
  end;

  -- a filling way is taken for its handle but not yet valid
  tag_rec: record
    valid: boolean;
    filling: boolean;
    tag: handle_t;
    sp: bit_t;
    pinned: boolean;
    abort_pending: boolean;
    hold: boolean;
    rmw: rmw_t;
  end;

  -- a queued step is ready once its context is resident, the oldest queued
  -- step of a handle records whether the handle has a way, and an issued
  -- step sits in the replay register
  step_rec: record
    op: op_t;
    handle: handle_t;
    hit: bit_t;
    queued: boolean;
    ready: boolean;
    alloc: boolean;
    issued: boolean;
  end;

  -- S2 request and write-data registers
  bank_rec: record
    read: boolean;
    write: boolean;
    way: way_t;
    data: context_t;
    use: use_t;
    handle: handle_t;
    want: context_t;
  end;

  -- macro output, then the S3 register
  read_rec: record
    valid: boolean;
    use: use_t;
    way: way_t;
    handle: handle_t;
    want: context_t;
    data: context_t;
  end;

  reserve_rec: record
    kind: reserve_t;
    way: way_t;
    hit: bit_t;
  end;

  reserve_list: array [ahead_t] of reserve_rec;

  victim_rec: record
    valid: boolean;
    ready: boolean;
    handle: handle_t;
    data: context_t;
    beats: bit_t;
  end;

  -- fill list entry, read in list order. Only the oldest has its data in
  -- the fill buffer.
  fill_rec: record
    state: fill_t;
    handle: handle_t;
    way: way_t;
    data: context_t;
  end;

  link_rec: record
    valid: boolean;
    ready: boolean;
    handle: handle_t;
    way: way_t;
    hit: bit_t;
  end;

  -- an update for a context of another set of the bank writes no row here
  update_rec: record
    other: boolean;
    handle: handle_t;
    way: way_t;
    hit: bit_t;
    sp: bit_t;
  end;

  owner_rec: record
    owned: boolean;
    handle: handle_t;
    hit: bit_t;
  end;

  step_in: record
    valid: boolean;
    op: op_t;
    handle: handle_t;
    hit: bit_t;
  end;

  update_in: record
    valid: boolean;
    other: boolean;
    way: way_t;
    sp: bit_t;
  end;

var
  tags: array [way_t] of tag_rec;
  rows: array [way_t] of context_t;
  steps: array [slot_t] of step_rec;
  depth: depth_t;
  reserve: reserve_list;
  bank: bank_rec;
  macro: read_rec;
  output: read_rec;
  -- step-priority flags of the step in S0 and of the replay register, and the
  -- counts of cycles in which the head update and the fill write lost the bank
  s0_aged: boolean;
  replay_aged: boolean;
  -- the step in S0 has lent its turn to a replay in this wait
  s0_lent: boolean;
  update_wait: update_wait_t;
  fill_wait: fill_wait_t;
  backoff: backoff_t;
  victim: victim_rec;
  fills: array [fill_index_t] of fill_rec;
  fill_count: fill_count_t;
  memory: array [handle_t] of context_t;
  link: link_rec;
  skid: array [skid_t] of update_rec;
  skid_count: skid_count_t;
  unit: array [way_t] of owner_rec;
  live: array [handle_t] of boolean;
  expect: array [handle_t] of context_t;
  -- a run in which other sets of the bank send updates, on two handles
  busy: boolean;
  used: array [handle_t] of boolean;
  -- wait counters of the checks
  update_lost: update_lost_t;
  fill_lost: fill_lost_t;
  replay_lost: replay_lost_t;
  s0_lost: boolean;
  head_wait: wait_t;

-- lookups

function resident(h: handle_t): boolean;
begin
  return exists w: way_t do tags[w].valid & tags[w].tag = h endexists;
end;

function filling(h: handle_t): boolean;
begin
  return exists w: way_t do tags[w].filling & tags[w].tag = h endexists;
end;

function in_transit(h: handle_t): boolean;
begin
  return (victim.valid & victim.handle = h) | filling(h);
end;

function has_queued(h: handle_t): boolean;
begin
  return exists i: slot_t do i < depth & steps[i].queued & steps[i].handle = h endexists;
end;

function older_step(i: slot_t; h: handle_t): boolean;
begin
  return exists j: slot_t do j < i & steps[j].handle = h endexists;
end;

function queue_head(i: slot_t): boolean;
begin
  return i < depth & steps[i].queued & !older_step(i, steps[i].handle);
end;

function abort_waiting(h: handle_t): boolean;
begin
  return exists i: slot_t do i < depth & steps[i].op = ABORT & steps[i].handle = h endexists;
end;

function held(h: handle_t): boolean;
begin
  return exists w: way_t do tags[w].valid & tags[w].tag = h & tags[w].rmw > 0 endexists;
end;

function victim_ok(w: way_t): boolean;
begin
  return tags[w].valid & !tags[w].pinned & !tags[w].hold & tags[w].rmw = 0;
end;

function free_way(w: way_t): boolean;
begin
  return !tags[w].valid & !tags[w].filling;
end;

function any_free(): boolean;
begin
  return exists w: way_t do free_way(w) endexists;
end;

function any_victim(): boolean;
begin
  return exists w: way_t do victim_ok(w) endexists;
end;

function fill_space(): boolean;
begin
  return fill_count < FILLS;
end;

-- a miss takes a way at S1 only with a free fill slot and, when it evicts,
-- a free victim buffer
function miss_can_take(): boolean;
begin
  return (any_free() | any_victim()) & fill_space() & (any_free() | !victim.valid);
end;

function fill_ready(): boolean;
begin
  return fill_count > 0 & fills[0].state = F_DATA;
end;

-- the heads without a way form the set's list in arrival order
function waiting_head(i: slot_t): boolean;
begin
  return queue_head(i) & !steps[i].alloc;
end;

function set_waiting(): boolean;
begin
  return exists i: slot_t do waiting_head(i) endexists;
end;

function set_first(i: slot_t): boolean;
begin
  return waiting_head(i) & !(exists j: slot_t do j < i & waiting_head(j) endexists);
end;

-- the replay register loads ready heads, and the oldest waiting miss of the
-- set while a fill slot and the victim buffer are free and no back-off runs
function ready_head(i: slot_t): boolean;
begin
  return queue_head(i) & !steps[i].issued & steps[i].ready;
end;

function retry_head(i: slot_t): boolean;
begin
  return set_first(i) & !steps[i].issued & fill_space() & !victim.valid & backoff = 0;
end;

function fresh(): context_t;
var c: context_t;
begin
  c.hit := 1;
  c.sp := 1;
  return c;
end;

function lower(a: bit_t; b: bit_t): bit_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

-- bookkeeping

procedure clear_bank();
begin
  bank.read := false;
  bank.write := false;
  undefine bank.way;
  undefine bank.data;
  undefine bank.use;
  undefine bank.handle;
  undefine bank.want;
end;

procedure clear_read(var r: read_rec);
begin
  r.valid := false;
  undefine r.use;
  undefine r.way;
  undefine r.handle;
  undefine r.want;
  undefine r.data;
end;

procedure clear_reserve(var r: reserve_rec);
begin
  r.kind := V_NONE;
  undefine r.way;
  undefine r.hit;
end;

procedure free_tag(w: way_t);
begin
  tags[w].valid := false;
  tags[w].filling := false;
  undefine tags[w].tag;
  undefine tags[w].sp;
  undefine tags[w].pinned;
  undefine tags[w].abort_pending;
  undefine tags[w].hold;
  tags[w].rmw := 0;
end;

-- the memory copy of a resident handle is stale and is rewritten before any read
procedure set_tag(w: way_t; h: handle_t; sp: bit_t; hold: boolean);
begin
  undefine memory[h];
  tags[w].valid := true;
  tags[w].filling := false;
  tags[w].tag := h;
  tags[w].sp := sp;
  tags[w].pinned := false;
  tags[w].abort_pending := false;
  tags[w].hold := hold;
  tags[w].rmw := 0;
end;

procedure forget(h: handle_t);
begin
  live[h] := false;
  undefine expect[h];
  if !in_transit(h) then
    undefine memory[h];
  end;
end;

procedure answer(i: slot_t; status: status_t);
var h: handle_t;
begin
  h := steps[i].handle;
  if status != BUSY then
    assert !older_step(i, h) "status of a step leaves ahead of an earlier step of its handle";
  end;
  if status = OK & steps[i].op = INIT then
    live[h] := true;
    expect[h] := fresh();
  end;
  if status = OK & steps[i].op = ABORT then
    forget(h);
  end;
  for j: slot_t do
    if j >= i & j + 1 < depth then
      steps[j] := steps[j + 1];
    end;
  end;
  undefine steps[depth - 1];
  depth := depth - 1;
end;

procedure release_hold(h: handle_t);
begin
  if !has_queued(h) then
    for w: way_t do
      if tags[w].valid & tags[w].tag = h then
        tags[w].hold := false;
      end;
    end;
  end;
end;

procedure request_read(w: way_t; use: use_t; h: handle_t; want: context_t);
begin
  bank.read := true;
  bank.way := w;
  bank.use := use;
  bank.handle := h;
  bank.want := want;
end;

procedure request_write(w: way_t; data: context_t);
begin
  bank.write := true;
  bank.way := w;
  bank.data := data;
end;

procedure start_eviction(w: way_t);
begin
  assert !tags[w].pinned "pinned context chosen as victim";
  assert !has_queued(tags[w].tag) "context evicted before its queued steps replayed";
  victim.valid := true;
  victim.ready := false;
  victim.handle := tags[w].tag;
  undefine victim.data;
  victim.beats := 0;
  request_read(w, R_VICTIM, tags[w].tag, expect[tags[w].tag]);
end;

-- the way waits for the fill, which joins the end of the fill list
procedure take_way(h: handle_t);
var taken: boolean;
begin
  taken := false;
  for v: way_t do
    if !taken & free_way(v) then
      fills[fill_count].way := v;
      taken := true;
    end;
  end;
  for v: way_t do
    if !taken & victim_ok(v) then
      start_eviction(v);
      fills[fill_count].way := v;
      taken := true;
    end;
  end;
  tags[fills[fill_count].way].valid := false;
  tags[fills[fill_count].way].filling := true;
  tags[fills[fill_count].way].tag := h;
  undefine tags[fills[fill_count].way].sp;
  undefine tags[fills[fill_count].way].pinned;
  undefine tags[fills[fill_count].way].abort_pending;
  undefine tags[fills[fill_count].way].hold;
  fills[fill_count].state := F_ASK;
  fills[fill_count].handle := h;
  undefine fills[fill_count].data;
  fill_count := fill_count + 1;
end;

-- one step in S1, which stays for the next cycle when it does nothing here
-- (took stays false)

procedure run_step(i: slot_t; reserved_next: boolean; link_busy: boolean; other_due: boolean;
                   var next_reserve: reserve_list; var took: boolean;
                   var served: boolean; var failed: boolean);
var h: handle_t;
var w: way_t;
var replay: boolean;
var queued_before: boolean;
var waiting_before: boolean;
var taken: boolean;
begin
  h := steps[i].handle;
  replay := steps[i].issued;
  took := false;

  -- retry of the oldest waiting miss; a failed one starts the back-off
  if replay & !steps[i].alloc then
    assert !resident(h) "retried miss finds its context resident";
    took := true;
    steps[i].issued := false;
    if miss_can_take() then
      take_way(h);
      steps[i].alloc := true;
      served := true;
    else
      failed := true;
    end;
    return;
  end;

  -- a new proceed or commit behind queued steps of its handle, or a miss,
  -- which takes no way while its set has a waiting miss or the retry of
  -- another set is due
  queued_before := has_queued(h);
  waiting_before := set_waiting();
  if !replay & (steps[i].op = PROCEED | steps[i].op = COMMIT) & (queued_before | !resident(h)) then
    took := true;
    steps[i].queued := true;
    steps[i].issued := false;
    steps[i].ready := resident(h);
    steps[i].alloc := queued_before;
    if !queued_before & !waiting_before & !other_due & miss_can_take() then
      take_way(h);
      steps[i].alloc := true;
    end;
    return;
  end;

  if !replay & (queued_before | (victim.valid & victim.handle = h)) then
    took := true;
    answer(i, BUSY);
    return;
  end;

  assert !replay | resident(h) "replayed step finds its context absent";
  if resident(h) then
    if held(h) then
      return;
    end;
    for v: way_t do
      if tags[v].valid & tags[v].tag = h then
        w := v;
      end;
    end;
    took := true;
    switch steps[i].op
    case INIT:
      if tags[w].pinned then
        answer(i, BUSY);
      else
        request_write(w, fresh());
        tags[w].sp := 1;
        tags[w].abort_pending := false;
        answer(i, OK);
      end;
    case PROCEED:
      if tags[w].pinned then
        answer(i, BUSY);
      elsif tags[w].sp = 0 then
        request_read(w, R_DONE, h, expect[h]);
        answer(i, DONE);
      elsif !link_busy then
        link.valid := true;
        link.ready := false;
        link.handle := h;
        link.way := w;
        request_read(w, R_SEND, h, expect[h]);
        tags[w].pinned := true;
        answer(i, SENT);
      else
        took := false;
      end;
    case COMMIT:
      if tags[w].pinned then
        answer(i, BUSY);
      else
        request_read(w, R_COMMIT, h, expect[h]);
        next_reserve[2].kind := V_COMMIT;
        next_reserve[2].way := w;
        next_reserve[2].hit := steps[i].hit;
        tags[w].rmw := 4;
        expect[h].hit := lower(steps[i].hit, expect[h].hit);
        answer(i, OK);
      end;
    case ABORT:
      if tags[w].pinned then
        tags[w].abort_pending := true;
      else
        free_tag(w);
      end;
      answer(i, OK);
    end;
    if replay & took then
      release_hold(h);
    end;

  elsif steps[i].op = ABORT then
    took := true;
    answer(i, OK);

  elsif !(any_free() | any_victim()) | waiting_before then
    took := true;
    answer(i, BUSY);

  elsif any_free() then
    took := true;
    taken := false;
    for v: way_t do
      if !taken & free_way(v) then
        set_tag(v, h, 1, false);
        request_write(v, fresh());
        taken := true;
      end;
    end;
    answer(i, OK);

  elsif !victim.valid & !reserved_next & !other_due then
    -- an evicting init needs a free victim buffer and a free slot t+1
    took := true;
    taken := false;
    for v: way_t do
      if !taken & victim_ok(v) then
        start_eviction(v);
        set_tag(v, h, 1, false);
        next_reserve[0].kind := V_INIT;
        next_reserve[0].way := v;
        taken := true;
      end;
    end;
    answer(i, OK);
  end;
end;

-- write data of each requester

function step_data(): context_t;
begin
  return fresh();
end;

function update_data(): context_t;
var c: context_t;
begin
  c.hit := skid[0].hit;
  c.sp := skid[0].sp;
  return c;
end;

-- one clock cycle

procedure clock(step: step_in; offer: update_in; context_ready: boolean; other_due: boolean);
var next_reserve: reserve_list;
var current: bank_rec;
var next_macro: read_rec;
var link_busy: boolean;
var link_ready: boolean;
var skid_start: skid_count_t;
var response_due: boolean;
var reserved_next: boolean;
var step_slot: depth_t;
var source: source_t;
var merged: context_t;
var w: way_t;
var h: handle_t;
var replay_start: boolean;
var s0_present: boolean;
var step_aged: boolean;
var update_first: boolean;
var fill_present: boolean;
var fill_first: boolean;
var fill_aged: boolean;
var lost_before: boolean;
var took: boolean;
var served: boolean;
var failed: boolean;
var way_open: boolean;
var counted: boolean;
var waiting: boolean;
var load: boolean;
var load_handle: handle_t;
var loaded: boolean;
begin
  current := bank;
  link_busy := link.valid;
  link_ready := link.ready;
  skid_start := skid_count;
  response_due := fill_count > 0 & fills[0].state = F_WAIT;
  reserved_next := reserve[1].kind != V_NONE;
  waiting := exists i: slot_t do set_first(i) endexists;
  way_open := any_free() | any_victim();
  counted := fill_space() & !victim.valid & !link.valid;
  served := false;
  failed := false;

  for k: ahead_t do
    if k < 2 then
      next_reserve[k] := reserve[k + 1];
    else
      clear_reserve(next_reserve[k]);
    end;
  end;

  -- S4: the S3 register feeds the link buffer and the victim buffer
  if output.valid then
    assert output.data = output.want | isundefined(output.want.hit)
      "read returns a context other than the last one written";
    switch output.use
    case R_SEND:
      assert link.valid & !link.ready & link.way = output.way "context read with no link slot";
      link.ready := true;
      link.hit := output.data.hit;
    case R_VICTIM:
      assert victim.valid & !victim.ready "victim read with no victim buffer";
      victim.data := output.data;
      victim.ready := true;
    else
    end;
  end;

  -- the replay register loads the oldest ready head, or the set's oldest
  -- waiting miss
  load := false;
  undefine load_handle;
  for i: slot_t do
    if !load & (ready_head(i) | retry_head(i)) then
      load := true;
      load_handle := steps[i].handle;
    end;
  end;

  -- S1 takes the replay register ahead of the oldest new step
  step_slot := SLOTS;
  for i: slot_t do
    if step_slot = SLOTS & i < depth & steps[i].issued then
      step_slot := i;
    end;
  end;
  replay_start := step_slot < SLOTS;
  s0_present := exists i: slot_t do i < depth & !steps[i].queued endexists;
  for i: slot_t do
    if step_slot = SLOTS & i < depth & !steps[i].queued then
      step_slot := i;
    end;
  end;

  -- grant: the reserved slot, an update at its limit, a fill at its limit,
  -- a step that lost its bank, a fill that lost it, an update, a fill, a
  -- step
  -- the first replay ahead of an aged step in S0 (always of this bank here)
  -- goes with that step's turn, once in the step's wait
  if VARIANT = 1 | !replay_start then
    step_aged := s0_aged;
  else
    step_aged := replay_aged | (s0_aged & !s0_lent);
  end;
  update_first := VARIANT != 3 & skid_start > 0 & update_wait = UPDATE_LIMIT;
  fill_present := fill_ready();
  fill_first := VARIANT != 2 & fill_present & fill_wait = FILL_LIMIT;
  fill_aged := VARIANT != 2 & fill_present & fill_wait > 0;

  source := G_NONE;
  if reserve[0].kind != V_NONE then
    source := G_RESERVED;
  elsif update_first then
    source := G_UPDATE;
  elsif fill_first then
    source := G_FILL;
  elsif step_aged & step_slot < SLOTS then
    source := G_STEP;
  elsif fill_aged then
    source := G_FILL;
  elsif skid_start > 0 then
    source := G_UPDATE;
  elsif fill_present then
    source := G_FILL;
  elsif step_slot < SLOTS then
    source := G_STEP;
  end;

  -- a step that has lost its bank goes ahead of everything but the reserved
  -- slot and the two limits
  if replay_start then
    lost_before := replay_lost > 0;
  else
    lost_before := s0_lost;
  end;
  if step_slot < SLOTS & lost_before & source != G_STEP then
    assert source = G_RESERVED | (source = G_UPDATE & update_first)
           | (source = G_FILL & fill_first)
      "a step that lost its bank loses it again only to a reserved slot or a limit";
  end;

  clear_bank();
  switch source
  case G_RESERVED:
    switch reserve[0].kind
    case V_COMMIT:
      assert output.valid & output.use = R_COMMIT & output.way = reserve[0].way
        "commit write has no read data";
      merged := output.data;
      merged.hit := lower(output.data.hit, reserve[0].hit);
      request_write(reserve[0].way, merged);
    case V_INIT:
      request_write(reserve[0].way, fresh());
    end;

  case G_UPDATE:
    if !skid[0].other then
      w := skid[0].way;
      h := skid[0].handle;
      if !(tags[w].valid & tags[w].tag = h & tags[w].pinned) then
        error "update for a way that does not hold a pinned context of its handle";
      end;
      request_write(w, update_data());
      tags[w].sp := skid[0].sp;
      if live[h] then
        expect[h].sp := skid[0].sp;
      end;
      tags[w].pinned := false;
      if tags[w].abort_pending then
        free_tag(w);
      end;
    end;
    if skid_count = 2 then
      skid[0] := skid[1];
    else
      undefine skid[0];
    end;
    undefine skid[1];
    skid_count := skid_count - 1;

  -- the fill list retires its oldest fill into the way taken for it
  case G_FILL:
    h := fills[0].handle;
    w := fills[0].way;
    assert fills[0].data = expect[h] "fill returns a context other than the last one written";
    set_tag(w, h, fills[0].data.sp, true);
    request_write(w, fills[0].data);
    for i: slot_t do
      if i < depth & steps[i].queued & steps[i].handle = h then
        steps[i].ready := true;
      end;
    end;
    for k: fill_index_t do
      if k + 1 < fill_count then
        fills[k] := fills[k + 1];
      end;
    end;
    undefine fills[fill_count - 1];
    fill_count := fill_count - 1;

  case G_STEP:
    run_step(step_slot, reserved_next, link_busy, other_due, next_reserve, took, served, failed);
    if bank.write then
      bank.data := step_data();
    end;

  else
  end;

  -- the register loads when it is empty or S1 takes its step
  if load & (!replay_start | (source = G_STEP & took)) then
    loaded := false;
    for i: slot_t do
      if !loaded & i < depth & steps[i].queued & steps[i].handle = load_handle then
        steps[i].issued := true;
        loaded := true;
      end;
    end;
  end;

  -- macro: the S2 registers drive the pins, the read data is registered
  -- at the macro output and then in S3
  clear_read(next_macro);
  if current.read then
    next_macro.valid := true;
    next_macro.use := current.use;
    next_macro.way := current.way;
    next_macro.handle := current.handle;
    next_macro.want := current.want;
    next_macro.data := rows[current.way];
  end;
  if current.write then
    rows[current.way] := current.data;
  end;
  output := macro;
  macro := next_macro;
  reserve := next_reserve;

  for v: way_t do
    if tags[v].rmw > 0 then
      tags[v].rmw := tags[v].rmw - 1;
    end;
  end;

  -- aging: each source's flag is set by a cycle in which its step is in S1
  -- and loses the bank, and the flag of the step in S0 is kept while the
  -- replay holds S1
  if VARIANT = 1 then
    if step_slot < SLOTS then
      s0_aged := source != G_STEP;
    end;
  elsif replay_start then
    -- a cycle in which the replay loses the bank counts as lost for S0 too,
    -- and the turn stays lent until the step in S0 gets the bank
    replay_aged := source != G_STEP;
    s0_lent := s0_present & (s0_aged | source != G_STEP) & (s0_lent | s0_aged);
    s0_aged := s0_present & (s0_aged | source != G_STEP);
  else
    replay_aged := false;
    s0_aged := s0_present & source != G_STEP;
    s0_lent := s0_aged & s0_lent;
  end;
  if skid_start > 0 & source != G_UPDATE then
    if update_wait < UPDATE_LIMIT then
      update_wait := update_wait + 1;
    end;
    if update_lost <= UPDATE_BOUND then
      update_lost := update_lost + 1;
    end;
  else
    update_wait := 0;
    update_lost := 0;
  end;
  if fill_present & source != G_FILL then
    if fill_wait < FILL_LIMIT then
      fill_wait := fill_wait + 1;
    end;
    if fill_lost <= FILL_BOUND then
      fill_lost := fill_lost + 1;
    end;
  else
    fill_wait := 0;
    fill_lost := 0;
  end;
  if replay_start & source != G_STEP then
    if replay_lost <= REPLAY_BOUND then
      replay_lost := replay_lost + 1;
    end;
  else
    replay_lost := 0;
  end;
  if !replay_start then
    s0_lost := s0_present & source != G_STEP;
  end;

  -- back-off after a failed retry
  if failed then
    backoff := BACKOFF;
  elsif backoff > 0 then
    backoff := backoff - 1;
  end;

  -- the oldest waiting miss counts the cycles in which a way of its set may
  -- be taken, a fill slot and the victim buffer are free and the link has
  -- room, and starts again when no way may be taken
  if served | !waiting | !way_open then
    head_wait := 0;
  elsif counted & head_wait <= WAIT_BOUND then
    head_wait := head_wait + 1;
  end;

  -- intersection unit
  if link_busy & link_ready & context_ready then
    assert !unit[link.way].owned "context sent for a way the unit already owns";
    unit[link.way].owned := true;
    unit[link.way].handle := link.handle;
    unit[link.way].hit := link.hit;
    link.valid := false;
    link.ready := false;
    undefine link.handle;
    undefine link.way;
    undefine link.hit;
  end;
  if offer.valid & skid_start < 2 then
    skid[skid_count].other := offer.other;
    if !offer.other then
      skid[skid_count].handle := unit[offer.way].handle;
      skid[skid_count].way := offer.way;
      skid[skid_count].hit := unit[offer.way].hit;
      skid[skid_count].sp := offer.sp;
      unit[offer.way].owned := false;
      undefine unit[offer.way].handle;
      undefine unit[offer.way].hit;
    end;
    skid_count := skid_count + 1;
  end;

  -- memory port, always ready here: victim writes go ahead of the fill
  -- reads, which leave in list order, and the read data is back in the
  -- next cycle while the fill buffer is free. With one victim buffer no
  -- ready read waits behind a write request, so the read turn is left out.
  if response_due then
    fills[0].state := F_DATA;
  end;
  if victim.valid & victim.ready then
    if victim.beats = 0 then
      victim.beats := 1;
    else
      memory[victim.handle] := victim.data;
      victim.valid := false;
      victim.ready := false;
      undefine victim.handle;
      undefine victim.data;
      undefine victim.beats;
    end;
  else
    loaded := false;
    for k: fill_index_t do
      if !loaded & k < fill_count & fills[k].state = F_ASK then
        loaded := true;
        h := fills[k].handle;
        if !(victim.valid & victim.handle = h) then
          assert !isundefined(memory[h].sp) "fill read overtakes the eviction's writes";
          fills[k].data := memory[h];
          fills[k].state := F_WAIT;
        end;
      end;
    end;
  end;

  -- S0: the step input register
  if step.valid then
    steps[depth].op := step.op;
    steps[depth].handle := step.handle;
    if step.op = COMMIT then
      steps[depth].hit := step.hit;
    else
      undefine steps[depth].hit;
    end;
    steps[depth].queued := false;
    undefine steps[depth].ready;
    undefine steps[depth].alloc;
    steps[depth].issued := false;
    depth := depth + 1;
  end;

  -- a freed row is always written again before it is read, and a victim
  -- row is read in the next cycle
  for v: way_t do
    if !tags[v].valid & !(bank.write & bank.way = v) & !(bank.read & bank.way = v) then
      undefine rows[v];
    end;
  end;
end;

procedure reset_state();
begin
  for w: way_t do
    free_tag(w);
    undefine rows[w];
    unit[w].owned := false;
    undefine unit[w].handle;
    undefine unit[w].hit;
  end;
  for i: slot_t do
    undefine steps[i];
  end;
  depth := 0;
  for k: ahead_t do
    clear_reserve(reserve[k]);
  end;
  clear_bank();
  clear_read(macro);
  clear_read(output);
  s0_aged := false;
  replay_aged := false;
  s0_lent := false;
  update_wait := 0;
  fill_wait := 0;
  backoff := 0;
  victim.valid := false;
  victim.ready := false;
  undefine victim.handle;
  undefine victim.data;
  undefine victim.beats;
  for k: fill_index_t do
    undefine fills[k];
  end;
  fill_count := 0;
  link.valid := false;
  link.ready := false;
  undefine link.handle;
  undefine link.way;
  undefine link.hit;
  for k: skid_t do
    undefine skid[k];
  end;
  skid_count := 0;
  for h: handle_t do
    live[h] := false;
    undefine expect[h];
    undefine memory[h];
  end;
  busy := false;
  for h: handle_t do
    used[h] := false;
  end;
  update_lost := 0;
  fill_lost := 0;
  replay_lost := 0;
  s0_lost := false;
  head_wait := 0;
end;

startstate "reset"
begin
  reset_state();
end;

-- Three handles in two ways leave at most one live context absent, so the
-- search also starts with every context written to memory, as if handles
-- outside the model had evicted them.
startstate "every context in memory"
begin
  reset_state();
  for h: handle_t do
    live[h] := true;
    expect[h] := fresh();
    memory[h] := fresh();
  end;
end;

-- Other sets of the bank may send an update in any cycle. That run uses two
-- handles, both in memory at the start, to keep the search within its time.
startstate "a bank shared with busy sets"
var count: 0..2;
begin
  reset_state();
  busy := true;
  count := 0;
  for h: handle_t do
    if count < 2 then
      used[h] := true;
      live[h] := true;
      expect[h] := fresh();
      memory[h] := fresh();
      count := count + 1;
    end;
  end;
end;

-- inputs of a cycle

-- the retry of a miss of another set may be due in any cycle, except in
-- the run with busy sets. It matters only to a miss or an evicting init at
-- S1.
function deferrable(): boolean;
var h: handle_t;
begin
  if exists i: slot_t do i < depth & steps[i].issued endexists then
    return false;
  end;
  for i: slot_t do
    if i < depth & !steps[i].queued
       & !(exists j: slot_t do j < i & !steps[j].queued endexists) then
      h := steps[i].handle;
      return !resident(h) & !has_queued(h)
             & (steps[i].op = PROCEED | steps[i].op = COMMIT
                | (steps[i].op = INIT & !in_transit(h) & !any_free()));
    end;
  end;
  return false;
end;

function due_ok(): boolean;
begin
  return !busy & deferrable();
end;

function inputs_ok(context_ready: boolean): boolean;
begin
  return context_ready -> (link.valid & link.ready);
end;

-- the shader sends proceeds, commits and aborts only to live handles
function step_ok(h: handle_t; kind: 0..3): boolean;
begin
  return depth < SLOTS & (kind = 0 | (live[h] & !abort_waiting(h))) & (!busy | used[h]);
end;

-- a commit carries a hit closer than +infinity
function make_step(h: handle_t; kind: 0..3): step_in;
var s: step_in;
begin
  s.valid := true;
  s.handle := h;
  undefine s.hit;
  switch kind
  case 0:
    s.op := INIT;
  case 1:
    s.op := PROCEED;
  case 2:
    s.op := COMMIT;
    s.hit := 0;
  else
    s.op := ABORT;
  end;
  return s;
end;

function no_step(): step_in;
var s: step_in;
begin
  s.valid := false;
  undefine s.op;
  undefine s.handle;
  undefine s.hit;
  return s;
end;

-- the unit keeps one node fetch per context here, so an update retires it
-- and leaves SP at 0 or 1
function make_update(w: way_t; sp: bit_t): update_in;
var u: update_in;
begin
  u.valid := true;
  u.other := false;
  u.way := w;
  u.sp := sp;
  return u;
end;

function other_update(): update_in;
var u: update_in;
begin
  u.valid := true;
  u.other := true;
  undefine u.way;
  undefine u.sp;
  return u;
end;

function no_update(): update_in;
var u: update_in;
begin
  u.valid := false;
  undefine u.other;
  undefine u.way;
  undefine u.sp;
  return u;
end;

function other_ok(): boolean;
begin
  return busy & skid_count < 2;
end;

function update_ok(w: way_t): boolean;
begin
  return unit[w].owned & skid_count < 2;
end;

ruleset cr: boolean do
  rule "cycle"
    inputs_ok(cr)
  ==>
  begin
    clock(no_step(), no_update(), cr, false);
  end;

  rule "cycle with the retry of another set due"
    inputs_ok(cr) & due_ok()
  ==>
  begin
    clock(no_step(), no_update(), cr, true);
  end;

  rule "cycle with an update of another set"
    inputs_ok(cr) & other_ok()
  ==>
  begin
    clock(no_step(), other_update(), cr, false);
  end;

  ruleset h: handle_t; kind: 0..3 do
    rule "cycle with a step"
      inputs_ok(cr) & step_ok(h, kind)
    ==>
    begin
      clock(make_step(h, kind), no_update(), cr, false);
    end;

    rule "cycle with a step and the retry of another set due"
      inputs_ok(cr) & step_ok(h, kind) & due_ok()
    ==>
    begin
      clock(make_step(h, kind), no_update(), cr, true);
    end;

    rule "cycle with a step and an update of another set"
      inputs_ok(cr) & step_ok(h, kind) & other_ok()
    ==>
    begin
      clock(make_step(h, kind), other_update(), cr, false);
    end;
  end;

  ruleset w: way_t; sp: bit_t do
    rule "cycle with an update"
      inputs_ok(cr) & update_ok(w)
    ==>
    begin
      clock(no_step(), make_update(w, sp), cr, false);
    end;
  end;

  ruleset h: handle_t; kind: 0..3; w: way_t; sp: bit_t do
    rule "cycle with a step and an update"
      inputs_ok(cr) & step_ok(h, kind) & update_ok(w)
    ==>
    begin
      clock(make_step(h, kind), make_update(w, sp), cr, false);
    end;
  end;
end;

-- ownership and data

invariant "a handle is in at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & (tags[v].valid | tags[v].filling) & (tags[w].valid | tags[w].filling))
    -> tags[v].tag != tags[w].tag
  endforall endforall;

invariant "a resident handle is not in the victim buffer"
  forall h: handle_t do resident(h) -> !(victim.valid & victim.handle = h) endforall;

invariant "the unit owns only pinned contexts"
  forall w: way_t do
    unit[w].owned -> (tags[w].valid & tags[w].tag = unit[w].handle & tags[w].pinned)
  endforall;

invariant "SP beside the tag is the last one written"
  forall w: way_t do
    (tags[w].valid & live[tags[w].tag]) -> tags[w].sp = expect[tags[w].tag].sp
  endforall;

-- ways, fill slots, queued misses and the replay register

invariant "each fill waits in a way of its own"
  forall k: fill_index_t do
    k < fill_count -> (tags[fills[k].way].filling & tags[fills[k].way].tag = fills[k].handle)
  endforall;

invariant "a filling way holds exactly one fill slot"
  forall w: way_t do
    tags[w].filling
    -> (exists k: fill_index_t do
          k < fill_count & fills[k].way = w
          & !(exists j: fill_index_t do j != k & j < fill_count & fills[j].way = w endexists)
        endexists)
  endforall;

invariant "a filling handle has queued steps"
  forall h: handle_t do filling(h) -> has_queued(h) endforall;

invariant "a queued step is ready exactly when its context is resident"
  forall i: slot_t do
    (i < depth & steps[i].queued) -> (steps[i].ready = resident(steps[i].handle))
  endforall;

invariant "a queued miss without a way waits for a retry"
  forall i: slot_t do
    queue_head(i) -> (steps[i].alloc = (resident(steps[i].handle) | filling(steps[i].handle)))
  endforall;

invariant "the replay register holds the oldest queued step of one handle"
  forall i: slot_t do
    (i < depth & steps[i].issued)
    -> (queue_head(i) & !(exists j: slot_t do j != i & j < depth & steps[j].issued endexists))
  endforall;

invariant "a retry in the replay register is the oldest waiting miss of the set"
  forall i: slot_t do
    (i < depth & steps[i].issued & !steps[i].alloc) -> set_first(i)
  endforall;

-- bounds

invariant "the oldest waiting miss of a set takes a way within 28 counted cycles"
  head_wait <= WAIT_BOUND;

invariant "the head update loses its bank in at most 7 cycles"
  update_lost <= UPDATE_BOUND;

invariant "a fill write loses its bank in at most 6 cycles"
  fill_lost <= FILL_BOUND;

invariant "a replay loses its bank in at most 5 cycles"
  replay_lost <= REPLAY_BOUND;

-- reached

cover "an update waits behind a reserved slot"
  skid_count > 0 & reserve[0].kind != V_NONE;

cover "a commit write is reserved"
  reserve[2].kind = V_COMMIT;

cover "an evicting init writes in its reserved slot"
  reserve[0].kind = V_INIT;

cover "a miss waits without a way"
  exists i: slot_t do queue_head(i) & !steps[i].alloc endexists;

cover "two misses of the set wait without a way"
  exists i: slot_t do exists j: slot_t do
    i < j & waiting_head(i) & waiting_head(j)
  endexists endexists;

cover "a miss waits for the victim buffer"
  exists i: slot_t do
    queue_head(i) & !steps[i].alloc & !any_free() & any_victim() & fill_space() & victim.valid
  endexists;

cover "a retry waits in the replay register"
  exists i: slot_t do i < depth & steps[i].issued & !steps[i].alloc endexists;

cover "a failed retry backs off while a way may be taken"
  backoff > 0 & (any_free() | any_victim())
  & exists i: slot_t do set_first(i) endexists;

cover "a miss evicts at S1"
  victim.valid & !victim.ready & fill_count > 0;

cover "two fills are listed"
  fill_count = 2;

cover "a fill read waits for the eviction of its handle"
  exists k: fill_index_t do
    k < fill_count & fills[k].state = F_ASK & victim.valid & victim.handle = fills[k].handle
  endexists;

cover "a step waits for a commit write of its handle"
  exists i: slot_t do i < depth & held(steps[i].handle) endexists;

cover "a filled way waits for its replays"
  exists w: way_t do tags[w].valid & tags[w].hold endexists;

cover "the step in S0 keeps its turn while a replay holds S1"
  s0_aged & exists i: slot_t do i < depth & steps[i].issued endexists;

cover "a fill write waits behind an update of another set"
  fill_wait > 0 & skid_count > 0 & skid[0].other;

-- longest waits reached

cover "the oldest waiting miss waits 8 counted cycles"
  head_wait = 8;

cover "the head update loses its bank in 6 cycles"
  update_lost = 6;

cover "a fill write loses its bank in 3 cycles"
  fill_lost = 3;

cover "a replay loses its bank twice"
  replay_lost = 2;
