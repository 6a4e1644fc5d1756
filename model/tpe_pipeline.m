-- every rule is one clock cycle, and the ruleset picks that cycle's inputs
--
-- left out: the directory and read-only volumes, fetch errors and the fabric
-- reset (see tpe_protocol.m), victim selection (each extent keeps a way of the
-- set, and an eviction is an unrelated install that takes the port), the
-- response port and its back-pressure, and a full scoreboard; the pool is one
-- bitmap word of two bits

const
  EXTENTS: 2;
  ENTRIES: 2;
  SLOTS: 3;
  REQUESTS: 4;
  IN_FLIGHT: 2;
  BITS: 2;
  INSTALLS: 2;

  -- 0 the design, 1 no stall behind an install or unmap in edges 5 to 7,
  -- 2 retire on B before the lookups that read the old ways have passed,
  -- 3 classify a queued free on arrival
  BUG: 0;

type
  extent_t: 0..EXTENTS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  request_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  bit_t: 0..BITS-1;
  stage_t: 3..7;
  install_t: 0..INSTALLS-1;

  opcode_t: enum { READ, WRITE, UNMAP };
  status_t: enum { ST_MAPPED, ST_ALLOCATED, ST_UNMAPPED, ST_POOL_EMPTY };
  phase_t: enum { IDLE, FETCHING, REPLAYING, WRITING, DRAINING };
  class_t: enum { MERGE, ONE_HOT, READ_MODIFY_WRITE };
  rmw_t: enum { RMW_NONE, RMW_READ };

  map_t: record
    mapped: boolean;
    pext: bit_t;
  end;

  line_t: record
    valid: boolean;
    map: map_t;
  end;

  lookup_r: record
    valid: boolean;
    request: request_t;
    line: line_t;
  end;

  entry_r: record
    phase: phase_t;
    extent: extent_t;
    state: map_t;
    fetched: map_t;
    dirty: boolean;
    fetch_out: boolean;
    write_out: boolean;
    written: map_t;
  end;

  waiting_r: record
    valid: boolean;
    entry: entry_t;
    request: request_t;
  end;

  install_r: record
    valid: boolean;
    extent: extent_t;
    map: map_t;
  end;

  free_r: record
    valid: boolean;
    bit: bit_t;
    class: class_t;
  end;

  request_r: record
    opcode: opcode_t;
    extent: extent_t;
    answered: boolean;
  end;

var
  stages: array [stage_t] of lookup_r;
  ways: array [extent_t] of line_t;
  installs: array [install_t] of install_r;
  entries: array [entry_t] of entry_r;
  waiting: array [slot_t] of waiting_r;
  memory: array [extent_t] of map_t;

  -- allocator of the pool: SRAM word, summary bit, active word register
  bitmap: array [bit_t] of boolean;
  summary: boolean;
  active_valid: boolean;
  active: array [bit_t] of boolean;
  reading: boolean;
  frees: array [bit_t] of free_r;
  rmw: rmw_t;
  rmw_bit: bit_t;
  rmw_data: array [bit_t] of boolean;

  requests: array [request_t] of request_r;
  issued: count_t;

  -- sequential reference in request order
  reference: array [extent_t] of map_t;
  owner: array [bit_t] of extent_t;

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

function extent_of(s: stage_t): extent_t;
begin
  return requests[stages[s].request].extent;
end;

function opcode_of(s: stage_t): opcode_t;
begin
  return requests[stages[s].request].opcode;
end;

function in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for s: stage_t do
    if stages[s].valid then n := n + 1; end;
  end;
  return n;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !waiting[s].valid then n := n + 1; end;
  end;
  return n;
end;

function live_entry(e: extent_t): boolean;
begin
  return exists i: entry_t do entries[i].phase != IDLE & entries[i].extent = e end;
end;

function install_queued(e: extent_t): boolean;
begin
  return exists k: install_t do installs[k].valid & installs[k].extent = e end;
end;

function install_room(): 0..INSTALLS;
var n: 0..INSTALLS;
begin
  n := 0;
  for k: install_t do
    if !installs[k].valid then n := n + 1; end;
  end;
  return n;
end;

function queued_free(b: bit_t): boolean;
begin
  return exists k: bit_t do frees[k].valid & frees[k].bit = b end;
end;

-- every free bit of the pool wherever the allocator holds it
function holders(b: bit_t): 0..5;
var n: 0..5;
begin
  n := 0;
  if active_valid & active[b] then n := n + 1; end;
  if (summary | reading) & bitmap[b] then n := n + 1; end;
  if queued_free(b) then n := n + 1; end;
  if rmw = RMW_READ & rmw_bit = b then n := n + 1; end;
  return n;
end;

-- the pool holds no free bit at all, so a write gets POOL_EMPTY
function pool_empty(): boolean;
begin
  return forall b: bit_t do holders(b) = 0 end;
end;

function alloc_available(): boolean;
begin
  return active_valid & exists b: bit_t do active[b] end;
end;

function quiet(): boolean;
begin
  return (forall i: entry_t do entries[i].phase = IDLE end)
       & (forall r: request_t do r >= issued | requests[r].answered end)
       & in_flight() = 0;
end;

-- answer check against the sequential reference

procedure answer(r: request_t; status: status_t; pext: bit_t);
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

  switch requests[r].opcode
  case READ:
    if reference[e].mapped then
      assert status = ST_MAPPED & pext = reference[e].pext "read of a mapped extent";
    else
      assert status = ST_UNMAPPED "read of an unmapped extent";
    end;
  case WRITE:
    if reference[e].mapped then
      assert status = ST_MAPPED & pext = reference[e].pext "write to a mapped extent";
    elsif status = ST_POOL_EMPTY then
      assert forall b: bit_t do !isundefined(owner[b]) end "pool empty with a free extent";
    else
      assert status = ST_ALLOCATED "write to an unmapped extent";
      assert isundefined(owner[pext]) "extent allocated twice";
      owner[pext] := e;
      reference[e].mapped := true;
      reference[e].pext := pext;
    end;
  case UNMAP:
    if reference[e].mapped then
      assert status = ST_UNMAPPED & pext = reference[e].pext "unmap of a mapped extent";
      assert !isundefined(owner[pext]) & owner[pext] = e "unmap of an extent that another mapping owns";
      undefine owner[pext];
      set_unmapped(reference[e]);
    else
      assert status = ST_UNMAPPED "unmap of an unmapped extent";
    end;
  end;
end;

-- allocator requests

function needs_allocation(r: request_t; state: map_t): boolean;
begin
  return requests[r].opcode = WRITE & !state.mapped;
end;

-- a write that finds the pool between words waits rather than fail
function allocation_stall(r: request_t; state: map_t): boolean;
begin
  return needs_allocation(r, state) & !alloc_available() & !pool_empty();
end;

procedure classify(var f: free_r);
begin
  if active_valid then
    f.class := MERGE;
  elsif !summary then
    f.class := ONE_HOT;
  else
    f.class := READ_MODIFY_WRITE;
  end;
end;

procedure release(b: bit_t);
var placed: boolean;
begin
  assert holders(b) = 0 "extent freed twice";
  placed := false;
  for k: bit_t do
    if !placed & !frees[k].valid then
      frees[k].valid := true;
      frees[k].bit := b;
      if BUG = 3 then
        classify(frees[k]);
      end;
      placed := true;
    end;
  end;
  assert placed "free queue full";
end;

procedure pop_free();
begin
  frees[0] := frees[1];
  frees[1].valid := false;
  undefine frees[1].bit;
  undefine frees[1].class;
end;

-- one request against a running state
procedure execute(r: request_t; var state: map_t);
var p: bit_t;
    found: boolean;
begin
  switch requests[r].opcode
  case READ:
    if state.mapped then
      answer(r, ST_MAPPED, state.pext);
    else
      answer(r, ST_UNMAPPED, 0);
    end;
  case WRITE:
    if state.mapped then
      answer(r, ST_MAPPED, state.pext);
    elsif pool_empty() then
      answer(r, ST_POOL_EMPTY, 0);
    else
      assert alloc_available() "allocation without a free bit";
      found := false;
      for b: bit_t do
        if !found & active[b] then
          found := true;
          p := b;
        end;
      end;
      active[p] := false;
      if forall b: bit_t do !active[b] end then
        active_valid := false;
        undefine active;
      end;
      state.mapped := true;
      state.pext := p;
      answer(r, ST_ALLOCATED, p);
    end;
  case UNMAP:
    if state.mapped then
      p := state.pext;
      release(p);
      set_unmapped(state);
      answer(r, ST_UNMAPPED, p);
    else
      answer(r, ST_UNMAPPED, 0);
    end;
  end;
end;

procedure push_install(e: extent_t; m: map_t);
var placed: boolean;
begin
  placed := false;
  for k: install_t do
    if !placed & !installs[k].valid then
      installs[k].valid := true;
      installs[k].extent := e;
      installs[k].map := m;
      placed := true;
    end;
  end;
  assert placed "install queue full";
end;

procedure issue_write(i: entry_t);
begin
  entries[i].phase := WRITING;
  entries[i].write_out := true;
  entries[i].written := entries[i].state;
  entries[i].dirty := false;
end;

procedure retire(i: entry_t);
begin
  entries[i].phase := IDLE;
  undefine entries[i].extent;
  undefine entries[i].state;
  undefine entries[i].fetched;
  undefine entries[i].dirty;
  entries[i].fetch_out := false;
  entries[i].write_out := false;
  undefine entries[i].written;
end;

function take_entry(): entry_t;
var found: boolean;
    choice: entry_t;
begin
  found := false;
  for i: entry_t do
    if !found & entries[i].phase = IDLE then
      found := true;
      choice := i;
    end;
  end;
  assert found "scoreboard full";
  return choice;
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

-- replay in arrival order, holding at a write that finds the pool between
-- words, then install the final state
procedure replay(i: entry_t);
var s: 0..SLOTS;
    held: boolean;
begin
  s := 0;
  held := false;
  while s < SLOTS & !held do
    if waiting[s].valid & waiting[s].entry = i then
      if allocation_stall(waiting[s].request, entries[i].state) then
        held := true;
      else
        execute(waiting[s].request, entries[i].state);
        remove_slot(s);
      end;
    else
      s := s + 1;
    end;
  end;
  if !held & install_room() > 0 then
    push_install(entries[i].extent, entries[i].state);
    if same_map(entries[i].state, entries[i].fetched) then
      entries[i].phase := DRAINING;
    else
      issue_write(i);
    end;
  end;
end;

-- edge 7: hit select against the ways read at edge 5 and the scoreboard
function s7_stall(): boolean;
var e: extent_t;
    r: request_t;
begin
  if !stages[7].valid then
    return false;
  end;
  e := extent_of(7);
  r := stages[7].request;
  if install_room() = 0 then
    return true;
  end;
  for i: entry_t do
    if entries[i].phase != IDLE & entries[i].extent = e then
      return (entries[i].phase = WRITING | entries[i].phase = DRAINING) & allocation_stall(r, entries[i].state);
    end;
  end;
  if stages[7].line.valid then
    return allocation_stall(r, stages[7].line.map);
  end;
  return false;
end;

procedure s7_action();
var e: extent_t;
    r: request_t;
    i: entry_t;
    found: boolean;
    line: map_t;
    before: map_t;
begin
  e := extent_of(7);
  r := stages[7].request;
  found := false;
  for k: entry_t do
    if entries[k].phase != IDLE & entries[k].extent = e then
      found := true;
      i := k;
    end;
  end;

  if found then
    if entries[i].phase = FETCHING | entries[i].phase = REPLAYING then
      wait_on(i, r);
    else
      -- late change: answered and installed at once, written again on B
      before := entries[i].state;
      execute(r, entries[i].state);
      if entries[i].phase = WRITING then
        if !same_map(entries[i].state, before) then
          push_install(e, entries[i].state);
        end;
        if !same_map(entries[i].state, entries[i].written) then
          entries[i].dirty := true;
        end;
      elsif !same_map(entries[i].state, before) then
        push_install(e, entries[i].state);
        issue_write(i);
      end;
    end;
  elsif stages[7].line.valid then
    line := stages[7].line.map;
    if (opcode_of(7) = WRITE & !line.mapped) | (opcode_of(7) = UNMAP & line.mapped) then
      i := take_entry();
      entries[i].extent := e;
      entries[i].fetched := line;
      entries[i].state := line;
      execute(r, entries[i].state);
      push_install(e, entries[i].state);
      issue_write(i);
    else
      execute(r, line);
    end;
  else
    i := take_entry();
    entries[i].phase := FETCHING;
    entries[i].extent := e;
    entries[i].dirty := false;
    entries[i].fetch_out := true;
    entries[i].write_out := false;
    wait_on(i, r);
  end;

  stages[7].valid := false;
  undefine stages[7].request;
  undefine stages[7].line;
end;

-- edge 4: a lookup stalls behind an older install or unmap of its extent
function r2_stall(): boolean;
var e: extent_t;
begin
  if BUG = 1 then
    return false;
  end;
  e := extent_of(4);
  for s: stage_t do
    if s > 4 & stages[s].valid then
      if extent_of(s) = e & opcode_of(s) != READ then
        return true;
      end;
    end;
  end;
  return install_queued(e);
end;

-- an entry retires once its install has landed and every lookup that read
-- the ways before it has passed edge 7
function drained(i: entry_t): boolean;
var e: extent_t;
begin
  e := entries[i].extent;
  if install_queued(e) then
    return false;
  end;
  if BUG = 2 then
    return true;
  end;
  return forall s: stage_t do s <= 4 | !stages[s].valid | extent_of(s) != e end;
end;

-- allocator port: RMW write, then read-ahead, then the queued free; the RMW
-- write follows its read in the next cycle ahead of read-ahead, so the word
-- cannot be selected between the two
procedure allocator_cycle();
var port_busy: boolean;
    class: class_t;
    b: bit_t;
begin
  if reading then
    reading := false;
    active_valid := true;
    active := bitmap;
  end;

  port_busy := false;
  if rmw = RMW_READ then
    rmw_data[rmw_bit] := true;
    bitmap := rmw_data;
    summary := true;
    rmw := RMW_NONE;
    undefine rmw_bit;
    undefine rmw_data;
    port_busy := true;
  end;

  if !port_busy & !active_valid & !reading & summary then
    reading := true;
    summary := false;
    port_busy := true;
  end;

  if frees[0].valid & (!reading | BUG = 3) then
    b := frees[0].bit;
    if BUG = 3 then
      class := frees[0].class;
    else
      classify(frees[0]);
      class := frees[0].class;
    end;
    switch class
    case MERGE:
      if active_valid then
        active[b] := true;
        pop_free();
      end;
    case ONE_HOT:
      if !port_busy then
        for k: bit_t do bitmap[k] := (k = b); end;
        summary := true;
        port_busy := true;
        pop_free();
      end;
    case READ_MODIFY_WRITE:
      if !port_busy & rmw = RMW_NONE then
        rmw := RMW_READ;
        rmw_bit := b;
        rmw_data := bitmap;
        port_busy := true;
        pop_free();
      end;
    end;
  end;
end;

-- one clock cycle

-- credits keep back a waiting slot for every request in flight; entries
-- cannot run out, since there is one for each extent
ruleset arrive: 0..EXTENTS * 3; fill: 0..ENTRIES; ack: 0..ENTRIES; evict: 0..EXTENTS do
  rule "cycle"
    (arrive = 0 | (issued < REQUESTS & in_flight() < IN_FLIGHT & in_flight() < free_slots() & !stages[3].valid))
    & (fill = ENTRIES | entries[fill].fetch_out)
    & (ack = ENTRIES | entries[ack].write_out)
    & (evict = EXTENTS | ways[evict].valid)
  ==>
  var e: extent_t;
      r: request_t;
      port_busy: boolean;
  begin
    -- map write response
    if ack != ENTRIES then
      e := entries[ack].extent;
      memory[e] := entries[ack].written;
      entries[ack].write_out := false;
      undefine entries[ack].written;
      if entries[ack].dirty then
        issue_write(ack);
      else
        entries[ack].phase := DRAINING;
      end;
    end;

    -- fetch response
    if fill != ENTRIES then
      entries[fill].fetch_out := false;
      entries[fill].state := memory[entries[fill].extent];
      entries[fill].fetched := entries[fill].state;
      entries[fill].phase := REPLAYING;
    end;

    allocator_cycle();

    for i: entry_t do
      if entries[i].phase = REPLAYING then
        replay(i);
      end;
    end;

    -- edge 7
    if stages[7].valid & !s7_stall() then
      s7_action();
    end;

    -- way port: installs take it ahead of the lookup read
    port_busy := false;
    if installs[0].valid then
      ways[installs[0].extent].valid := true;
      ways[installs[0].extent].map := installs[0].map;
      installs[0] := installs[1];
      installs[1].valid := false;
      undefine installs[1].extent;
      undefine installs[1].map;
      port_busy := true;
    elsif evict != EXTENTS then
      ways[evict].valid := false;
      undefine ways[evict].map;
      port_busy := true;
    end;

    -- edges 5 and 6 move when the stage ahead is free
    if !stages[7].valid then
      stages[7] := stages[6];
      stages[6].valid := false;
      undefine stages[6].request;
      undefine stages[6].line;
    end;
    if !stages[6].valid then
      stages[6] := stages[5];
      stages[5].valid := false;
      undefine stages[5].request;
      undefine stages[5].line;
    end;
    if !stages[5].valid & stages[4].valid & !port_busy then
      if !r2_stall() then
        stages[5].valid := true;
        stages[5].request := stages[4].request;
        stages[5].line := ways[extent_of(4)];
        stages[4].valid := false;
        undefine stages[4].request;
        undefine stages[4].line;
      end;
    end;
    if !stages[4].valid & stages[3].valid then
      stages[4] := stages[3];
      stages[3].valid := false;
      undefine stages[3].request;
      undefine stages[3].line;
    end;

    -- station register: new request
    if arrive != 0 then
      r := issued;
      issued := issued + 1;
      requests[r].extent := (arrive - 1) / 3;
      switch (arrive - 1) % 3
      case 0: requests[r].opcode := READ;
      case 1: requests[r].opcode := WRITE;
      else requests[r].opcode := UNMAP;
      end;
      requests[r].answered := false;
      stages[3].valid := true;
      stages[3].request := r;
    end;

    -- retirement
    for i: entry_t do
      if entries[i].phase = DRAINING then
        if drained(i) then
          retire(i);
        end;
      end;
    end;
  end;
end;

-- fresh pools and an unmapped backing map, or both extents mapped and the
-- pool taken (an emptied word is not written back, so its SRAM copy is stale)
ruleset full: boolean do
  startstate "reset"
  begin
    for s: stage_t do
      stages[s].valid := false;
      undefine stages[s].request;
      undefine stages[s].line;
    end;
    for e: extent_t do
      ways[e].valid := false;
      undefine ways[e].map;
      if full then
        memory[e].mapped := true;
        memory[e].pext := e;
      else
        set_unmapped(memory[e]);
      end;
    end;
    reference := memory;
    for b: bit_t do
      if full then
        owner[b] := b;
      else
        undefine owner[b];
      end;
      bitmap[b] := true;
    end;
    summary := !full;
    active_valid := false;
    undefine active;
    reading := false;
    for k: bit_t do
      frees[k].valid := false;
      undefine frees[k].bit;
      undefine frees[k].class;
    end;
    rmw := RMW_NONE;
    undefine rmw_bit;
    undefine rmw_data;
    for k: install_t do
      installs[k].valid := false;
      undefine installs[k].extent;
      undefine installs[k].map;
    end;
    for i: entry_t do
      entries[i].phase := IDLE;
      undefine entries[i].extent;
      undefine entries[i].state;
      undefine entries[i].fetched;
      undefine entries[i].dirty;
      entries[i].fetch_out := false;
      entries[i].write_out := false;
      undefine entries[i].written;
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
  end;
end;

-- ownership

invariant "one live entry per extent"
  forall i: entry_t do forall j: entry_t do
    i = j | entries[i].phase = IDLE | entries[j].phase = IDLE | entries[i].extent != entries[j].extent
  end end;

invariant "every free bit held once and never owned"
  forall b: bit_t do
    holders(b) <= 1 & (holders(b) = 0 | isundefined(owner[b]))
  end;

invariant "no extent lost"
  forall b: bit_t do
    !isundefined(owner[b]) | holders(b) = 1
  end;

-- data

invariant "ways agree with the reference"
  forall e: extent_t do
    !ways[e].valid | live_entry(e) | install_queued(e) | same_map(ways[e].map, reference[e])
  end;

invariant "backing map agrees with the reference once quiet"
  forall e: extent_t do
    live_entry(e) | same_map(memory[e], reference[e])
  end;

-- deadlock

liveness "every request answered"
  quiet();
