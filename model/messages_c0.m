-- Step, eviction, fill and replay messages of one set of one bank in revision C0

const
  WAYS: 2;
  HANDLES: 3;
  SLOTS: 2;
  FILLS: 2;
  -- 0 as specified, 1 retry of any waiting miss of the set, 2 a new miss may
  -- take a way while its set has a waiting miss, 3 so may an init, 4 no read
  -- turn at the memory port
  VARIANT: 0;

type
  handle_t: scalarset(HANDLES);
  way_t: scalarset(WAYS);
  bit_t: 0..1;
  slot_t: 0..SLOTS-1;
  depth_t: 0..SLOTS;
  fill_index_t: 0..FILLS-1;
  fill_count_t: 0..FILLS;
  beats_t: 0..1;
  writes_t: 0..3;
  op_t: enum { INIT, PROCEED, COMMIT, ABORT };
  status_t: enum { OK, SENT, DONE, BUSY };

  -- stack row contents: hit 1 stands for +infinity, sp 1 for nodes left
  context_t: record
    hit: bit_t;
    sp: bit_t;
  end;

  -- a filling way is taken for its handle but not yet valid
  way_rec: record
    valid: boolean;
    filling: boolean;
    tag: handle_t;
    data: context_t;
    pinned: boolean;
    abort_pending: boolean;
    hold: boolean;
  end;

  -- a queued step is ready once its context is resident, and the oldest
  -- queued step of a handle records whether the handle has a way
  step_rec: record
    op: op_t;
    handle: handle_t;
    hit: bit_t;
    queued: boolean;
    ready: boolean;
    alloc: boolean;
  end;

  victim_rec: record
    valid: boolean;
    handle: handle_t;
    data: context_t;
    beats: beats_t;
  end;

  fill_rec: record
    handle: handle_t;
    way: way_t;
    issued: boolean;
  end;

  -- read data in memory's answer order
  read_rec: record
    handle: handle_t;
    data: context_t;
  end;

  link_rec: record
    valid: boolean;
    handle: handle_t;
    way: way_t;
  end;

  update_rec: record
    valid: boolean;
    handle: handle_t;
    way: way_t;
    sp: bit_t;
    more: boolean;
  end;

  owner_rec: record
    owned: boolean;
    handle: handle_t;
  end;

var
  ways: array [way_t] of way_rec;
  steps: array [slot_t] of step_rec;
  depth: depth_t;
  victim: victim_rec;
  fills: array [fill_index_t] of fill_rec;
  fill_count: fill_count_t;
  reads: array [fill_index_t] of read_rec;
  read_count: fill_count_t;
  memory: array [handle_t] of context_t;
  link: link_rec;
  unit: array [way_t] of owner_rec;
  update: update_rec;
  live: array [handle_t] of boolean;
  expect: array [handle_t] of context_t;
  read_turn: boolean;
  -- write requests that memory took while a fill read was ready
  writes_ahead: writes_t;

-- lookups

function resident(h: handle_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = h endexists;
end;

function filling(h: handle_t): boolean;
begin
  return exists w: way_t do ways[w].filling & ways[w].tag = h endexists;
end;

function in_transit(h: handle_t): boolean;
begin
  return (victim.valid & victim.handle = h) | filling(h);
end;

function has_queued(h: handle_t): boolean;
begin
  return exists i: slot_t do i < depth & steps[i].queued & steps[i].handle = h endexists;
end;

function abort_waiting(h: handle_t): boolean;
begin
  return exists i: slot_t do i < depth & steps[i].op = ABORT & steps[i].handle = h endexists;
end;

function older_step(i: slot_t; h: handle_t): boolean;
begin
  return exists j: slot_t do j < i & steps[j].handle = h endexists;
end;

function oldest_new(i: slot_t): boolean;
begin
  return i < depth & !steps[i].queued & !(exists j: slot_t do j < i & !steps[j].queued endexists);
end;

function queue_head(i: slot_t): boolean;
begin
  return i < depth & steps[i].queued & !older_step(i, steps[i].handle);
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

function free_way(w: way_t): boolean;
begin
  return !ways[w].valid & !ways[w].filling;
end;

function victim_ok(w: way_t): boolean;
begin
  return ways[w].valid & !ways[w].pinned & !ways[w].hold;
end;

function need_evict(): boolean;
begin
  return !(exists w: way_t do free_way(w) endexists);
end;

function can_take(): boolean;
begin
  return exists w: way_t do free_way(w) | victim_ok(w) endexists;
end;

function fill_space(): boolean;
begin
  return fill_count < FILLS;
end;

-- a miss takes a way at lookup only with a free fill slot and, when it
-- evicts, a free victim buffer
function miss_can_take(): boolean;
begin
  return can_take() & fill_space() & (!need_evict() | !victim.valid);
end;

function init_evicts(i: slot_t): boolean;
var h: handle_t;
begin
  h := steps[i].handle;
  return steps[i].op = INIT & !resident(h) & !in_transit(h) & !has_queued(h)
         & need_evict() & can_take() & (VARIANT = 3 | !set_waiting());
end;

function miss_evicts(i: slot_t): boolean;
var h: handle_t;
begin
  h := steps[i].handle;
  return (steps[i].op = PROCEED | steps[i].op = COMMIT) & !resident(h) & !has_queued(h)
         & miss_can_take() & need_evict() & (VARIANT = 2 | !set_waiting());
end;

function miss_takes(i: slot_t): boolean;
var h: handle_t;
begin
  h := steps[i].handle;
  return (steps[i].op = PROCEED | steps[i].op = COMMIT) & !resident(h) & !has_queued(h)
         & miss_can_take() & (VARIANT = 2 | !set_waiting());
end;

-- only the oldest waiting miss of the set is retried, and only while a fill
-- slot and the victim buffer are free
function retry_waits(i: slot_t): boolean;
begin
  return (set_first(i) | (VARIANT = 1 & waiting_head(i)))
         & fill_space() & !victim.valid & can_take();
end;

-- the next fill read in list order, once its handle's eviction has left
function read_ready(): boolean;
begin
  return exists k: fill_index_t do
           k < fill_count & !fills[k].issued
           & !(exists j: fill_index_t do j < k & !fills[j].issued endexists)
           & !(victim.valid & victim.handle = fills[k].handle)
         endexists;
end;

-- a read that waited behind a whole eviction goes before the next one
function read_first(): boolean;
begin
  return VARIANT != 4 & read_turn & read_ready();
end;

function fresh(): context_t;
var c: context_t;
begin
  c.hit := 1;
  c.sp := 1;
  return c;
end;

-- way and ghost bookkeeping

procedure free_tag(w: way_t);
begin
  ways[w].valid := false;
  ways[w].filling := false;
  undefine ways[w].tag;
  undefine ways[w].data;
  undefine ways[w].pinned;
  undefine ways[w].abort_pending;
  undefine ways[w].hold;
end;

-- memory of a handle that is no longer live is never read again
procedure forget(h: handle_t);
begin
  live[h] := false;
  undefine expect[h];
  if !in_transit(h) then
    undefine memory[h];
  end;
end;

procedure evict(w: way_t);
begin
  assert !ways[w].pinned "pinned context chosen as victim";
  assert !has_queued(ways[w].tag) "context evicted before its queued steps replayed";
  assert !victim.valid "victim buffer overwritten";
  victim.valid := true;
  victim.handle := ways[w].tag;
  victim.data := ways[w].data;
  victim.beats := 0;
end;

-- the memory copy of a resident handle is stale and is rewritten before any read
procedure install(w: way_t; h: handle_t; data: context_t; hold: boolean);
begin
  undefine memory[h];
  ways[w].valid := true;
  ways[w].filling := false;
  ways[w].tag := h;
  ways[w].data := data;
  ways[w].pinned := false;
  ways[w].abort_pending := false;
  ways[w].hold := hold;
end;

-- the way waits for the fill, which joins the end of the fill list
procedure start_fill(w: way_t; h: handle_t);
begin
  ways[w].valid := false;
  ways[w].filling := true;
  ways[w].tag := h;
  undefine ways[w].data;
  undefine ways[w].pinned;
  undefine ways[w].abort_pending;
  undefine ways[w].hold;
  fills[fill_count].handle := h;
  fills[fill_count].way := w;
  fills[fill_count].issued := false;
  fill_count := fill_count + 1;
end;

procedure take_free_way(h: handle_t);
var taken: boolean;
begin
  taken := false;
  for w: way_t do
    if !taken & free_way(w) then
      start_fill(w, h);
      taken := true;
    end;
  end;
end;

-- a step leaves the list with its status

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
      if ways[w].valid & ways[w].tag = h then
        ways[w].hold := false;
      end;
    end;
  end;
end;

-- a proceed or commit that misses, or finds earlier steps of its handle queued
procedure enqueue(i: slot_t);
var h: handle_t;
begin
  h := steps[i].handle;
  steps[i].ready := resident(h);
  steps[i].alloc := has_queued(h);
  steps[i].queued := true;
end;

-- a step whose context is resident with nothing queued before it

procedure run_resident(i: slot_t; w: way_t);
var h: handle_t;
begin
  h := steps[i].handle;
  switch steps[i].op
  case INIT:
    if ways[w].pinned then
      answer(i, BUSY);
    else
      ways[w].data := fresh();
      ways[w].abort_pending := false;
      answer(i, OK);
    end;
  case PROCEED:
    if ways[w].pinned then
      answer(i, BUSY);
    elsif ways[w].data.sp = 0 then
      assert ways[w].data.hit = expect[h].hit "done returns a hit other than the last committed";
      answer(i, DONE);
    elsif !link.valid then
      assert ways[w].data = expect[h] "context sent is not the last one written";
      link.valid := true;
      link.handle := h;
      link.way := w;
      ways[w].pinned := true;
      answer(i, SENT);
    end;
  case COMMIT:
    if ways[w].pinned then
      answer(i, BUSY);
    else
      if steps[i].hit < ways[w].data.hit then
        ways[w].data.hit := steps[i].hit;
      end;
      if steps[i].hit < expect[h].hit then
        expect[h].hit := steps[i].hit;
      end;
      answer(i, OK);
    end;
  case ABORT:
    if ways[w].pinned then
      ways[w].abort_pending := true;
    else
      free_tag(w);
    end;
    answer(i, OK);
  end;
end;

procedure reset_state();
begin
  for w: way_t do
    free_tag(w);
    unit[w].owned := false;
    undefine unit[w].handle;
  end;
  for i: slot_t do
    undefine steps[i];
  end;
  depth := 0;
  victim.valid := false;
  undefine victim.handle;
  undefine victim.data;
  undefine victim.beats;
  for k: fill_index_t do
    undefine fills[k];
    undefine reads[k];
  end;
  fill_count := 0;
  read_count := 0;
  link.valid := false;
  undefine link.handle;
  undefine link.way;
  update.valid := false;
  undefine update.handle;
  undefine update.way;
  undefine update.sp;
  undefine update.more;
  for h: handle_t do
    live[h] := false;
    undefine expect[h];
    undefine memory[h];
  end;
  read_turn := false;
  writes_ahead := 0;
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

-- shader

procedure send(op: op_t; h: handle_t);
begin
  steps[depth].op := op;
  steps[depth].handle := h;
  undefine steps[depth].hit;
  steps[depth].queued := false;
  undefine steps[depth].ready;
  undefine steps[depth].alloc;
  depth := depth + 1;
end;

ruleset h: handle_t do
  rule "shader sends init"
    depth < SLOTS
  ==>
  begin
    send(INIT, h);
  end;

  rule "shader sends proceed"
    depth < SLOTS & live[h] & !abort_waiting(h)
  ==>
  begin
    send(PROCEED, h);
  end;

  rule "shader sends abort"
    depth < SLOTS
  ==>
  begin
    send(ABORT, h);
  end;
end;

ruleset h: handle_t; d: bit_t do
  rule "shader sends commit"
    depth < SLOTS & live[h] & !abort_waiting(h)
  ==>
  begin
    send(COMMIT, h);
    steps[depth - 1].hit := d;
  end;
end;

-- lookup of the oldest new step. An init that must evict while the victim
-- buffer is taken waits, and is not busy. Other sets may hold every spare
-- fill slot and victim buffer, or the retry of a miss of another set may be
-- due, so a miss that could take a way may also wait for a retry (crowded).
-- While the set has a waiting miss, a new miss waits behind it and an init
-- that would take a way is busy.

ruleset i: slot_t; crowded: boolean do
  rule "lookup"
    oldest_new(i)
    & (crowded -> miss_takes(i))
    & (!crowded -> (!init_evicts(i) & !miss_evicts(i)))
  ==>
  var h: handle_t;
  var taken: boolean;
  begin
    h := steps[i].handle;
    if resident(h) & !has_queued(h) then
      for w: way_t do
        if ways[w].valid & ways[w].tag = h then
          run_resident(i, w);
        end;
      end;
    elsif steps[i].op = PROCEED | steps[i].op = COMMIT then
      -- a miss that finds no way, fill slot or victim buffer waits for a retry
      if !crowded & miss_takes(i) then
        assert !set_waiting() "a way of a set with a waiting miss goes to its oldest waiting miss";
        take_free_way(h);
        enqueue(i);
        steps[i].alloc := true;
      else
        enqueue(i);
      end;
    elsif steps[i].op = ABORT then
      if resident(h) | in_transit(h) | has_queued(h) then
        answer(i, BUSY);
      else
        answer(i, OK);
      end;
    elsif in_transit(h) | has_queued(h) then
      answer(i, BUSY);
    elsif !can_take() then
      answer(i, BUSY);
    elsif VARIANT != 3 & set_waiting() then
      answer(i, BUSY);
    else
      assert !set_waiting() "a way of a set with a waiting miss goes to its oldest waiting miss";
      taken := false;
      for w: way_t do
        if !taken & free_way(w) then
          install(w, h, fresh(), false);
          taken := true;
        end;
      end;
      answer(i, OK);
    end;
  end;
end;

ruleset i: slot_t; w: way_t do
  rule "lookup evicts"
    oldest_new(i) & (init_evicts(i) | miss_evicts(i)) & victim_ok(w) & !victim.valid
  ==>
  var h: handle_t;
  begin
    h := steps[i].handle;
    assert !set_waiting() "a way of a set with a waiting miss goes to its oldest waiting miss";
    evict(w);
    if steps[i].op = INIT then
      install(w, h, fresh(), false);
      answer(i, OK);
    else
      start_fill(w, h);
      enqueue(i);
      steps[i].alloc := true;
    end;
  end;
end;

-- retry of the oldest waiting miss of the set

ruleset i: slot_t do
  rule "retry takes a free way"
    retry_waits(i) & !need_evict()
  ==>
  begin
    assert set_first(i) "heads of a set are served in arrival order";
    assert !resident(steps[i].handle) "retried miss finds its context resident";
    take_free_way(steps[i].handle);
    steps[i].alloc := true;
  end;
end;

ruleset i: slot_t; w: way_t do
  rule "retry evicts"
    retry_waits(i) & need_evict() & victim_ok(w)
  ==>
  begin
    assert set_first(i) "heads of a set are served in arrival order";
    assert !resident(steps[i].handle) "retried miss finds its context resident";
    evict(w);
    start_fill(w, steps[i].handle);
    steps[i].alloc := true;
  end;
end;

-- replay after a fill, oldest queued step of the handle first

ruleset i: slot_t do
  rule "replay"
    i < depth & steps[i].queued & steps[i].ready & !older_step(i, steps[i].handle)
  ==>
  var h: handle_t;
  begin
    h := steps[i].handle;
    assert resident(h) "replayed step finds its context absent";
    for w: way_t do
      if ways[w].valid & ways[w].tag = h then
        run_resident(i, w);
      end;
    end;
    release_hold(h);
  end;
end;

-- fill list: reads leave in list order, each after the eviction of its
-- handle. Victim write requests go first, except that a read turn puts a
-- ready read ahead of the next eviction, never between the two requests of
-- one.

ruleset k: fill_index_t do
  rule "memory takes a fill read"
    k < fill_count & !fills[k].issued
    & !(exists j: fill_index_t do j < k & !fills[j].issued endexists)
    & !(victim.valid & victim.handle = fills[k].handle)
    & (!victim.valid | (read_first() & victim.beats = 0))
  ==>
  var h: handle_t;
  begin
    h := fills[k].handle;
    assert !isundefined(memory[h].sp) "fill read overtakes the eviction's writes";
    read_turn := false;
    writes_ahead := 0;
    fills[k].issued := true;
    reads[read_count].handle := h;
    reads[read_count].data := memory[h];
    read_count := read_count + 1;
  end;
end;

-- memory answers in request order and the list retires its oldest fill
rule "fill is written"
  read_count > 0
==>
var k: fill_index_t;
var h: handle_t;
var w: way_t;
begin
  k := 0;
  h := fills[k].handle;
  w := fills[k].way;
  assert reads[0].handle = h "fill data written into the way of another handle";
  assert reads[0].data = expect[h] "fill returns a context other than the last one written";
  install(w, h, reads[0].data, true);
  for i: slot_t do
    if i < depth & steps[i].queued & steps[i].handle = h then
      steps[i].ready := true;
    end;
  end;
  for j: fill_index_t do
    if j >= k & j + 1 < fill_count then
      fills[j] := fills[j + 1];
    end;
    if j + 1 < read_count then
      reads[j] := reads[j + 1];
    end;
  end;
  undefine fills[fill_count - 1];
  undefine reads[read_count - 1];
  fill_count := fill_count - 1;
  read_count := read_count - 1;
end;

-- memory takes the two write requests of an eviction in order

procedure count_write();
begin
  if read_ready() & writes_ahead < 3 then
    writes_ahead := writes_ahead + 1;
  end;
end;

rule "memory takes the state row"
  victim.valid & victim.beats = 0 & !read_first()
==>
begin
  count_write();
  victim.beats := 1;
end;

rule "memory takes the stack row"
  victim.valid & victim.beats = 1
==>
begin
  count_write();
  if VARIANT != 4 & read_ready() then
    read_turn := true;
  end;
  memory[victim.handle] := victim.data;
  victim.valid := false;
  undefine victim.handle;
  undefine victim.data;
  undefine victim.beats;
end;

-- intersection unit

rule "unit takes a context"
  link.valid
==>
begin
  assert !unit[link.way].owned "context sent for a way the unit already owns";
  unit[link.way].owned := true;
  unit[link.way].handle := link.handle;
  link.valid := false;
  undefine link.handle;
  undefine link.way;
end;

ruleset w: way_t; p: bit_t; more: boolean do
  rule "unit sends an update"
    unit[w].owned & !update.valid & (p = 1 | !more)
  ==>
  begin
    update.valid := true;
    update.handle := unit[w].handle;
    update.way := w;
    update.sp := p;
    update.more := more;
    if !more then
      unit[w].owned := false;
      undefine unit[w].handle;
    end;
  end;
end;

rule "bank applies the update"
  update.valid
==>
var w: way_t;
var h: handle_t;
begin
  w := update.way;
  h := update.handle;
  if !(ways[w].valid & ways[w].tag = h & ways[w].pinned) then
    error "update for a way that does not hold a pinned context of its handle";
  end;
  ways[w].data.sp := update.sp;
  if live[h] then
    expect[h].sp := update.sp;
  end;
  ways[w].pinned := update.more;
  if !update.more & ways[w].abort_pending then
    free_tag(w);
  end;
  update.valid := false;
  undefine update.handle;
  undefine update.way;
  undefine update.sp;
  undefine update.more;
end;

-- ownership and data

invariant "a handle is in at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & (ways[v].valid | ways[v].filling) & (ways[w].valid | ways[w].filling))
    -> ways[v].tag != ways[w].tag
  endforall endforall;

invariant "a resident handle is not in transit"
  forall h: handle_t do resident(h) -> !in_transit(h) endforall;

invariant "the unit owns only pinned contexts"
  forall w: way_t do
    unit[w].owned -> (ways[w].valid & ways[w].tag = unit[w].handle & ways[w].pinned)
  endforall;

invariant "a resident live context is the last one written"
  forall w: way_t do
    (ways[w].valid & live[ways[w].tag]) -> ways[w].data = expect[ways[w].tag]
  endforall;

-- ways, fill slots and queued misses

invariant "each fill waits in a way of its own"
  forall k: fill_index_t do
    k < fill_count
    -> (ways[fills[k].way].filling & ways[fills[k].way].tag = fills[k].handle)
  endforall;

invariant "a filling way holds exactly one fill slot"
  forall w: way_t do
    ways[w].filling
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
    queue_head(i)
    -> (steps[i].alloc = (resident(steps[i].handle) | filling(steps[i].handle)))
  endforall;

-- memory port

invariant "a ready fill read waits behind at most 2 write requests"
  writes_ahead <= 2;

-- progress

liveness "every accepted step is answered"
  depth = 0;

-- reached

cover "a context is in the victim buffer"
  victim.valid;

cover "a fill read waits for the eviction of its handle"
  exists k: fill_index_t do
    k < fill_count & !fills[k].issued
    & victim.valid & victim.handle = fills[k].handle
  endexists;

cover "two fills are listed"
  fill_count = 2;

cover "a fill read waits behind an earlier fill"
  fill_count = 2 & !fills[1].issued;

cover "a filled way waits for its replays"
  exists w: way_t do ways[w].valid & ways[w].hold endexists;

cover "two steps of one handle are queued"
  depth = 2 & steps[0].queued & steps[1].queued & steps[0].handle = steps[1].handle;

cover "a miss waits without a way"
  exists i: slot_t do queue_head(i) & !steps[i].alloc endexists;

cover "a miss waits for a way"
  exists i: slot_t do queue_head(i) & !steps[i].alloc & !can_take() endexists;

cover "a miss waits while other sets hold the fill slots"
  exists i: slot_t do queue_head(i) & !steps[i].alloc & miss_can_take() endexists;

cover "two misses of the set wait without a way"
  exists i: slot_t do exists j: slot_t do
    i < j & waiting_head(i) & waiting_head(j)
  endexists endexists;

cover "a miss waits behind the oldest waiting miss while a way may be taken"
  exists i: slot_t do
    waiting_head(i) & !set_first(i) & can_take() & fill_space() & !victim.valid
  endexists;

cover "a ready fill read waits behind an eviction"
  writes_ahead = 2;

cover "a read turn is pending"
  read_turn;

cover "a miss waits for the victim buffer"
  exists i: slot_t do
    queue_head(i) & !steps[i].alloc & can_take() & fill_space() & need_evict() & victim.valid
  endexists;

cover "a pinned context is aborted"
  exists w: way_t do ways[w].valid & ways[w].abort_pending endexists;

cover "an update keeps its context pinned"
  update.valid & update.more;
