-- Colfax-TBU invalidation and fill messages between slices, top and TCU

-- Each variant breaks one rule, so that its check is seen to fail:
--   1 the TCU holds back walks while an invalidation is open
--   2 a page invalidation clears its own page only, not entries whose run covers it
--   3 lookups hit as usual while an invalidation is open
--   4 fill register, fill input, held fills and run fills are never dropped
--   5 a waiting prefetch walk is never promoted to demand
--   6 the scan and "all" leave the run slot valid
--   7 a covering start leaves written miss slots answering
--   8 a lookup that the open invalidation blocks still reads the run slot
const
  VARIANT: 0;
  AGE_LIMIT: 2;
  -- one walk at the TCU at a time, which keeps the run under five minutes
  WALK_IDS: 1;

type
  walk_id_t: scalarset(WALK_IDS);

  -- Slice 0 is modelled whole. Slice 1 keeps only its walk traffic.
  slice_t: 0..1;
  -- Both pages lie in one 64 KB region and are mapped as one run of 2.
  page_t: 0..1;
  slot_t: 0..1;
  count_t: 0..2;
  wait_t: 0..AGE_LIMIT + 2;

  -- A translation is DOOMED once an invalidation covering it is raised.
  data_t: enum { NONE, FRESH, DOOMED };

  -- page: page 1 of the mapped context, other: a context never cached
  op_t: enum { OP_NONE, OP_ALL, OP_PAGE, OP_OTHER };

  -- A done response keeps no page. Every covering invalidation covers page 1,
  -- the page of the page invalidation, and through the run both pages.
  rsp_t: record
    page: page_t;
    done: boolean;
    data: data_t;
  end;

  -- HELD: filled, waiting for its bank writes. WRITTEN: written, and still
  -- answering later misses on its page until the slot is taken again.
  miss_state_t: enum { M_IDLE, M_PENDING, M_SENT, M_HELD, M_WRITTEN };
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

  slice_inv_t: enum { S_IDLE, S_START, S_SCAN, S_DRAIN };
  slice_state_t: record
    bank: array [page_t] of data_t;
    run: data_t;
    run_fill: data_t;
    rsp: array [slot_t] of rsp_t;
    count: count_t;
    owed: count_t;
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
  wcache: array [page_t] of data_t;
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

-- the run slot holds the run of both pages
function covers_run(): boolean;
begin
  return covers(0) | covers(1);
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

function holds_data(m: miss_t): boolean;
begin
  return m.state = M_HELD | m.state = M_WRITTEN;
end;

procedure doom_all();
begin
  for p: page_t do doom(wcache[p], p); end;
  for w: walk_id_t do
    if walks[w].busy & !walks[w].stale then doom(walks[w].data, walks[w].page); end;
  end;
  if fill_reg.valid & !fill_reg.stale then doom(fill_reg.data, fill_reg.page); end;

  for p: page_t do
    doom(slice.bank[p], p);
    if holds_data(slice.miss[p]) then doom(slice.miss[p].data, p); end;
  end;
  doom(slice.run, 1);
  doom(slice.run_fill, 1);
  for i: slot_t do
    if i < slice.count & slice.rsp[i].done then doom(slice.rsp[i].data, 1); end;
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
    assert slice.bank[p] != DOOMED "bank holds an invalidated translation";
    assert !(slice.miss[p].state = M_HELD & slice.miss[p].data = DOOMED)
      "arbiter queue holds an invalidated translation";
    assert !(slice.miss[p].state = M_WRITTEN & slice.miss[p].data = DOOMED)
      "written miss slot holds an invalidated translation";
  end;
  assert slice.run != DOOMED "run slot holds an invalidated translation";
  assert slice.run_fill != DOOMED "run fill holds an invalidated translation";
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

function run_blocked(p: page_t): boolean;
begin
  if VARIANT = 8 then return false; end;
  return blocked(p);
end;

function demand_waits(p: page_t): boolean;
begin
  return exists i: slot_t do
    i < slice.count & !slice.rsp[i].done & slice.rsp[i].page = p
  end;
end;

procedure free_slot(p: page_t);
begin
  undefine slice.miss[p];
  slice.miss[p].state := M_IDLE;
end;

procedure drop_walk(p: page_t);
begin
  free_slot(p);
  if demand_waits(p) then slice.miss[p].state := M_PENDING; end;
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
    slice.bank[p] := NONE;
    slice.miss[p].state := M_IDLE;
  end;
  slice.run := NONE;
  slice.run_fill := NONE;
  slice.count := 0;
  slice.owed := 0;
  slice.fill_in.valid := false;
  slice.inv := S_IDLE;

  undefine neighbour;
  neighbour.miss.state := M_IDLE;
  neighbour.inv := N_IDLE;
end;

-- Master port of slice 0

-- The page slot wins over the run slot. A lookup that misses both is
-- answered by a miss slot that holds its page, joins its walk, or takes it.
ruleset p: page_t do
  rule "accept and look up"
    slice.count < 2
  ==>
  var entry: rsp_t;
  begin
    entry.page := p;
    entry.done := true;

    if !blocked(p) & slice.bank[p] != NONE then
      entry.data := slice.bank[p];
    elsif !run_blocked(p) & slice.run != NONE then
      entry.data := slice.run;
    elsif holds_data(slice.miss[p]) then
      entry.data := slice.miss[p].data;
    else
      entry.done := false;
      undefine entry.data;
      if slice.miss[p].state = M_IDLE then slice.miss[p].state := M_PENDING; end;
    end;

    if entry.done then undefine entry.page; end;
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
  if slice.owed > 0 then slice.owed := slice.owed - 1; end;
end;

-- Prefetch of page 1. A tracker that knows the run, from page 0's entry or
-- from the run slot, writes page 1's slot from it without a lookup. Else
-- the lookup reads the page slot only and takes a walk slot on a miss.

ruleset source: page_t do
  rule "prefetch from the run"
    !blocked(1) & slice.bank[1] = NONE & slice.run_fill = NONE
    & (source = 0 ? slice.bank[0] : slice.run) != NONE
  ==>
  begin
    slice.run_fill := (source = 0) ? slice.bank[0] : slice.run;
  end;
endruleset;

rule "run fill written"
  slice.run_fill != NONE
==>
begin
  slice.bank[1] := slice.run_fill;
  slice.run_fill := NONE;
end;

rule "prefetch lookup misses"
  (blocked(1) | slice.bank[1] = NONE) & slice.miss[1].state = M_IDLE
==>
begin
  slice.miss[1].state := M_PENDING;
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

  -- page slot, then the run slot in both banks of the pair
  rule "arbiter writes fill"
    slice.miss[p].state = M_HELD
  ==>
  begin
    slice.bank[p] := slice.miss[p].data;
    slice.run := slice.miss[p].data;
    slice.miss[p].state := M_WRITTEN;
  end;

  -- a later walk of another page takes the slot
  rule "written slot taken"
    slice.miss[p].state = M_WRITTEN
  ==>
  begin
    free_slot(p);
  end;
endruleset;

-- The fill completes every response that waits on its slot.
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
    slice.miss[p].state := M_HELD;
    slice.miss[p].data := slice.fill_in.data;
    undefine slice.miss[p].stale;
    for i: slot_t do
      if i < slice.count & !slice.rsp[i].done & slice.rsp[i].page = p then
        slice.rsp[i].done := true;
        slice.rsp[i].data := slice.fill_in.data;
        undefine slice.rsp[i].page;
      end;
    end;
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

-- Every response in the buffer is owed, waiting misses included. A covered
-- written or held slot is freed, so its fill is never written and it
-- answers no later miss.
rule "slice applies invalidation"
  slice.inv = S_START
==>
begin
  for p: page_t do
    if covers(p) then
      if slice.miss[p].state = M_SENT then
        slice.miss[p].stale := true;
      elsif VARIANT != 4 & slice.miss[p].state = M_HELD then
        free_slot(p);
      elsif VARIANT != 7 & slice.miss[p].state = M_WRITTEN then
        free_slot(p);
      end;
    end;
  end;

  if VARIANT != 4 & slice.fill_in.valid & covers(slice.fill_in.page) then
    slice.fill_in.stale := true;
    undefine slice.fill_in.data;
  end;

  -- every start drops a run fill that is not yet written
  if VARIANT != 4 then slice.run_fill := NONE; end;

  slice.owed := slice.count;

  -- valid flops clear every slot at once
  if inv = OP_ALL then
    for p: page_t do slice.bank[p] := NONE; end;
    if VARIANT != 6 then slice.run := NONE; end;
  end;
  slice.inv := (inv = OP_PAGE) ? S_SCAN : S_DRAIN;
end;

-- The page slots of the region and the run slot are cleared in one step.
-- No lookup reads a covered slot while the scan runs, and a fill that
-- lands meanwhile comes from a walk sent after the arrival, so the order
-- of the reads changes nothing here.
rule "slice scans the region"
  slice.inv = S_SCAN
==>
begin
  for p: page_t do
    if covers(p) then slice.bank[p] := NONE; end;
  end;
  if VARIANT != 6 & covers_run() then slice.run := NONE; end;
  slice.inv := S_DRAIN;
end;

rule "invalidation completes"
  inv != OP_NONE & wc_inv = WC_DONE & slice.inv = S_DRAIN & slice.owed = 0
  & neighbour.inv = N_DONE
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

-- A fill completes its responses on arrival, so a waiting response always
-- has a walk that has not come back yet.
invariant "every waiting response has its walk"
  forall i: slot_t do
    (i < slice.count & !slice.rsp[i].done)
      -> (slice.miss[slice.rsp[i].page].state = M_PENDING
          | slice.miss[slice.rsp[i].page].state = M_SENT)
  end;

-- Deadlock

liveness "requests and invalidation drain"
  inv = OP_NONE & slice.count = 0 & neighbour.miss.state = M_IDLE;
