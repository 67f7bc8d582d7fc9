-- Colfax-TBU invalidation and fill messages between slices, top and TCU

-- Each variant breaks one rule, so that its check is seen to fail:
--   1 the TCU holds back walks while an invalidation is open
--   2 a page invalidation clears its own page only, not entries whose run covers it
--   3 lookups hit as usual while an invalidation is open
--   4 fill register, fill input and arbiter queue are never dropped
--   5 a waiting prefetch walk is never promoted to demand
const
  VARIANT: 0;
  AGE_LIMIT: 2;

type
  walk_id_t: scalarset(2);

  -- Slice 0 is modelled whole. Slice 1 keeps only its walk traffic.
  slice_t: 0..1;
  -- Both pages lie in one 64 KB region and are mapped as one run of 2.
  page_t: 0..1;
  slot_t: 0..1;
  count_t: 0..2;
  wait_t: 0..AGE_LIMIT + 2;

  -- A translation is DOOMED once an invalidation covering it is raised.
  data_t: enum { NONE, FRESH, DOOMED };
  cache_t: array [page_t] of data_t;

  -- page: page 1 of the mapped context, other: a context never cached
  op_t: enum { OP_NONE, OP_ALL, OP_PAGE, OP_OTHER };

  rsp_t: record
    page: page_t;
    done: boolean;
    data: data_t;
    before: boolean;
  end;

  miss_state_t: enum { M_IDLE, M_PENDING, M_SENT, M_FILLED };
  miss_t: record
    state: miss_state_t;
    stale: boolean;
    data: data_t;
  end;

  fill_t: record
    valid: boolean;
    slice: slice_t;
    page: page_t;
    data: data_t;
    stale: boolean;
  end;

  slice_inv_t: enum { S_IDLE, S_START, S_SCAN_PAGE, S_SCAN_REGION, S_DRAIN };
  slice_state_t: record
    mtlb: cache_t;
    rsp: array [slot_t] of rsp_t;
    count: count_t;
    miss: array [page_t] of miss_t;
    fill_in: fill_t;
    inv: slice_inv_t;
  end;

  neighbour_inv_t: enum { N_IDLE, N_START, N_DONE };
  neighbour_t: record
    miss: miss_t;
    inv: neighbour_inv_t;
  end;

  walkq_t: record
    valid: boolean;
    page: page_t;
    demand: boolean;
    wait: wait_t;
  end;

  walk_t: record
    busy: boolean;
    slice: slice_t;
    page: page_t;
    stale: boolean;
    data: data_t;
  end;

  wc_inv_t: enum { WC_IDLE, WC_SCAN_PAGE, WC_SCAN_REGION, WC_DONE };

var
  inv: op_t;
  wcache: cache_t;
  wc_inv: wc_inv_t;
  walkq: array [slice_t] of walkq_t;
  turn: slice_t;
  walks: array [walk_id_t] of walk_t;
  fill_reg: fill_t;
  slice: slice_state_t;
  neighbour: neighbour_t;

-- Coverage

-- A page invalidation of page 1 covers page 0 too, because the entry of
-- page 0 describes the run. Lookups and walks, whose run is not known
-- yet, are matched by region, which here is the same two pages.
function covers(p: page_t): boolean;
begin
  switch inv
  case OP_ALL: return true;
  case OP_PAGE: return VARIANT != 2 | p = 1;
  else return false;
  end;
end;

function other(p: page_t): page_t;
begin
  return 1 - p;
end;

-- Ghost data

procedure doom(var d: data_t; p: page_t);
begin
  if d = FRESH & covers(p) then d := DOOMED; end;
end;

procedure doom_all();
begin
  for p: page_t do doom(wcache[p], p); end;
  for w: walk_id_t do
    if walks[w].busy & !walks[w].stale then doom(walks[w].data, walks[w].page); end;
  end;
  if fill_reg.valid & !fill_reg.stale then doom(fill_reg.data, fill_reg.page); end;

  for p: page_t do
    doom(slice.mtlb[p], p);
    if slice.miss[p].state = M_FILLED then doom(slice.miss[p].data, p); end;
  end;
  for i: slot_t do
    if i < slice.count & slice.rsp[i].done then doom(slice.rsp[i].data, slice.rsp[i].page); end;
  end;
  if slice.fill_in.valid & !slice.fill_in.stale then doom(slice.fill_in.data, slice.fill_in.page); end;
end;

-- At completion nothing that will reach a cache or a port may be doomed.
-- A fill counts only if neither it nor its slot is marked stale. Slice 1
-- caches nothing in the model, so its fills are not checked.
procedure check_clean();
begin
  for p: page_t do
    assert wcache[p] != DOOMED "walk cache holds an invalidated translation";
    assert slice.mtlb[p] != DOOMED "bank holds an invalidated translation";
    assert slice.miss[p].state != M_FILLED | slice.miss[p].data != DOOMED
      "arbiter queue holds an invalidated translation";
  end;
  for i: slot_t do
    assert !(i < slice.count & slice.rsp[i].done & slice.rsp[i].data = DOOMED)
      "response buffer holds an invalidated translation";
  end;
  for w: walk_id_t do
    assert !(walks[w].busy & !walks[w].stale & walks[w].data = DOOMED)
      "walk at the TCU returns an invalidated translation";
  end;
  assert !(fill_reg.valid & fill_reg.slice = 0 & !fill_reg.stale & fill_reg.data = DOOMED
           & !slice.miss[fill_reg.page].stale)
    "fill register holds an invalidated translation";
  assert !(slice.fill_in.valid & !slice.fill_in.stale & slice.fill_in.data = DOOMED
           & !slice.miss[slice.fill_in.page].stale)
    "fill input holds an invalidated translation";
end;

-- Slice functions

-- once the slice has applied the open invalidation, covered lookups miss
function blocked(p: page_t): boolean;
begin
  if VARIANT = 3 then return false; end;
  return slice.inv != S_IDLE & slice.inv != S_START & covers(p);
end;

function demand_waits(p: page_t): boolean;
begin
  return exists i: slot_t do
    i < slice.count & !slice.rsp[i].done & slice.rsp[i].page = p
  end;
end;

procedure drop_walk(p: page_t);
begin
  undefine slice.miss[p];
  if demand_waits(p) then
    slice.miss[p].state := M_PENDING;
  else
    slice.miss[p].state := M_IDLE;
  end;
end;

procedure clear_bank(p: page_t);
begin
  if covers(p) then slice.mtlb[p] := NONE; end;
end;

function slice_done(): boolean;
begin
  return slice.inv = S_DRAIN
    & !exists i: slot_t do i < slice.count & slice.rsp[i].before end;
end;

-- the page's own slot first, then the run entry in its region
function wcache_read(p: page_t): data_t;
begin
  if wcache[p] != NONE then return wcache[p]; end;
  return wcache[other(p)];
end;

function walks_for(s: slice_t; p: page_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: walk_id_t do
    if walks[w].busy & walks[w].slice = s & walks[w].page = p then n := n + 1; end;
  end;
  return n;
end;

function holders(s: slice_t; p: page_t): 0..5;
var n: 0..5;
begin
  n := walks_for(s, p);
  if walkq[s].valid & walkq[s].page = p then n := n + 1; end;
  if fill_reg.valid & fill_reg.slice = s & fill_reg.page = p then n := n + 1; end;
  if s = 0 & slice.fill_in.valid & slice.fill_in.page = p then n := n + 1; end;
  return n;
end;

-- Walk queue: demand first, then the slice whose turn it is

function wins(s: slice_t): boolean;
var any_demand: boolean;
begin
  any_demand := exists t: slice_t do walkq[t].valid & walkq[t].demand end;
  if !walkq[s].valid | walkq[s].demand != any_demand then return false; end;
  return turn = s | !(walkq[1 - s].valid & walkq[1 - s].demand = any_demand);
end;

procedure granted(s: slice_t);
begin
  turn := 1 - s;
  alias waiting: walkq[1 - s] do
    if waiting.valid then
      assert waiting.wait <= AGE_LIMIT "walk starved in the walk queue";
      waiting.wait := waiting.wait + 1;
      if VARIANT != 5 & waiting.wait = AGE_LIMIT then waiting.demand := true; end;
    end;
  end;
  undefine walkq[s];
  walkq[s].valid := false;
end;

-- Reset

startstate "reset"
begin
  inv := OP_NONE;
  wc_inv := WC_IDLE;
  for p: page_t do wcache[p] := NONE; end;
  for s: slice_t do
    undefine walkq[s];
    walkq[s].valid := false;
  end;
  turn := 0;
  for w: walk_id_t do
    undefine walks[w];
    walks[w].busy := false;
  end;
  undefine fill_reg;
  fill_reg.valid := false;

  undefine slice;
  for p: page_t do
    slice.mtlb[p] := NONE;
    slice.miss[p].state := M_IDLE;
  end;
  slice.count := 0;
  slice.fill_in.valid := false;
  slice.inv := S_IDLE;

  undefine neighbour;
  neighbour.miss.state := M_IDLE;
  neighbour.inv := N_IDLE;
end;

-- Master port of slice 0

ruleset p: page_t do
  rule "accept and look up"
    slice.count < 2
  ==>
  var entry: rsp_t;
  begin
    entry.page := p;
    entry.before := false;

    if !blocked(p) & slice.mtlb[p] != NONE then
      entry.done := true;
      entry.data := slice.mtlb[p];
    else
      entry.done := false;
      undefine entry.data;
      if slice.miss[p].state = M_IDLE then slice.miss[p].state := M_PENDING; end;
    end;

    slice.rsp[slice.count] := entry;
    slice.count := slice.count + 1;
  end;
endruleset;

rule "master takes response"
  slice.count > 0 & slice.rsp[0].done
==>
begin
  if slice.count = 2 then slice.rsp[0] := slice.rsp[1]; end;
  undefine slice.rsp[slice.count - 1];
  slice.count := slice.count - 1;
end;

-- A prefetch lookup reads the bank only. Page 1 is filled from the run
-- entry of page 0 through the arbiter queue, without a walk.

rule "prefetch lookup"
  !blocked(1) & slice.mtlb[1] = NONE & slice.miss[1].state = M_IDLE
==>
begin
  if slice.mtlb[0] != NONE then
    slice.miss[1].state := M_FILLED;
    slice.miss[1].data := slice.mtlb[0];
  else
    slice.miss[1].state := M_PENDING;
  end;
end;

-- Miss unit of slice 0

ruleset p: page_t do
  rule "slice sends walk"
    slice.miss[p].state = M_PENDING & !walkq[0].valid
  ==>
  begin
    walkq[0].valid := true;
    walkq[0].page := p;
    walkq[0].demand := demand_waits(p);
    walkq[0].wait := 0;
    slice.miss[p].state := M_SENT;
    slice.miss[p].stale := false;
  end;

  -- The waiting responses merge with the fill at E5.
  rule "arbiter writes fill"
    slice.miss[p].state = M_FILLED
  ==>
  begin
    slice.mtlb[p] := slice.miss[p].data;
    for i: slot_t do
      if i < slice.count & !slice.rsp[i].done & slice.rsp[i].page = p then
        slice.rsp[i].done := true;
        slice.rsp[i].data := slice.miss[p].data;
      end;
    end;
    undefine slice.miss[p];
    slice.miss[p].state := M_IDLE;
  end;
endruleset;

rule "slice takes fill"
  slice.fill_in.valid
==>
var p: page_t;
begin
  p := slice.fill_in.page;
  if slice.miss[p].state != M_SENT then
    error "fill for a walk slot that was not sent";
  end;
  if slice.fill_in.stale | slice.miss[p].stale then
    drop_walk(p);
  else
    slice.miss[p].state := M_FILLED;
    slice.miss[p].data := slice.fill_in.data;
    undefine slice.miss[p].stale;
  end;
  undefine slice.fill_in;
  slice.fill_in.valid := false;
end;

-- Slice 1: demand misses on page 0, one at a time

rule "neighbour misses"
  neighbour.miss.state = M_IDLE
==>
begin
  neighbour.miss.state := M_PENDING;
end;

rule "neighbour sends walk"
  neighbour.miss.state = M_PENDING & !walkq[1].valid
==>
begin
  walkq[1].valid := true;
  walkq[1].page := 0;
  walkq[1].demand := true;
  walkq[1].wait := 0;
  neighbour.miss.state := M_SENT;
  neighbour.miss.stale := false;
end;

rule "neighbour applies invalidation"
  neighbour.inv = N_START
==>
begin
  if neighbour.miss.state = M_SENT & covers(0) then neighbour.miss.stale := true; end;
  neighbour.inv := N_DONE;
end;

-- Walk queue and walk cache

ruleset s: slice_t do
  rule "prefetch walk ages"
    VARIANT != 5 & walkq[s].valid & !walkq[s].demand
  ==>
  begin
    walkq[s].demand := true;
  end;

  rule "walk cache hit"
    wins(s) & !fill_reg.valid
    & !(VARIANT != 3 & covers(walkq[s].page))
    & wcache_read(walkq[s].page) != NONE
  ==>
  begin
    fill_reg.valid := true;
    fill_reg.slice := s;
    fill_reg.page := walkq[s].page;
    fill_reg.data := wcache_read(walkq[s].page);
    fill_reg.stale := false;
    granted(s);
  end;
endruleset;

ruleset s: slice_t; w: walk_id_t do
  rule "walk sent to TCU"
    wins(s) & !walks[w].busy
    & ((VARIANT != 3 & covers(walkq[s].page)) | wcache_read(walkq[s].page) = NONE)
  ==>
  begin
    walks[w].busy := true;
    walks[w].slice := s;
    walks[w].page := walkq[s].page;
    walks[w].stale := false;
    walks[w].data := FRESH;
    granted(s);
  end;
endruleset;

-- TCU. A walk that was in flight when an invalidation was raised is
-- taken to return the old translation.

ruleset w: walk_id_t do
  rule "TCU responds"
    walks[w].busy & !fill_reg.valid & !(VARIANT = 1 & inv != OP_NONE)
  ==>
  begin
    alias wk: walks[w] do
      if !wk.stale then wcache[wk.page] := wk.data; end;
      fill_reg.valid := true;
      fill_reg.slice := wk.slice;
      fill_reg.page := wk.page;
      fill_reg.stale := wk.stale;
      if !wk.stale then fill_reg.data := wk.data; end;
      undefine wk;
      wk.busy := false;
    end;
  end;
endruleset;

-- Fill bus

rule "fill to slice 0"
  fill_reg.valid & fill_reg.slice = 0 & !slice.fill_in.valid
==>
begin
  slice.fill_in := fill_reg;
  undefine fill_reg;
  fill_reg.valid := false;
end;

rule "fill to slice 1"
  fill_reg.valid & fill_reg.slice = 1
==>
begin
  if neighbour.miss.state != M_SENT then
    error "fill for a walk slot that was not sent";
  end;
  if fill_reg.stale | neighbour.miss.stale then
    neighbour.miss.state := M_PENDING;
  else
    neighbour.miss.state := M_IDLE;
  end;
  undefine neighbour.miss.stale;
  undefine fill_reg;
  fill_reg.valid := false;
end;

-- Invalidation. The TCU remaps, then raises the held request, and the
-- top marks what it covers on arrival.

ruleset op: op_t do
  rule "TCU raises invalidation"
    inv = OP_NONE & op != OP_NONE
  ==>
  begin
    inv := op;
    doom_all();

    for w: walk_id_t do
      if walks[w].busy & covers(walks[w].page) then
        walks[w].stale := true;
        undefine walks[w].data;
      end;
    end;
    if VARIANT != 4 & fill_reg.valid & covers(fill_reg.page) then
      fill_reg.stale := true;
      undefine fill_reg.data;
    end;

    wc_inv := (op = OP_PAGE) ? WC_SCAN_PAGE : WC_DONE;
    if op = OP_ALL then
      for p: page_t do wcache[p] := NONE; end;
    end;
    slice.inv := S_START;
    neighbour.inv := N_START;
  end;
endruleset;

-- A page invalidation reads the page's own slot, then the region's.

rule "walk cache clears page slot"
  wc_inv = WC_SCAN_PAGE
==>
begin
  if covers(1) then wcache[1] := NONE; end;
  wc_inv := WC_SCAN_REGION;
end;

rule "walk cache clears region slot"
  wc_inv = WC_SCAN_REGION
==>
begin
  if covers(0) then wcache[0] := NONE; end;
  wc_inv := WC_DONE;
end;

rule "slice applies invalidation"
  slice.inv = S_START
==>
begin
  for p: page_t do
    if covers(p) then
      if slice.miss[p].state = M_SENT then
        slice.miss[p].stale := true;
      elsif VARIANT != 4 & slice.miss[p].state = M_FILLED then
        drop_walk(p);
      end;
    end;
  end;

  if VARIANT != 4 & slice.fill_in.valid & covers(slice.fill_in.page) then
    slice.fill_in.stale := true;
    undefine slice.fill_in.data;
  end;

  for i: slot_t do
    if i < slice.count & slice.rsp[i].done then slice.rsp[i].before := true; end;
  end;

  -- valid flops clear every slot at once
  if inv = OP_ALL then
    for p: page_t do slice.mtlb[p] := NONE; end;
  end;
  slice.inv := (inv = OP_PAGE) ? S_SCAN_PAGE : S_DRAIN;
end;

rule "slice clears page slot"
  slice.inv = S_SCAN_PAGE
==>
begin
  clear_bank(1);
  slice.inv := S_SCAN_REGION;
end;

rule "slice clears region slot"
  slice.inv = S_SCAN_REGION
==>
begin
  clear_bank(0);
  slice.inv := S_DRAIN;
end;

rule "invalidation completes"
  inv != OP_NONE & wc_inv = WC_DONE & slice_done() & neighbour.inv = N_DONE
==>
begin
  check_clean();
  inv := OP_NONE;
  wc_inv := WC_IDLE;
  slice.inv := S_IDLE;
  neighbour.inv := N_IDLE;
end;

-- Ownership

invariant "each sent walk has exactly one holder"
  forall p: page_t do
    holders(0, p) = ((slice.miss[p].state = M_SENT) ? 1 : 0)
  end
  & holders(1, 0) = ((neighbour.miss.state = M_SENT) ? 1 : 0)
  & holders(1, 1) = 0;

invariant "every waiting response has its walk"
  forall i: slot_t do
    (i < slice.count & !slice.rsp[i].done) -> slice.miss[slice.rsp[i].page].state != M_IDLE
  end;

-- Deadlock

liveness "requests and invalidation drain"
  inv = OP_NONE & slice.count = 0 & neighbour.miss.state = M_IDLE;
