-- Colfax-TBU slice bank pipeline, one rule firing per clk_tbu edge

-- Part 1 is the pipeline with its tables. A bank that demand leaves free
-- goes to the fill or the scan read in either order, which covers every
-- state of the ages. Part 2 is the arbiter alone, with the plan's ages and
-- bubble.

-- Each variant breaks one rule, so that its check is seen to fail:
--   1 a fill sets its valid flop at the grant instead of with the macro write
--   2 requests in E1 to E4 at the clear are not waited for
--   3 a bank hit refills the micro-TLB while an invalidation is open
--   4 an aged access never asks for a bubble (part 2)
--   5 an aged access takes the bank at once, without a bubble (part 2)
--   6 a run is copied into bank {pair, 0} only
--   7 a page invalidation does not read the run slot
--   8 the write dropped by an invalidation start is skipped, not started again
--   9 a lookup that the open invalidation covers still reads the run slot
--   10 a run fill keeps its age from one write to the next (part 2)
const
  VARIANT: 0;
  PART: 1;
  SLOTS: 5;
  -- part 2: a wait counts the cycles an access is refused, so the plan's
  -- 19 and 24 cycles after the first refusal are 18 and 23 here
  AGE_LIMIT: 16;
  HOLD: 5;
  READS: 4;
  BOUND: 23;

type
  -- Pages 0 and 1 form one run of 2 with pair 0. Page p has its page slot
  -- in bank p and reads the run slot in bank 1 - p.
  page_t: 0..1;
  bank_t: 0..1;
  place_t: enum { PAGE_SLOT, RUN_SLOT };
  slot_t: 0..SLOTS - 1;
  count_t: 0..SLOTS;
  wait_t: 0..BOUND;
  hold_t: 0..HOLD;
  phase_t: 0..2;
  reads_t: 0..READS + 1;

  -- Macro contents are DEAD until written, so that a garbage read is caught.
  data_t: enum { FRESH, DOOMED, DEAD };

  -- block: covered by the open invalidation when it entered E1, so it reads
  -- no bank and misses. expect: at its E3 read the main TLB held the page.
  stage_t: record
    valid: boolean;
    page: page_t;
    block: boolean;
    utlb_hit: boolean;
    hit: boolean;
    data: data_t;
    run_data: data_t;
    before: boolean;
    expect: boolean;
  end;

  entry_t: record
    done: boolean;
    page: page_t;
    before: boolean;
  end;

  -- quiet: the result came while no covering invalidation was open
  walk_state_t: enum { W_IDLE, W_SENT, W_FILLED };
  walk_t: record
    state: walk_state_t;
    page: page_t;
    stale: boolean;
    data: data_t;
    phase: phase_t;
    quiet: boolean;
  end;

  access_kind_t: enum { A_NONE, A_WRITE, A_READ };
  access_t: record
    kind: access_kind_t;
    place: place_t;
    data: data_t;
    quiet: boolean;
  end;

  -- page: page 1 of the run. other: a page of another context, whose scan
  -- reads sets that hold none of the model's entries and is left out.
  op_t: enum { OP_NONE, OP_ALL, OP_PAGE, OP_OTHER };

  -- part 2: the banks that a demand lookup takes, and the fill's writes
  need_t: array [bank_t] of boolean;
  fill_t: record
    valid: boolean;
    page: bank_t;
    run: boolean;
    phase: phase_t;
    wait: wait_t;
  end;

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

  -- banks: two macro halves and the valid flops
  high: array [bank_t] of array [place_t] of data_t;
  low: array [bank_t] of array [place_t] of data_t;
  valid_flop: array [bank_t] of array [place_t] of boolean;

  utlb: record valid: boolean; page: page_t; data: data_t; end;
  walk: walk_t;

  -- bank accesses other than demand, granted at E2
  access_e3: array [bank_t] of access_t;
  access_e4: array [bank_t] of access_t;

  inv: op_t;
  scan_left: array [bank_t] of reads_t;

  -- ghost: written from a quiet result, with no covering invalidation since
  page_held: array [page_t] of boolean;
  run_held: boolean;

  -- part 2
  need_e0: need_t;
  need_e1: need_t;
  fill: fill_t;
  scan_wait: array [bank_t] of wait_t;
  hold: hold_t;

-- Coverage and bookkeeping

-- every entry of the model lies in the run that a page invalidation hits
function covering(): boolean;
begin
  return inv = OP_ALL | inv = OP_PAGE;
end;

function run_bank(p: page_t): bank_t;
begin
  return 1 - p;
end;

-- bank of the last run slot write
function last_bank(): bank_t;
begin
  if VARIANT = 6 then return 0; end;
  return 1;
end;

function last_phase(): phase_t;
begin
  return last_bank() + 1;
end;

function write_bank(w: walk_t): bank_t;
begin
  if w.phase = 0 then return w.page; end;
  return w.phase - 1;
end;

function write_place(w: walk_t): place_t;
begin
  if w.phase = 0 then return PAGE_SLOT; end;
  return RUN_SLOT;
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

function utlb_match(p: page_t): boolean;
begin
  return utlb.valid & utlb.page = p;
end;

-- The request in E1 takes both banks at E2, its page slot and the run slot,
-- unless the micro-TLB hits or it is blocked.
function bank_demand(): boolean;
begin
  if !e1.valid then return false; end;
  if e1.block then return VARIANT = 9; end;
  return !utlb_match(e1.page);
end;

-- a fill and a scan read that want the same free bank go in either order,
-- because the read goes first once it has aged and the fill has not
function contest(): boolean;
begin
  return walk.state = W_FILLED & !bank_demand() & scan_left[write_bank(walk)] > 0;
end;

procedure doom(var d: data_t);
begin
  if !isundefined(d) then
    if d = FRESH & covering() then d := DOOMED; end;
  end;
end;

procedure bury(var d: data_t);
begin
  if !isundefined(d) then
    if d = DOOMED then d := DEAD; end;
  end;
end;

procedure doom_stage(var s: stage_t);
begin
  if s.valid then
    doom(s.data);
    doom(s.run_data);
  end;
end;

procedure bury_stage(var s: stage_t);
begin
  if s.valid then
    bury(s.data);
    bury(s.run_data);
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.kind := A_NONE;
end;

procedure free_walk();
begin
  undefine walk;
  walk.state := W_IDLE;
end;

function slice_done(): boolean;
begin
  return !exists b: bank_t do
      scan_left[b] > 0 | access_e3[b].kind = A_READ | access_e4[b].kind = A_READ
    end
    & !(e1.valid & e1.before) & !(e2.valid & e2.before)
    & !(e3.valid & e3.before) & !(e4.valid & e4.before)
    & !exists i: slot_t do i < queued & queue[i].before end;
end;

-- Part 2 functions

function fill_bank(): bank_t;
begin
  if fill.phase = 0 then return fill.page; end;
  return fill.phase - 1;
end;

function fill_aged(): boolean;
begin
  return fill.valid & fill.wait >= AGE_LIMIT;
end;

function scan_aged(b: bank_t): boolean;
begin
  return scan_left[b] > 0 & scan_wait[b] >= AGE_LIMIT;
end;

procedure bump(var w: wait_t);
begin
  assert w < BOUND "bank access waited too long";
  w := w + 1;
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
  for b: bank_t do
    for k: place_t do
      high[b][k] := DEAD;
      low[b][k] := DEAD;
      valid_flop[b][k] := false;
    end;
    clear_access(access_e3[b]);
    clear_access(access_e4[b]);
    scan_left[b] := 0;
    need_e0[b] := false;
    need_e1[b] := false;
  end;
  undefine utlb;
  utlb.valid := false;
  free_walk();
  inv := OP_NONE;
  for p: page_t do page_held[p] := false; end;
  run_held := false;
  undefine fill;
  fill.valid := false;
  undefine scan_wait;
  hold := 0;
end;

-- Part 1, one clock edge. Inputs: a request (0 none, 1 page 0, 2 page 1),
-- the master's rsp_ready, a walk result, an invalidation start, and which
-- goes first where a fill and a scan read want the same bank.

ruleset request: 0..2; rsp_ready: boolean; walk_back: boolean; raise: op_t;
    read_first: boolean do
  rule "clock"
    PART = 1
    & (request = 0 | ready)
    & (!walk_back | walk.state = W_SENT)
    & (raise = OP_NONE | inv = OP_NONE)
    & (!read_first | contest())
  ==>
  var n2: stage_t;
  var n3: stage_t;
  var n4: stage_t;
  var set_valid: array [bank_t] of array [place_t] of boolean;
  var clear_valid: array [bank_t] of array [place_t] of boolean;
  var refill: boolean;
  var page_hit: boolean;
  var run_hit: boolean;
  var target: bank_t;
  var written: boolean;
  var arrived: boolean;
  var entry: entry_t;
  begin
    for b: bank_t do
      for k: place_t do
        set_valid[b][k] := false;
        clear_valid[b][k] := false;
      end;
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

    -- E5: merge into the response buffer. A miss on the page of a held
    -- fill completes from the miss slot.
    if e4.valid then
      undefine entry;
      entry.before := e4.before;
      entry.done := e4.hit;
      if e4.hit then
        assert e4.data != DEAD "stale or garbage translation reaches the port";
        assert e4.data != DOOMED | e4.before "lookup after the clear returns the old translation";
        refill := !e4.utlb_hit & (inv = OP_NONE | VARIANT = 3);
      elsif walk.state = W_FILLED & walk.page = e4.page then
        assert walk.data = FRESH "fill completes a request with an old translation";
        entry.done := true;
      end;
      if !entry.done then entry.page := e4.page; end;
      queue[queued] := entry;
      queued := queued + 1;
    end;

    -- E4: compare in both banks, the page slot wins
    clear_stage(n4);
    if e3.valid then
      n4 := e3;
      if !e3.utlb_hit then
        page_hit := !e3.block & valid_flop[e3.page][PAGE_SLOT];
        run_hit := (!e3.block | VARIANT = 9) & valid_flop[run_bank(e3.page)][RUN_SLOT];
        n4.hit := page_hit | run_hit;
        if page_hit then
          n4.data := e3.data;
        elsif run_hit then
          n4.data := e3.run_data;
        else
          undefine n4.data;
        end;
        if !e3.block then
          if e3.expect then
            assert n4.hit "lookup misses a page that the main TLB holds";
          end;
        end;
      end;
      undefine n4.block;
      undefine n4.run_data;
      undefine n4.expect;
    end;
    for b: bank_t do
      if access_e4[b].kind = A_READ & covering() then
        clear_valid[b][access_e4[b].place] := true;
      end;
    end;

    -- E3: the macros sample their addresses, a granted write lands
    clear_stage(n3);
    if e2.valid then
      n3 := e2;
      if !e2.utlb_hit & !e2.block then
        assert high[e2.page][PAGE_SLOT] = low[e2.page][PAGE_SLOT] "entry halves disagree";
        n3.data := high[e2.page][PAGE_SLOT];
        n3.expect := page_held[e2.page] | run_held;
      end;
      if !e2.utlb_hit & (!e2.block | VARIANT = 9) then
        assert high[run_bank(e2.page)][RUN_SLOT] = low[run_bank(e2.page)][RUN_SLOT] "entry halves disagree";
        n3.run_data := high[run_bank(e2.page)][RUN_SLOT];
      end;
    end;
    for b: bank_t do
      clear_access(access_e4[b]);
      if access_e3[b].kind = A_WRITE then
        high[b][access_e3[b].place] := access_e3[b].data;
        low[b][access_e3[b].place] := access_e3[b].data;
        if VARIANT != 1 then set_valid[b][access_e3[b].place] := true; end;
        if access_e3[b].quiet then
          if access_e3[b].place = PAGE_SLOT then
            page_held[b] := true;
          elsif b = last_bank() then
            run_held := true;
          end;
        end;
      elsif access_e3[b].kind = A_READ then
        access_e4[b] := access_e3[b];
      end;
      clear_access(access_e3[b]);
    end;

    -- E2: micro-TLB hit, or demand takes its two banks. A bank that demand
    -- leaves free goes to the fill or the scan read, in the order chosen.
    n2 := e1;
    if e1.valid then
      n2.utlb_hit := !e1.block & utlb_match(e1.page);
      n2.hit := n2.utlb_hit;
      if n2.utlb_hit then n2.data := utlb.data; end;
    end;
    target := 0;
    written := false;
    if walk.state = W_FILLED & !bank_demand() then
      target := write_bank(walk);
      written := !read_first;
    end;
    if written then
      access_e3[target].kind := A_WRITE;
      access_e3[target].place := write_place(walk);
      access_e3[target].data := walk.data;
      access_e3[target].quiet := walk.quiet;
      if VARIANT = 1 then set_valid[target][write_place(walk)] := true; end;
    end;
    for b: bank_t do
      if scan_left[b] > 0 & !bank_demand() & !(written & target = b) then
        access_e3[b].kind := A_READ;
        if scan_left[b] = 2 then
          access_e3[b].place := PAGE_SLOT;
        else
          access_e3[b].place := RUN_SLOT;
        end;
        scan_left[b] := scan_left[b] - 1;
        if VARIANT = 7 then scan_left[b] := 0; end;
      end;
    end;

    -- table writes of this edge, a write over a scan clear
    if refill then
      utlb.valid := true;
      utlb.page := e4.page;
      utlb.data := e4.data;
    end;
    for b: bank_t do
      for k: place_t do
        if clear_valid[b][k] then valid_flop[b][k] := false; end;
        if set_valid[b][k] then valid_flop[b][k] := true; end;
      end;
    end;

    e4 := n4;
    e3 := n3;
    e2 := n2;

    -- E1: the open invalidation blocks a lookup that it could cover
    clear_stage(e1);
    if e0.valid then
      e1.valid := true;
      e1.page := e0.page;
      e1.block := covering();
      e1.before := false;
    end;

    -- E0: accept
    clear_stage(e0);
    if request != 0 then
      e0.valid := true;
      e0.page := request - 1;
    end;

    -- walk result from the top
    arrived := false;
    if walk_back then
      if walk.stale then
        free_walk();
      else
        walk.state := W_FILLED;
        walk.data := FRESH;
        walk.phase := 0;
        walk.quiet := !covering();
        undefine walk.stale;
        arrived := true;
      end;
    end;

    -- invalidation start: the TCU has remapped, the slice clears at this edge
    if raise != OP_NONE then
      inv := raise;
      for b: bank_t do
        for k: place_t do
          doom(high[b][k]);
          doom(low[b][k]);
        end;
      end;
      if utlb.valid then doom(utlb.data); end;
      doom_stage(e2);
      doom_stage(e3);
      doom_stage(e4);
      doom(walk.data);
      if covering() then
        for p: page_t do page_held[p] := false; end;
        run_held := false;
        if e3.valid & !isundefined(e3.expect) then e3.expect := false; end;
        if e1.valid then e1.block := true; end;
      end;

      if utlb.valid & covering() then
        undefine utlb;
        utlb.valid := false;
      end;
      if inv = OP_ALL then
        for b: bank_t do
          for k: place_t do valid_flop[b][k] := false; end;
        end;
      elsif inv = OP_PAGE then
        for b: bank_t do scan_left[b] := 2; end;
      end;

      if walk.state = W_SENT & covering() then walk.stale := true; end;

      -- The start grants no write. A covered result is never written, an
      -- uncovered one starts again from its page slot.
      if written then
        clear_access(access_e3[target]);
      end;
      if walk.state = W_FILLED then
        if covering() then
          free_walk();
        elsif VARIANT = 8 then
          if written then
            if walk.phase = last_phase() then
              free_walk();
            else
              walk.phase := walk.phase + 1;
            end;
          end;
        else
          walk.phase := 0;
        end;
      end;

      -- every response owed at the start is waited for
      if VARIANT != 2 then
        e1.before := e1.valid;
        e2.before := e2.valid;
        e3.before := e3.valid;
        e4.before := e4.valid;
      end;
      for i: slot_t do
        if i < queued then queue[i].before := true; end;
      end;

    else
      -- the miss slot is held until its last write is granted
      if written then
        if walk.phase = last_phase() then
          free_walk();
        else
          walk.phase := walk.phase + 1;
        end;
      end;

      -- the top drops inv_valid once the slice is done
      if inv != OP_NONE & slice_done() then
        for b: bank_t do
          for k: place_t do
            bury(high[b][k]);
            bury(low[b][k]);
          end;
        end;
        if utlb.valid then bury(utlb.data); end;
        bury_stage(e2);
        bury_stage(e3);
        bury_stage(e4);
        bury(walk.data);
        inv := OP_NONE;
      end;
    end;

    -- a fill completes every response that waits for it
    if arrived & walk.state = W_FILLED then
      for i: slot_t do
        if i < queued & !queue[i].done then
          if queue[i].page = walk.page then
            queue[i].done := true;
            undefine queue[i].page;
          end;
        end;
      end;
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

    ready := queued + in_flight() < SLOTS;
  end;
endruleset;

-- Part 2, one clock edge of the arbiter. Inputs: the banks that the request
-- accepted at this edge will take (bit 0 bank 0, bit 1 bank 1, none for a
-- micro-TLB or range hit), a walk result for the write register (0 none,
-- 1 or 2 a run whose page is in bank 0 or 1, 3 or 4 a single page in bank
-- 0 or 1), and an invalidation start (0 none, 1 covering the fill, 2 not).
-- A new invalidation can start as soon as the last one's scan is done,
-- because the responses it waits for take no bank.

ruleset need: 0..3; arrival: 0..4; raise: 0..2 do
  rule "arbiter clock"
    PART = 2
    & (need = 0 | ready)
    & (arrival = 0 | !fill.valid)
    & (raise = 0 | (scan_left[0] = 0 & scan_left[1] = 0))
  ==>
  var target: bank_t;
  var fill_first: boolean;
  var written: boolean;
  var aged: boolean;
  begin
    -- E2: demand first, then an aged access (the fill first), then fill,
    -- then invalidation read. The bubble an aged access asked for is its
    -- own, so an access that has not aged leaves it alone.
    target := 0;
    fill_first := false;
    written := false;
    if fill.valid then
      target := fill_bank();
      fill_first := fill_aged() | !scan_aged(target);
    end;
    for b: bank_t do
      if VARIANT = 5 & need_e1[b] & (scan_aged(b) | (fill_aged() & target = b)) then
        error "demand lost its bank slot to an aged access";
      end;
    end;
    if fill_first & !need_e1[target] then
      written := true;
    elsif fill.valid then
      bump(fill.wait);
    end;
    for b: bank_t do
      if scan_left[b] > 0 then
        if !need_e1[b] & !(fill_first & target = b) then
          scan_left[b] := scan_left[b] - 1;
          if scan_left[b] = 0 then
            undefine scan_wait[b];
          else
            scan_wait[b] := 0;
          end;
        else
          bump(scan_wait[b]);
        end;
      end;
    end;

    -- E1 and E0
    need_e1 := need_e0;
    for b: bank_t do
      need_e0[b] := (b = 0 & (need = 1 | need = 3)) | (b = 1 & need >= 2);
    end;

    if arrival != 0 then
      fill.valid := true;
      fill.page := (arrival + 1) % 2;
      fill.run := arrival <= 2;
      fill.phase := 0;
      fill.wait := 0;
    end;

    -- An invalidation start drops the write granted at this edge. A covered
    -- fill is never written, the other starts again from its page slot.
    if raise != 0 then
      for b: bank_t do
        scan_left[b] := READS + 1;
        scan_wait[b] := 0;
      end;
      if fill.valid & raise = 1 then
        undefine fill;
        fill.valid := false;
      elsif fill.valid then
        fill.phase := 0;
        fill.wait := 0;
      end;

    else
      -- a run fill writes its page slot, then the run slot in bank 0 and 1
      if written then
        if fill.phase = 2 | !fill.run then
          undefine fill;
          fill.valid := false;
        else
          fill.phase := fill.phase + 1;
          if VARIANT != 10 then fill.wait := 0; end;
        end;
      end;
    end;

    -- ready for the next cycle. An aged access asks for one bubble at a
    -- time, HOLD cycles after the last.
    if hold > 0 then hold := hold - 1; end;
    aged := fill_aged() | exists b: bank_t do scan_aged(b) end;
    if aged & hold = 0 & VARIANT != 4 then hold := HOLD; end;
    ready := hold != HOLD;
  end;
endruleset;

-- Checks

invariant "valid entries hold no stale translation"
  PART = 1 ->
  ((forall b: bank_t do
     forall k: place_t do
       valid_flop[b][k] -> (high[b][k] != DEAD & low[b][k] != DEAD)
     end
   end)
   & (utlb.valid -> utlb.data != DEAD));

invariant "every waiting response has its walk"
  PART = 1 ->
  ((exists i: slot_t do i < queued & !queue[i].done end)
   -> walk.state != W_IDLE);
