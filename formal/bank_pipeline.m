-- Colfax-TBU slice bank pipeline, one rule firing per clk_tbu edge

-- Each variant breaks one rule, so that its check is seen to fail:
--   1 a fill sets its valid flop at the grant instead of with the macro write
--   2 requests in E1 to E4 at the clear are not waited for
--   3 a bank result read before the clear refills the micro-TLB
--   4 an aged access never asks for a bubble
--   5 an aged access takes the bank at once, without a bubble
const
  VARIANT: 0;
  SLOTS: 6;
  AGE_LIMIT: 2;
  DEPTH: 5;

type
  -- Page p maps to set p of the one bank.
  page_t: 0..1;
  slot_t: 0..SLOTS - 1;
  count_t: 0..SLOTS;
  wait_t: 0..AGE_LIMIT + DEPTH + 1;

  -- Macro contents are DEAD until written, so that a garbage read is caught.
  data_t: enum { FRESH, DOOMED, DEAD };

  stage_t: record
    valid: boolean;
    page: page_t;
    utlb_hit: boolean;
    hit: boolean;
    data: data_t;
    before: boolean;
  end;

  entry_t: record
    done: boolean;
    page: page_t;
    before: boolean;
  end;

  walk_state_t: enum { W_IDLE, W_SENT, W_FILLED };
  walk_t: record
    state: walk_state_t;
    page: page_t;
    stale: boolean;
    data: data_t;
    wait: wait_t;
  end;

  access_kind_t: enum { A_NONE, A_FILL, A_INV };
  access_t: record
    kind: access_kind_t;
    page: page_t;
    data: data_t;
  end;

  op_t: enum { OP_NONE, OP_ALL, OP_PAGE };

var
  -- E0 to E4 registers
  e0: stage_t;
  e1: stage_t;
  e2: stage_t;
  e3: stage_t;
  e4: stage_t;
  ready: boolean;

  -- response buffer behind E5, head first
  queue: array [slot_t] of entry_t;
  queued: count_t;

  -- bank: two macro halves and the valid flops
  high: array [page_t] of data_t;
  low: array [page_t] of data_t;
  valid_flop: array [page_t] of boolean;

  utlb: record valid: boolean; page: page_t; data: data_t; end;
  walk: walk_t;

  -- bank accesses other than demand, granted at E2
  access_e3: access_t;
  access_e4: access_t;

  inv: op_t;
  scan_pending: boolean;
  scan_wait: wait_t;

-- Coverage and bookkeeping

function covers(p: page_t): boolean;
begin
  return inv = OP_ALL | (inv = OP_PAGE & p = 0);
end;

-- once the clear is applied, covered lookups miss unless already in flight
function forced_miss(p: page_t; before: boolean): boolean;
begin
  return covers(p) & !before;
end;

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if e0.valid then n := n + 1; end;
  if e1.valid then n := n + 1; end;
  if e2.valid then n := n + 1; end;
  if e3.valid then n := n + 1; end;
  if e4.valid then n := n + 1; end;
  return n;
end;

function bank_demand(s: stage_t): boolean;
begin
  return s.valid & !s.utlb_hit;
end;

procedure bump(var w: wait_t);
begin
  assert w < AGE_LIMIT + DEPTH "bank access waited too long";
  w := w + 1;
end;

procedure doom(var d: data_t; p: page_t);
begin
  if d = FRESH & covers(p) then d := DOOMED; end;
end;

procedure bury(var d: data_t);
begin
  if d = DOOMED then d := DEAD; end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function slice_done(): boolean;
begin
  return !scan_pending & access_e3.kind != A_INV & access_e4.kind != A_INV
    & !(e1.valid & e1.before) & !(e2.valid & e2.before)
    & !(e3.valid & e3.before) & !(e4.valid & e4.before)
    & !exists i: slot_t do i < queued & queue[i].before end;
end;

-- Reset

startstate "reset"
begin
  clear_stage(e0);
  clear_stage(e1);
  clear_stage(e2);
  clear_stage(e3);
  clear_stage(e4);
  ready := true;
  undefine queue;
  queued := 0;
  for p: page_t do
    high[p] := DEAD;
    low[p] := DEAD;
    valid_flop[p] := false;
  end;
  undefine utlb;
  utlb.valid := false;
  undefine walk;
  walk.state := W_IDLE;
  undefine access_e3;
  access_e3.kind := A_NONE;
  undefine access_e4;
  access_e4.kind := A_NONE;
  inv := OP_NONE;
  scan_pending := false;
  undefine scan_wait;
end;

-- One clock edge. Inputs: a request (0 none, 1 page 0, 2 page 1), the
-- master's rsp_ready, a walk result, and an invalidation raised.

ruleset request: 0..2; rsp_ready: boolean; walk_back: boolean; raise: op_t do
  rule "clock"
    (request = 0 | ready)
    & (!walk_back | walk.state = W_SENT)
    & (raise = OP_NONE | inv = OP_NONE)
  ==>
  var n1: stage_t;
  var n2: stage_t;
  var n3: stage_t;
  var n4: stage_t;
  var n_access: access_t;
  var set_valid: array [page_t] of boolean;
  var clear_valid: array [page_t] of boolean;
  var refill: boolean;
  var bank_free: boolean;
  var scan_aged: boolean;
  var fill_aged: boolean;
  var aged: 0..2;
  var holes: 0..2;
  var entry: entry_t;
  begin
    for p: page_t do
      set_valid[p] := false;
      clear_valid[p] := false;
    end;
    refill := false;

    -- E6: the master samples the head
    if queued > 0 & queue[0].done & rsp_ready then
      for i: slot_t do
        if i + 1 < queued then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[queued - 1];
      queued := queued - 1;
    end;

    -- E5: merge into the response buffer
    if e4.valid then
      entry.page := e4.page;
      entry.before := e4.before;
      entry.done := e4.hit;
      if e4.hit then
        assert e4.data != DEAD "stale or garbage translation reaches the port";
        assert e4.data != DOOMED | e4.before "lookup after the clear returns the old translation";
        refill := !e4.utlb_hit & (!e4.before | VARIANT = 3);
      end;
      queue[queued] := entry;
      queued := queued + 1;
    end;

    -- E4: gather both halves and compare
    clear_stage(n4);
    if e3.valid then
      n4 := e3;
      if !e3.utlb_hit then
        n4.hit := valid_flop[e3.page] & !forced_miss(e3.page, e3.before);
        if !n4.hit then undefine n4.data; end;
      end;
    end;
    if access_e4.kind = A_INV then
      if covers(access_e4.page) then clear_valid[access_e4.page] := true; end;
    end;

    -- E3: both macros sample the address, a granted fill writes them
    clear_stage(n3);
    if e2.valid then
      n3 := e2;
      if !e2.utlb_hit then
        assert high[e2.page] = low[e2.page] "entry halves disagree";
        n3.data := high[e2.page];
      end;
    end;
    undefine access_e4;
    access_e4.kind := A_NONE;
    if access_e3.kind = A_FILL then
      high[access_e3.page] := access_e3.data;
      low[access_e3.page] := access_e3.data;
      if VARIANT != 1 then set_valid[access_e3.page] := true; end;
      for i: slot_t do
        if i < queued & !queue[i].done & queue[i].page = access_e3.page then
          assert access_e3.data = FRESH "fill completes a request with an old translation";
          queue[i].done := true;
        end;
      end;
    elsif access_e3.kind = A_INV then
      access_e4 := access_e3;
    end;

    -- E2: arbiter, demand first, then an aged access, then fill, then
    -- invalidation access. The bubble an aged access asked for is its own,
    -- so a fill that has not aged can't take it.
    n2 := e1;
    bank_free := !bank_demand(e1);
    undefine n_access;
    n_access.kind := A_NONE;
    scan_aged := scan_pending & scan_wait >= AGE_LIMIT;
    fill_aged := walk.state = W_FILLED & walk.wait >= AGE_LIMIT;
    if VARIANT = 5 & !bank_free & (fill_aged | scan_aged) then
      error "demand lost its bank slot to an aged access";
    end;
    if bank_free & walk.state = W_FILLED & (fill_aged | !scan_aged) then
      n_access.kind := A_FILL;
      n_access.page := walk.page;
      n_access.data := walk.data;
      if VARIANT = 1 then set_valid[walk.page] := true; end;
      undefine walk;
      walk.state := W_IDLE;
    elsif bank_free & scan_pending then
      n_access.kind := A_INV;
      n_access.page := 0;
      scan_pending := false;
      undefine scan_wait;
    end;
    if walk.state = W_FILLED then bump(walk.wait); end;
    if scan_pending then bump(scan_wait); end;
    access_e3 := n_access;

    -- E1: micro-TLB compare
    clear_stage(n1);
    if e0.valid then
      n1.valid := true;
      n1.page := e0.page;
      n1.before := false;
      n1.utlb_hit := utlb.valid & utlb.page = e0.page & !forced_miss(e0.page, false);
      n1.hit := n1.utlb_hit;
      if n1.utlb_hit then n1.data := utlb.data; end;
    end;

    -- table writes of this edge
    if refill then
      utlb.valid := true;
      utlb.page := e4.page;
      utlb.data := e4.data;
    end;
    for p: page_t do
      if set_valid[p] then valid_flop[p] := true; end;
      if clear_valid[p] then valid_flop[p] := false; end;
    end;

    e4 := n4;
    e3 := n3;
    e2 := n2;
    e1 := n1;

    -- E0: accept
    clear_stage(e0);
    if request != 0 then
      e0.valid := true;
      e0.page := request - 1;
    end;

    -- walk result from the top
    if walk_back then
      if walk.stale then
        undefine walk;
        walk.state := W_IDLE;
      else
        walk.state := W_FILLED;
        walk.data := FRESH;
        walk.wait := 0;
        undefine walk.stale;
      end;
    end;

    -- invalidation: the TCU has remapped, the slice clears at this edge
    if raise != OP_NONE then
      inv := raise;
      for p: page_t do
        doom(high[p], p);
        doom(low[p], p);
      end;
      if utlb.valid then doom(utlb.data, utlb.page); end;
      if e1.valid & e1.hit then doom(e1.data, e1.page); end;
      if e2.valid & e2.hit then doom(e2.data, e2.page); end;
      if e3.valid & (e3.hit | !e3.utlb_hit) then doom(e3.data, e3.page); end;
      if e4.valid & e4.hit then doom(e4.data, e4.page); end;

      if utlb.valid & covers(utlb.page) then
        undefine utlb;
        utlb.valid := false;
      end;
      if inv = OP_ALL then
        for p: page_t do valid_flop[p] := false; end;
      else
        scan_pending := true;
        scan_wait := 0;
      end;

      if walk.state = W_SENT & covers(walk.page) then walk.stale := true; end;
      if walk.state = W_FILLED & covers(walk.page) then
        undefine walk;
        walk.state := W_IDLE;
      end;
      if access_e3.kind = A_FILL & covers(access_e3.page) then
        undefine access_e3;
        access_e3.kind := A_NONE;
      end;

      if VARIANT != 2 then
        e1.before := e1.valid;
        e2.before := e2.valid;
        e3.before := e3.valid;
        e4.before := e4.valid;
      end;
      for i: slot_t do
        if i < queued & queue[i].done then queue[i].before := true; end;
      end;

    -- the top drops inv_valid once the slice is done
    elsif inv != OP_NONE & slice_done() then
      for p: page_t do
        bury(high[p]);
        bury(low[p]);
      end;
      if utlb.valid then bury(utlb.data); end;
      if e1.valid & e1.hit then bury(e1.data); end;
      if e2.valid & e2.hit then bury(e2.data); end;
      if e3.valid & (e3.hit | !e3.utlb_hit) then bury(e3.data); end;
      if e4.valid & e4.hit then bury(e4.data); end;
      inv := OP_NONE;
    end;

    -- one walk outstanding, for the oldest waiting request
    if walk.state = W_IDLE then
      for i: slot_t do
        if walk.state = W_IDLE & i < queued & !queue[i].done then
          walk.state := W_SENT;
          walk.page := queue[i].page;
          walk.stale := false;
        end;
      end;
    end;

    -- ready for the next cycle: a free slot, and a bubble for an aged
    -- access unless a free bank cycle is already in E0 or E1
    aged := 0;
    if walk.state = W_FILLED & walk.wait >= AGE_LIMIT then aged := aged + 1; end;
    if scan_pending & scan_wait >= AGE_LIMIT then aged := aged + 1; end;
    holes := 0;
    if !e0.valid then holes := holes + 1; end;
    if !bank_demand(e1) then holes := holes + 1; end;
    ready := queued + in_flight() < SLOTS & (VARIANT = 4 | aged <= holes);
  end;
endruleset;

-- Checks

invariant "valid entries hold no stale translation"
  forall p: page_t do
    valid_flop[p] -> (high[p] != DEAD & low[p] != DEAD)
  end
  & (utlb.valid -> utlb.data != DEAD);

invariant "every waiting response has its walk"
  (exists i: slot_t do i < queued & !queue[i].done end)
  -> walk.state != W_IDLE | access_e3.kind = A_FILL;
