-- left out: pipeline timing (a lookup is one step here, see tpe_pipeline.m),
-- more than one set, the core reset, configuration changes in flight and more
-- than one fabric reset a run
--
-- pool extents 0 and 1 lie in the slice's range of the current pool base;
-- extent 2 stands for one mapped before a core reset under a base that is no
-- longer configured

const
  EXTENTS: 2;
  ENTRIES: 2;
  SLOTS: 3;
  REQUESTS: 5;
  POOL_SIZE: 2;
  OLD_PEXT: 2;

  -- 0 the design, 1 answer attached requests by opcode, 2 retire at install,
  -- 3 retire on B although a late change is newer, 4 drop map writes on a
  -- fabric reset, 5 free by bitmap index outside the pool range
  BUG: 0;

type
  extent_t: 0..EXTENTS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  request_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  pext_t: 0..OLD_PEXT;
  pool_t: 0..POOL_SIZE-1;

  opcode_t: enum { READ, WRITE, UNMAP };
  status_t: enum { ST_MAPPED, ST_ALLOCATED, ST_UNMAPPED, ST_POOL_EMPTY, ST_ERROR };
  phase_t: enum { IDLE, FETCHING, WRITING };
  read_stage_t: enum { READ_NONE, READ_ISSUED, READ_DONE };
  write_stage_t: enum { WRITE_NONE, WRITE_ISSUED, WRITE_DONE };

  map_t: record
    mapped: boolean;
    pext: pext_t;
  end;

  entry_r: record
    phase: phase_t;
    extent: extent_t;
    state: map_t;
    fetched: map_t;
    dirty: boolean;
  end;

  waiting_r: record
    valid: boolean;
    entry: entry_t;
    request: request_t;
  end;

  request_r: record
    opcode: opcode_t;
    extent: extent_t;
    answered: boolean;
  end;

  read_r: record
    stage: read_stage_t;
    failed: boolean;
    data: map_t;
  end;

  write_r: record
    stage: write_stage_t;
    posted: boolean;
    extent: extent_t;
    data: map_t;
  end;

  cache_r: record
    valid: boolean;
    line: map_t;
  end;

var
  memory: array [extent_t] of map_t;
  cache: array [extent_t] of cache_r;
  free: array [pool_t] of boolean;
  entries: array [entry_t] of entry_r;
  waiting: array [slot_t] of waiting_r;
  requests: array [request_t] of request_r;
  issued: count_t;
  reads: array [entry_t] of read_r;
  writes: array [entry_t] of write_r;
  fabric_reset_done: boolean;

  -- sequential reference in request order
  reference: array [extent_t] of map_t;
  owner: array [pool_t] of extent_t;

-- helpers

function same_map(a: map_t; b: map_t): boolean;
begin
  return a.mapped = b.mapped & (!a.mapped | a.pext = b.pext);
end;

procedure set_unmapped(var m: map_t);
begin
  m.mapped := false;
  undefine m.pext;
end;

function in_pool(p: pext_t): boolean;
begin
  return p < POOL_SIZE;
end;

function live_entry(e: extent_t): boolean;
begin
  return exists i: entry_t do entries[i].phase != IDLE & entries[i].extent = e end;
end;

function write_outstanding(e: extent_t): boolean;
begin
  return exists i: entry_t do writes[i].stage != WRITE_NONE & writes[i].extent = e end;
end;

function free_entry_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: entry_t do
    if entries[i].phase = IDLE & writes[i].stage = WRITE_NONE then n := n + 1; end;
  end;
  return n;
end;

function free_slot_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if !waiting[s].valid then n := n + 1; end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return (forall i: entry_t do entries[i].phase = IDLE & writes[i].stage = WRITE_NONE & reads[i].stage = READ_NONE end)
       & (forall r: request_t do r >= issued | requests[r].answered end);
end;

-- answer check against the sequential reference

procedure answer(r: request_t; status: status_t; has_pext: boolean; pext: pext_t);
var e: extent_t;
begin
  e := requests[r].extent;
  assert !requests[r].answered "request answered twice";
  for q: request_t do
    if q < r & q < issued & requests[q].extent = e then
      assert requests[q].answered "answers out of request order on one extent";
    end;
  end;
  requests[r].answered := true;

  if status = ST_ERROR then
    return;
  end;

  switch requests[r].opcode
  case READ:
    if reference[e].mapped then
      assert status = ST_MAPPED & has_pext & pext = reference[e].pext "read of a mapped extent";
    else
      assert status = ST_UNMAPPED & !has_pext "read of an unmapped extent";
    end;
  case WRITE:
    if reference[e].mapped then
      assert status = ST_MAPPED & has_pext & pext = reference[e].pext "write to a mapped extent";
    elsif status = ST_POOL_EMPTY then
      assert forall p: pool_t do !free[p] end "pool empty with a free extent";
    else
      assert status = ST_ALLOCATED & has_pext "write to an unmapped extent";
      assert in_pool(pext) "allocation outside the pool";
      assert isundefined(owner[pext]) "extent allocated twice";
      owner[pext] := e;
      reference[e].mapped := true;
      reference[e].pext := pext;
    end;
  case UNMAP:
    if reference[e].mapped then
      assert status = ST_UNMAPPED & has_pext & pext = reference[e].pext "unmap of a mapped extent";
      if in_pool(pext) then
        assert !isundefined(owner[pext]) & owner[pext] = e "unmap of an extent that another mapping owns";
        undefine owner[pext];
      end;
      set_unmapped(reference[e]);
    else
      assert status = ST_UNMAPPED & !has_pext "unmap of an unmapped extent";
    end;
  end;
end;

-- one request against the running state of an entry

procedure execute(r: request_t; var state: map_t);
var found: boolean;
    p: pext_t;
begin
  switch requests[r].opcode
  case READ:
    if state.mapped then
      answer(r, ST_MAPPED, true, state.pext);
    else
      answer(r, ST_UNMAPPED, false, 0);
    end;
  case WRITE:
    if state.mapped then
      answer(r, ST_MAPPED, true, state.pext);
    else
      found := false;
      for b: pool_t do
        if !found & free[b] then
          found := true;
          p := b;
        end;
      end;
      if found then
        free[p] := false;
        state.mapped := true;
        state.pext := p;
        answer(r, ST_ALLOCATED, true, p);
      else
        answer(r, ST_POOL_EMPTY, false, 0);
      end;
    end;
  case UNMAP:
    if state.mapped then
      p := state.pext;
      if in_pool(p) then
        assert !free[p] "extent freed twice";
        free[p] := true;
      elsif BUG = 5 then
        free[p - POOL_SIZE] := true;
      end;
      set_unmapped(state);
      answer(r, ST_UNMAPPED, true, p);
    else
      answer(r, ST_UNMAPPED, false, 0);
    end;
  end;
end;

procedure issue_write(i: entry_t);
begin
  assert writes[i].stage = WRITE_NONE "second map write of one entry";
  writes[i].stage := WRITE_ISSUED;
  writes[i].posted := false;
  writes[i].extent := entries[i].extent;
  writes[i].data := entries[i].state;
  entries[i].dirty := false;
end;

procedure retire(i: entry_t);
begin
  entries[i].phase := IDLE;
  undefine entries[i].extent;
  undefine entries[i].state;
  undefine entries[i].fetched;
  undefine entries[i].dirty;
end;

-- after a replay or a change on a hit: install, then write the map if changed
procedure install(i: entry_t);
var e: extent_t;
begin
  e := entries[i].extent;
  cache[e].valid := true;
  cache[e].line := entries[i].state;
  if same_map(entries[i].state, entries[i].fetched) then
    retire(i);
  else
    entries[i].phase := WRITING;
    issue_write(i);
    if BUG = 2 then
      writes[i].posted := true;
      retire(i);
    end;
  end;
end;

procedure remove_slot(s: slot_t);
begin
  for k: slot_t do
    if k >= s & k < SLOTS - 1 then
      waiting[k] := waiting[k + 1];
    end;
  end;
  waiting[SLOTS - 1].valid := false;
  undefine waiting[SLOTS - 1].entry;
  undefine waiting[SLOTS - 1].request;
end;

procedure wait_on(i: entry_t; r: request_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !waiting[s].valid then
      waiting[s].valid := true;
      waiting[s].entry := i;
      waiting[s].request := r;
      placed := true;
    end;
  end;
  assert placed "waiting table full";
end;

-- answer every request waiting on entry i in arrival order
procedure replay(i: entry_t; failed: boolean);
var s: 0..SLOTS;
    fetched: map_t;
    copy: map_t;
begin
  fetched := entries[i].state;
  s := 0;
  while s < SLOTS do
    if waiting[s].valid & waiting[s].entry = i then
      if failed then
        answer(waiting[s].request, ST_ERROR, false, 0);
      elsif BUG = 1 then
        -- every request sees the fetched state and the last change wins
        copy := fetched;
        execute(waiting[s].request, copy);
        if requests[waiting[s].request].opcode != READ then
          entries[i].state := copy;
        end;
      else
        execute(waiting[s].request, entries[i].state);
      end;
      remove_slot(s);
    else
      s := s + 1;
    end;
  end;
end;

function take_entry(): entry_t;
var found: boolean;
    choice: entry_t;
begin
  found := false;
  for i: entry_t do
    if !found & entries[i].phase = IDLE & writes[i].stage = WRITE_NONE then
      found := true;
      choice := i;
    end;
  end;
  assert found "scoreboard full";
  return choice;
end;

-- host requests

ruleset e: extent_t; op: opcode_t do
  rule "request"
    issued < REQUESTS & free_entry_count() > 0 & free_slot_count() > 0
  ==>
  var r: request_t;
      i: entry_t;
      found: boolean;
      needs_change: boolean;
  begin
    r := issued;
    issued := issued + 1;
    requests[r].opcode := op;
    requests[r].extent := e;
    requests[r].answered := false;

    found := false;
    for k: entry_t do
      if entries[k].phase != IDLE & entries[k].extent = e then
        found := true;
        i := k;
      end;
    end;

    if found then
      if entries[i].phase = FETCHING then
        wait_on(i, r);
      else
        -- late change: answered and installed at once, written again on B
        execute(r, entries[i].state);
        cache[e].line := entries[i].state;
        if !same_map(entries[i].state, writes[i].data) then
          entries[i].dirty := true;
        end;
      end;
    elsif cache[e].valid then
      needs_change := (op = WRITE & !cache[e].line.mapped) | (op = UNMAP & cache[e].line.mapped);
      if needs_change then
        i := take_entry();
        entries[i].extent := e;
        entries[i].state := cache[e].line;
        entries[i].fetched := cache[e].line;
        entries[i].dirty := false;
        execute(r, entries[i].state);
        install(i);
      else
        execute(r, cache[e].line);
      end;
    else
      i := take_entry();
      entries[i].phase := FETCHING;
      entries[i].extent := e;
      entries[i].dirty := false;
      wait_on(i, r);
      assert !write_outstanding(e) | BUG != 0 "fetch issued while a map write of the extent is outstanding";
      reads[i].stage := READ_ISSUED;
    end;
  end;
end;

-- fill port, read channel

ruleset i: entry_t do
  rule "fetch read at memory"
    reads[i].stage = READ_ISSUED & !write_outstanding(entries[i].extent)
  ==>
  begin
    assert entries[i].phase = FETCHING "read for an entry that is not fetching";
    reads[i].stage := READ_DONE;
    reads[i].failed := false;
    reads[i].data := memory[entries[i].extent];
  end;

  rule "fetch read failed"
    reads[i].stage = READ_ISSUED
  ==>
  begin
    reads[i].stage := READ_DONE;
    reads[i].failed := true;
  end;

  rule "fetch response"
    reads[i].stage = READ_DONE
  ==>
  var failed: boolean;
  begin
    assert entries[i].phase = FETCHING "fetch response the entry does not expect";
    failed := reads[i].failed;
    if !failed then
      entries[i].state := reads[i].data;
      entries[i].fetched := reads[i].data;
    end;
    reads[i].stage := READ_NONE;
    undefine reads[i].failed;
    undefine reads[i].data;
    replay(i, failed);
    if failed then
      retire(i);
    else
      install(i);
    end;
  end;
end;

-- fill port, write channel

ruleset i: entry_t do
  rule "map write at memory"
    writes[i].stage = WRITE_ISSUED
  ==>
  begin
    memory[writes[i].extent] := writes[i].data;
    writes[i].stage := WRITE_DONE;
  end;

  rule "map write response"
    writes[i].stage = WRITE_DONE
  ==>
  var posted: boolean;
      e: extent_t;
  begin
    posted := writes[i].posted;
    e := writes[i].extent;
    writes[i].stage := WRITE_NONE;
    undefine writes[i].posted;
    undefine writes[i].extent;
    undefine writes[i].data;
    if !posted then
      assert entries[i].phase = WRITING & entries[i].extent = e "map write response the entry does not expect";
      if entries[i].dirty & BUG != 3 then
        issue_write(i);
      else
        retire(i);
      end;
    end;
  end;

  -- BRESP other than OKAY, whether or not the write took effect
  rule "map write error response"
    writes[i].stage != WRITE_NONE & !writes[i].posted
  ==>
  begin
    assert entries[i].phase = WRITING "map write error the entry does not expect";
    writes[i].stage := WRITE_NONE;
    issue_write(i);
  end;
end;

-- fabric reset: every outstanding fetch and map write is lost
rule "fabric reset"
  !fabric_reset_done
==>
begin
  fabric_reset_done := true;
  for i: entry_t do
    if reads[i].stage != READ_NONE then
      reads[i].stage := READ_NONE;
      undefine reads[i].failed;
      undefine reads[i].data;
    end;
    if writes[i].stage != WRITE_NONE then
      writes[i].stage := WRITE_NONE;
      undefine writes[i].posted;
      undefine writes[i].extent;
      undefine writes[i].data;
    end;
  end;
  for i: entry_t do
    if entries[i].phase = FETCHING then
      replay(i, true);
      retire(i);
    elsif entries[i].phase = WRITING then
      if BUG = 4 then
        cache[entries[i].extent].line := entries[i].state;
        retire(i);
      else
        issue_write(i);
      end;
    end;
  end;
end;

-- eviction without write-back, only when no entry owns the extent
ruleset e: extent_t do
  rule "evict"
    cache[e].valid & !live_entry(e)
  ==>
  begin
    cache[e].valid := false;
    undefine cache[e].line;
  end;
end;

rule "idle"
  quiet()
==>
begin
end;

-- extent 0 may hold a mapping made before a core reset
ruleset old: boolean do
  startstate "reset"
  begin
    for e: extent_t do
      set_unmapped(memory[e]);
      cache[e].valid := false;
      undefine cache[e].line;
    end;
    if old then
      memory[0].mapped := true;
      memory[0].pext := OLD_PEXT;
    end;
    reference := memory;
    for p: pool_t do
      free[p] := true;
      undefine owner[p];
    end;
    for i: entry_t do
      entries[i].phase := IDLE;
      undefine entries[i].extent;
      undefine entries[i].state;
      undefine entries[i].fetched;
      undefine entries[i].dirty;
      reads[i].stage := READ_NONE;
      undefine reads[i].failed;
      undefine reads[i].data;
      writes[i].stage := WRITE_NONE;
      undefine writes[i].posted;
      undefine writes[i].extent;
      undefine writes[i].data;
    end;
    for s: slot_t do
      waiting[s].valid := false;
      undefine waiting[s].entry;
      undefine waiting[s].request;
    end;
    for r: request_t do
      undefine requests[r];
    end;
    issued := 0;
    fabric_reset_done := false;
  end;
end;

-- ownership

invariant "one live entry per extent"
  forall i: entry_t do forall j: entry_t do
    i = j | entries[i].phase = IDLE | entries[j].phase = IDLE | entries[i].extent != entries[j].extent
  end end;

invariant "bitmap agrees with owners"
  forall p: pool_t do free[p] = isundefined(owner[p]) end;

-- data

invariant "cache agrees with the reference"
  forall e: extent_t do
    !cache[e].valid | live_entry(e) | same_map(cache[e].line, reference[e])
  end;

invariant "backing map agrees with the reference once quiet"
  forall e: extent_t do
    live_entry(e) | write_outstanding(e) | same_map(memory[e], reference[e])
  end;

-- deadlock

liveness "every request answered"
  quiet();
