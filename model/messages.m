-- Step, eviction, fill and replay messages of one set of one bank

const
  WAYS: 2;
  HANDLES: 3;
  SLOTS: 2;
  -- 0 as specified, 1 without the replay hold, 2 fill read not held behind
  -- the eviction's write requests, 3 replay of any queued step of a handle
  VARIANT: 0;

type
  handle_t: scalarset(HANDLES);
  way_t: scalarset(WAYS);
  bit_t: 0..1;
  slot_t: 0..SLOTS-1;
  depth_t: 0..SLOTS;
  beats_t: 0..1;
  op_t: enum { INIT, PROCEED, COMMIT, ABORT };
  status_t: enum { OK, SENT, DONE, BUSY };
  fill_t: enum { F_IDLE, F_READ, F_DATA };

  -- stack row contents: hit 1 stands for +infinity, sp 1 for nodes left
  context_t: record
    hit: bit_t;
    sp: bit_t;
  end;

  way_rec: record
    valid: boolean;
    tag: handle_t;
    data: context_t;
    pinned: boolean;
    abort_pending: boolean;
    hold: boolean;
  end;

  step_rec: record
    op: op_t;
    handle: handle_t;
    hit: bit_t;
    queued: boolean;
  end;

  victim_rec: record
    valid: boolean;
    handle: handle_t;
    data: context_t;
    beats: beats_t;
  end;

  fill_rec: record
    state: fill_t;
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
  fill: fill_rec;
  memory: array [handle_t] of context_t;
  link: link_rec;
  unit: array [way_t] of owner_rec;
  update: update_rec;
  live: array [handle_t] of boolean;
  expect: array [handle_t] of context_t;

-- lookups

function resident(h: handle_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = h endexists;
end;

function in_transit(h: handle_t): boolean;
begin
  return (victim.valid & victim.handle = h) | (fill.state != F_IDLE & fill.handle = h);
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

function victim_ok(w: way_t): boolean;
begin
  return ways[w].valid & !ways[w].pinned & !ways[w].hold;
end;

function fresh(): context_t;
var c: context_t;
begin
  c.hit := 1;
  c.sp := 1;
  return c;
end;

-- way and ghost bookkeeping

procedure free_way(w: way_t);
begin
  ways[w].valid := false;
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
  ways[w].tag := h;
  ways[w].data := data;
  ways[w].pinned := false;
  ways[w].abort_pending := false;
  ways[w].hold := hold;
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
      free_way(w);
    end;
    answer(i, OK);
  end;
end;

startstate "reset"
begin
  for w: way_t do
    free_way(w);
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
  fill.state := F_IDLE;
  undefine fill.handle;
  undefine fill.data;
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
end;

-- shader

procedure send(op: op_t; h: handle_t);
begin
  steps[depth].op := op;
  steps[depth].handle := h;
  undefine steps[depth].hit;
  steps[depth].queued := false;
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

-- lookup of the oldest new step, where a rule that changes nothing is a stall

ruleset i: slot_t do
  rule "lookup"
    i < depth & !steps[i].queued & !(exists j: slot_t do j < i & !steps[j].queued endexists)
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
      steps[i].queued := true;
    elsif steps[i].op = ABORT then
      if resident(h) | in_transit(h) | has_queued(h) then
        answer(i, BUSY);
      else
        answer(i, OK);
      end;
    elsif in_transit(h) | has_queued(h) then
      answer(i, BUSY);
    else
      taken := false;
      for w: way_t do
        if !taken & !ways[w].valid then
          install(w, h, fresh(), false);
          taken := true;
        end;
      end;
      if !taken & (exists w: way_t do victim_ok(w) endexists) then
        -- the init waits for a free victim buffer and is not busy
        if !victim.valid then
          for w: way_t do
            if !taken & victim_ok(w) then
              evict(w);
              install(w, h, fresh(), false);
              taken := true;
            end;
          end;
        end;
      elsif !taken then
        answer(i, BUSY);
      end;
      if taken then
        answer(i, OK);
      end;
    end;
  end;
end;

-- replay after a fill, oldest queued step of the handle first

ruleset i: slot_t do
  rule "replay"
    i < depth & steps[i].queued & resident(steps[i].handle)
    & (VARIANT = 3 | !older_step(i, steps[i].handle))
  ==>
  var h: handle_t;
  begin
    h := steps[i].handle;
    for w: way_t do
      if ways[w].valid & ways[w].tag = h then
        run_resident(i, w);
      end;
    end;
    release_hold(h);
  end;
end;

-- fill engine

ruleset h: handle_t do
  rule "fill starts"
    fill.state = F_IDLE & has_queued(h) & !resident(h)
  ==>
  begin
    fill.state := F_READ;
    fill.handle := h;
  end;
end;

rule "memory takes the fill read"
  fill.state = F_READ & (VARIANT = 2 | !(victim.valid & victim.handle = fill.handle))
==>
begin
  assert !isundefined(memory[fill.handle].sp) "fill read overtakes the eviction's writes";
  fill.data := memory[fill.handle];
  fill.state := F_DATA;
end;

ruleset w: way_t do
  rule "fill writes a way"
    fill.state = F_DATA
    & (!ways[w].valid
       | (victim_ok(w) & !victim.valid & !(exists v: way_t do !ways[v].valid endexists)))
  ==>
  var h: handle_t;
  begin
    h := fill.handle;
    assert fill.data = expect[h] "fill returns a context other than the last one written";
    if ways[w].valid then
      evict(w);
    end;
    install(w, h, fill.data, VARIANT != 1);
    fill.state := F_IDLE;
    undefine fill.handle;
    undefine fill.data;
  end;
end;

-- memory takes the two write requests of an eviction in order

rule "memory takes the state row"
  victim.valid & victim.beats = 0
==>
begin
  victim.beats := 1;
end;

rule "memory takes the stack row"
  victim.valid & victim.beats = 1
==>
begin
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
    free_way(w);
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
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].tag != ways[w].tag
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

-- progress

liveness "every accepted step is answered"
  depth = 0;

-- reached

cover "a context is in the victim buffer"
  victim.valid;

cover "a fill holds its data"
  fill.state = F_DATA;

cover "a filled way waits for its replays"
  exists w: way_t do ways[w].valid & ways[w].hold endexists;

cover "two steps of one handle are queued"
  depth = 2 & steps[0].queued & steps[1].queued & steps[0].handle = steps[1].handle;

cover "a pinned context is aborted"
  exists w: way_t do ways[w].valid & ways[w].abort_pending endexists;

cover "an update keeps its context pinned"
  update.valid & update.more;
