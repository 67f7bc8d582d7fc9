Invalidation and fill protocol model check
==========================================

The invalidation and fill ordering is the protocol of Colfax-TBU. A walk
result travels from the TCU through the walk cache, the top's fill register,
the slice's fill input and the arbiter queue into a bank, while an
invalidation sweeps the same places and must not complete before every
response looked up ahead of it has left the port. We check this protocol
in Murphi beside the RTL of the miss, fill and invalidation units, with two
models at the smallest size at which requests collide:

* ``formal/messages.m`` holds the messages between the slices, the walk queue,
  the walk cache, the fill queues, the response buffer and the TCU. A message
  that arrives in a state that does not expect it is an error.
* ``formal/bank_pipeline.m`` is one slice's bank pipeline, E0 to E5, cycle by
  cycle, with its tables and the run slot. It is checked in two parts, the
  pipeline with its tables (``PART = 1``) and the bank arbiter with its ages
  (``PART = 2``).

The rules checked are those of *Colfax-TBU interface*, section Invalidation,
and the slice contract of *Colfax-TBU plan*, section Slice boundary.

Running the models
------------------

``make model`` installs the ``rumur`` package if it is missing, translates
each model to C, compiles it with ``-O2 -mcx16`` and runs it on four threads
under a five-minute limit. Results land in ``build/model``. The target fails
if a model finds an error, runs past the limit, or does not build. The bank
pipeline model is run once for each part, and ``check_model.sh`` sets the
``PART`` constant in its copy of the model.

The message model has eight variants and the bank pipeline model ten,
selected by the ``VARIANT`` constant. Each variant breaks exactly one of the
rules below. The target runs every variant and passes only if each one fails
with the error that its rule prevents, so every check is seen to fail at
least once. The target runs outside CI.

================================  ==========  ========  =====================================
Run                               States      Time      Result
================================  ==========  ========  =====================================
Message model                     6,645,256   130 s     no error, drained state always reachable
Bank pipeline, part 1 (tables)    2,682,647   66 s      no error
Bank pipeline, part 2 (arbiter)   9,779,064   96 s      no error
Message variants 1 to 8           (stop)      0-2 s     each fails with its expected error
Pipeline variants 1 to 3, 6 to 9  (stop)      0-9 s     each fails with its expected error
Pipeline variants 4, 5 and 10     (stop)      27-140 s  each fails with its expected error
================================  ==========  ========  =====================================

The message rows are from one run of the message model and its eight
variants with ``check_model.sh`` on four threads, after the model was brought
up to the run slot, while other jobs shared the machine. Of the 130 s, 45 s
were the search and the rest the deadlock check. The bank pipeline rows are
from the last whole ``make model`` run, which took 13 minutes, and were not
run again. Times vary with the load. Pipeline variant 4 fails only after its
scan read has been refused 23 times, deep in the search, and takes longest of
the variants.

Message model
-------------

Contents
~~~~~~~~

Slice 0 is modelled whole. Its main TLB has a page slot for each page and
the run slot of their region, a response buffer of 2 slots, one walk slot
per page, the fill input register, the stream tracker's run fill and the
invalidation steps. Demand requests go to either page. A lookup reads the
page slot and then the run slot, and a miss in both is answered by the walk
slot of its page if that holds a descriptor, joins its walk, or takes it.

A walk slot is pending, sent, held (its fill has come) or written. The fill
completes every response that waits on the slot when it arrives. The
arbiter then writes the page slot and the run slot, as one step, and the
slot stays written, answering later misses, until it is taken for another
walk, which the model allows at any time. A prefetch of page 1 is written
from the run that the tracker knows (page 0's entry or the run slot) through
the run fill, or else reads the page slot only and walks on a miss, also
while an open invalidation forces it to miss. Slice 1 keeps only its walk
traffic. It sends demand misses for page 0, one at a time, and applies an
invalidation in one step.

The start of an invalidation in slice 0 marks covered sent slots stale,
frees covered held and written slots, drops the run fill, and counts every
response in the buffer as owed, waiting misses included. "All" clears the
page slots and the run slot at once. A page invalidation clears them in one
later step, which stands for the scan. The slice is done when that step has
been taken and every owed response has left.

The top holds one walk-queue entry per slice, 1 walk ID, the walk cache,
the fill register (depth 1) and the invalidation state. Both pages lie in
one 64 KB region of one context and are mapped as a run of 2, so a walk
cache lookup for one page hits on the other page's run entry. The TCU
answers its walk at any time. When it raises an invalidation it has already
remapped the pages, so every walk that was in flight at that moment is taken
to return the old translation. A walk-cache hit can still overtake a walk at
the TCU, so fills do not come back in the order of the walks.

The checked data is a ghost on every copy of a translation. A copy is
*doomed* when an invalidation that covers it is raised. The invalidation
types are "all", page 1 of the mapped context (which covers page 0 through
the run), and a second context that is never cached.

Checks
~~~~~~

=================  ==============================================================
Check              Form in the model
=================  ==============================================================
Data               At completion no doomed copy is left in the walk cache, a
                   page slot, the run slot, the run fill, the response buffer,
                   a held or written walk slot, a walk that will be written,
                   or a fill not marked stale. Nothing becomes doomed later, so
                   no covered translation from before the invalidation is
                   cached or transferred after it.
Ownership          Each walk that a slot has sent has exactly one holder (walk
                   queue, walk ID, fill register or fill input). A fill for a
                   slot that is not waiting for one is an error. Every waiting
                   response has a walk slot that is pending or sent, because
                   the fill completes its responses when it arrives.
Deadlock           From every reachable state a state with no request in any
                   response buffer, no miss in slice 1 and no open invalidation
                   can be reached, the masters taking responses on the way
                   (``liveness``), and no state is without an enabled rule.
Walk queue         No walk is passed over more than ``AGE_LIMIT`` + 1 times.
                   A prefetch walk is promoted to demand at any time
                   (the 32-cycle age, taken as nondeterministic) and at the
                   latest when it has been passed over ``AGE_LIMIT`` = 2 times.
=================  ==============================================================

Order is not checked separately. The response buffer is a queue that
releases only its head, so order holds by construction. A sequence bit that
checked it doubled the state count and could not fail, and was removed. The
ordering hazard that matters, an invalidation waiting on a response stuck
behind the head, is covered by the deadlock check.

Left out
~~~~~~~~

These cuts keep the model under five minutes. With slice 1 modelled whole,
the run passed 25 million states in five minutes without finishing.

* The top has one walk ID, so the TCU holds one walk at a time. With two,
  the search of the run-slot model alone took 118 s for 12.4 million states
  and the whole run would pass the limit. Slice 1 is the largest factor:
  without its misses the search has 0.66 million states.
* The scan of a page invalidation is one step. While it runs no lookup reads
  a covered slot, and a fill that lands meanwhile comes from a walk sent
  after the arrival, so the order of its reads changes nothing that the model
  checks. The bank pipeline model has the reads one by one.
* The three writes of a fill are one step. Their order against lookups and
  the start of an invalidation is in the bank pipeline model.
* A done response keeps no page. Every covering invalidation covers both
  pages here, through the run.
* Slice 1 has no tables, response buffer or prefetch. What is checked on
  slice 0's tables holds for slice 1 by symmetry.
* The micro-TLB is not in this model. It is in the bank pipeline model. A
  level refilled behind the scan is shown here with the walk cache and the
  bank.
* The bank has one slot per page and one run slot, so there are no set
  conflicts and no evictions. A written walk slot therefore answers a miss
  here only when an open invalidation forces the lookup to miss, or when its
  scan cleared the banks after the slot was written. A page slot taken by
  another entry is left to the ``cases`` run.
* The page invalidation is always of page 1. A context invalidation of the
  mapped context covers exactly the same two pages here, so it is not a
  separate case. The unrelated context's invalidation is applied in one step.
* The TCU's tables keep their shape (one run of 2). A remap is visible only
  through the ghost.
* ``clk_tbu`` reset, walk responses with an ID that is not outstanding, the
  range table and the register port.

The message model follows the RTL of the run slot. A demand to the other
page of a cached run hits the run slot, every response in the buffer at the
start is owed, waiting misses included, a response completes when its fill
arrives, and a written walk slot answers later misses until it is taken
again or a covering start frees it. The rule that every response is owed cannot
be broken into a failing variant here: a waiting miss completes with the
result of a walk that the invalidation has already made stale or that was
sent after it, so releasing it early leaves nothing doomed. The rule matters
in the bank pipeline model, where lookups in E1 to E4 are still reading, and
here it shows in the deadlock trace of variant 1.

Bank pipeline model
-------------------

Contents
~~~~~~~~

One rule firing is one ``clk_tbu`` edge, with the inputs of that edge chosen
freely. Part 1 has the pipeline and its tables, and part 2 the arbiter alone.

Part 1 has the E0 to E4 registers, the response buffer (5 slots, reserved at
acceptance, ``ready`` registered from the next count), a 1-entry micro-TLB,
one miss slot and two banks. Each bank has both macro halves and the valid
flops of two sets, a page slot and the run slot. Pages 0 and 1 form an
aligned run of 2 whose pair is 0, so page ``p`` has its page slot in bank
``p`` and reads the copy of the run in bank ``1 - p``, as the plan's
``{pair, b[0] ^ (b[1] == pair)}`` gives. The inputs of an edge are a request
for either page, the master's ``rsp_ready``, a walk result, an invalidation
start ("all", page 1, or a page of a context that the model never caches),
and, when a fill and a scan read want the same free bank, which of them goes
first.

A request is compared with the micro-TLB while it is in E1. If that misses,
it takes both banks at E2 and reads its page slot and the run slot at E3. At
E4 a hit in the page slot wins over a hit in the run slot. Every walk returns
the run. Its fill completes the responses that wait for it when it arrives,
and a miss on the page of a fill that is still held completes from the miss
slot. The fill then makes three writes through the shared write register:
its page slot, the run slot in bank 0, and the run slot in bank 1. Each write
is granted in a cycle that demand leaves free and lands at E3, where it sets
the valid flop. The miss slot is held until the last write is granted. A bank
hit refills the micro-TLB only while no invalidation is open.

The start of a covering invalidation clears the micro-TLB, and "all" also
clears the valid flops at that edge. The start grants no write. A held fill that it
covers is dropped, and any other starts again from its page slot. A page
invalidation reads the page slot and then the run slot in each bank, at E3,
and clears a covered entry at E4. In the RTL the run slot is the fifth read
in each bank of the pair. A lookup that enters E1 while a covering invalidation is open reads no bank
and misses (*Colfax-TBU design review*, row 34). Every response owed at the
start, E1 to E4 and the whole response buffer, is waited for before the
slice is done.

Part 1 counts no ages. A bank that demand leaves free goes to the fill or to
the scan read in either order, which covers every state of the ages. Part 2
keeps the ages and drops the data. It has two banks, the banks that each
accepted request will take (none, either or both), one fill register with a
run of three writes or a single page, and a scan of 5 reads in each bank. An
access that has been refused 16 times is aged. It ranks above every access
that has not aged, a fill before a scan read, and asks for a bubble, at most
once every 5 cycles. A new fill arrives only when the register is empty and
an invalidation starts only when the last scan is done.

Checks
~~~~~~

=======================  ==========================================================
Check                    Form in the model
=======================  ==========================================================
Hit latency              A demand that needs a bank at E2 always gets it (part 2).
                         The pipeline has no stall, so a hit reaches the buffer at
                         E5 and is sampled at E6 when nothing waits ahead of it.
Fill and lookup, same    Both halves agree on every read. A valid flop is never
cycle, same slot         set over contents that were not written, so a lookup
                         sees the slot as before the fill.
No stale translation     No old or unwritten translation reaches E5 as a hit
after completion         after completion, and a lookup after the clear that is
                         not owed returns no old translation.
Micro-TLB refill         The micro-TLB never holds a translation that an
                         invalidation which has completed covered.
Lookup of a held page    A lookup that is not blocked hits at E4 if, at its E3
                         read, its page slot or the last run-slot write of a fill
                         had landed from a result that came with no covering
                         invalidation open, and none has started since.
Access wait              A fill write or scan read is refused at most 23 cycles,
                         which is the plan's bound of 24 cycles counted from the
                         first refusal (part 2).
No loss                  Every waiting response has a walk or a held fill. A
                         miss that completes from a held fill gets a translation
                         that no invalidation has covered.
=======================  ==========================================================

Left out
~~~~~~~~

These cuts keep each part under five minutes.

* Prefetch lookups and the trackers' run fills. They rank last, and their
  ages, which also ask for bubbles in the RTL, are not in part 2.
* A second run in the region, single pages in part 1, set conflicts and
  evictions. The four page sets that a page invalidation reads in each bank
  are one slot here, and banks 2 and 3, which hold none of the run, are not
  modelled.
* The scan of an invalidation that covers nothing in the model. It reads
  sets that hold none of the model's entries.
* The page's own frame formed from the run at E5. The page entry and the run
  always carry the same translation unless the tables change without an
  invalidation, so the precedence of the page slot is modelled but no check
  can see it.
* A written miss slot. The RTL keeps the translation of a written slot for
  later misses on its page until the slot is reused, and frees it at a
  covering start. The model frees the slot at its last write. The message
  model has the written slot.
* The cycle that the RTL takes to load the write register after a fill. The
  model asks for the bank in the next cycle.
* Liveness. Loss is covered by the walk invariant and the access-wait bound.
* The range table, stride trackers, the second context, and the top's
  one-cycle delay between the slice's ``inv_done`` and the fall of
  ``inv_valid``.

Counterexamples and tests
-------------------------

One counterexample came from the model of the intended rules. The others
come from the variants and show why each rule is needed. Each should become
the directed test in the last column. The message model of the run slot
passed on its first run, so its new traces all come from variants. The
traces of message variants 1, 2 and 6 to 8 are those of that model.

Aged invalidation access starved by fills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the bank pipeline model, one bank with ages of 2 cycles and
the priority demand, fill, invalidation access, failed the access-wait bound. A page invalidation was
raised with its scan access pending. The master kept requesting page 0,
which missed, and each walk came back within a few cycles. The scan access
aged and dropped ``ready``, but when the bubble reached E2 a fill that had not
aged took the bank, because fills rank above invalidation accesses. This
happened again each time, and the scan access passed the bound of 7 cycles.

We decided that an aged access ranks above every access that has not aged,
so the bubble it asked for is its own, and that ``ready`` drops again while
aged accesses outnumber the free bank cycles already in E0 and E1. The
arbiter order is therefore demand, aged access (fill first), fill,
invalidation access, prefetch. With this order the model passed. The RTL
takes the order but not the second rule. It asks for one bubble at a time,
and the next no earlier than five cycles after the last, so ``ready`` never
drops in two cycles in a row and a second aged access on the same bank waits
about five cycles more. Part 2 of the present model has the RTL's rule and
its ages of 16 cycles, and passes with the plan's bound of 24 cycles.

The directed test hammers one bank with misses whose walks return quickly
while a page invalidation of that bank is open, and checks that
``inv_req_ready`` comes within the aging limit plus the pipeline depth of the
invalidation's scan access being queued. The ``bank`` run covers it with a
one-bank hammer on port 0 whose every fourth request misses, and page
invalidations that must complete within 200 cycles.

Counterexamples of the broken rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Variant
     - Trace
     - Rule it shows
     - Directed test
   * - Messages 1, TCU holds walks
     - Slice 1 sends a walk for page 0. Slice 0 misses on page 1 and then on
       page 0. "All" is raised, slice 1's walk reaches the TCU and slice 0's
       walk for page 0 waits in the walk queue. The slice counts both waiting
       misses as owed. The TCU holds its walk, so no walk comes back, the
       misses never complete and the slice is never done. No rule is enabled.
       (The model before the run slot needed a hit behind a miss, because
       only done responses were owed.)
     - The TCU answers walks from its new tables while ``inv_req_valid`` is
       high, as the interface requires.
     - Miss at the head with a hit behind it, "all" raised before the walk is
       answered, TCU model answering during the invalidation. Completion must
       come and the miss must return the new translation. Run
       ``invalidate``. Two misses whose walks the TCU holds when "all", a
       context or a page invalidation is raised: the completion must come
       only after both responses have left, each with the new translation.
       Run ``cases``.
   * - Messages 2, page match by page only
     - Page 1 is walked by a prefetch and written to its page slot and the run
       slot. Page 1 is invalidated. Matched by page alone, a demand for page 0
       during the scan is not blocked and hits the old run in the run slot,
       and its response is still in the buffer at the completion. (Before the
       run slot the trace went through the walk cache: page 0's walk hit page
       1's run entry there.)
     - A page invalidation clears every entry of the context whose page or run
       covers the address, reading all slots of the region, and lookups and
       walks are matched by context and region.
     - Map P and P+1 as a run of 2, warm the walk cache with P+1, invalidate
       P+1 while a demand for P is queued, and remap. After completion, P and
       P+1 must return the new frames, and a prefetch of P+1 must walk.
       Run ``invalidate``, which checks the frames only. For the run slot:
       P+1 of a run of 2 walked, the run remapped under a page invalidation
       of P+1, and P requested 4 to 9 cycles after ``inv_req_valid`` rises
       with ``rsp_ready`` held low until the completion. Its response must
       carry the new frame. Run ``cases``.
   * - Messages 3, lookups hit while open
     - Page 0's walk writes the run entry. Page 1 is invalidated. The walk
       cache clears page 1's slot first. The slice applies the invalidation
       and sends a walk for page 1, which hits page 0's run entry before the
       walk cache clears that slot. The old run reaches the fill register
       after the slice was cleared.
     - While an invalidation is open, lookups it could cover miss at every
       level, the walk cache first.
     - Page invalidation of P+1 in a run, with a demand miss on P+1 issued in
       the cycle after ``inv_req_valid`` rises, so that its walk-queue lookup
       falls inside the walk cache scan. The response after completion must
       be the new frame. Run ``invalidate``.
   * - Messages 4, fill queues never dropped
     - A walk result waits in the arbiter queue when "all" is applied. The
       valid flops clear and the invalidation completes, and the queued fill
       would then write the old translation.
     - A covered result in the fill register, the fill input or the arbiter
       queue is never written, and a demand waiting on it walks again.
     - A fill waiting on a busy bank during "all", and a fill in the top's fill
       register in the cycle ``inv_req_valid`` rises. Neither page may hit
       afterwards without a new walk. Run ``bank``, which checks the
       frames only.
   * - Messages 5, no aging
     - Slice 0's prefetch walk for page 1 waits in the walk queue while
       slice 1 sends demand walks for page 0, each served from the walk cache.
       The prefetch is passed over more than 3 times.
     - A prefetch walk that has waited 32 cycles is served as demand.
     - One port streams demand misses while another has a prefetch walk
       queued. The prefetch's walk request must be sent within 32 cycles plus
       one turn of the other slices. Run ``bank``, with a bound that allows
       for the walks of the slice queued ahead of it.
   * - Messages 6, run slot not cleared
     - Page 1 is walked and written to its page slot and the run slot. "All"
       is raised and clears the page slots, but the run slot stays valid, and
       the invalidation completes with the old run in it, where page 0 would
       hit.
     - "All" clears the run slot with every other valid flop, and a page
       invalidation reads and clears the run slot of its region.
     - Runs of 2 pages: P+1 walked, P hitting in 6 cycles through the run
       slot, the run remapped under "all", a context or a page invalidation
       of P+1, then P and P+1 requested. P must carry the new frame. Run
       ``cases``.
   * - Messages 7, written slot kept
     - Page 1 is walked, and its walk slot stays written with the
       translation after the bank writes. "All" is raised and clears the
       banks, but the written slot is kept, and the invalidation completes
       with the old translation in it, which the next miss on page 1 takes.
     - A covering start frees every held and written walk slot.
     - P walked, then Q in P's bank and set walked, so that P's page slot is
       gone and its written walk slot answers the next request for P without
       a walk (CWALK does not rise). P is then remapped under "all", a
       context or a page invalidation, and the next request for P must walk
       and carry the new frame. Run ``cases``.
   * - Messages 8, blocked lookup reads the run slot
     - The trace of variant 2 with the match by region kept: page 1 is
       walked and written, page 1 is invalidated, and a demand for page 0
       that the open invalidation blocks at the page slot still hits the old
       run in the run slot before the scan clears it. Its response is in the
       buffer at the completion.
     - A lookup that the open invalidation could cover reads neither the page
       slot nor the run slot.
     - The test of variant 2 at the run slot. Run ``cases``.
   * - Pipeline 1, valid flop set at the grant
     - Page 0 misses and the walk returns. The fill is granted at E2 and sets
       the valid flop while the macro still holds the unwritten contents, and
       the invariant fails there. A lookup of page 0 whose macro read falls in
       that cycle would compare as a hit on the old halves.
     - The valid flop is set at the edge where both halves are written (the
       fill's E3), so a lookup on the slot in the same cycle sees it as
       before the fill.
     - A demand to P timed so that its E3 falls in the cycle of the fill's
       grant for P. It must miss and be completed by a walk, never hit on the
       old contents. Run ``bank``.
   * - Pipeline 2, in-flight requests not waited for
     - Page 0 is valid. A lookup reads it at E3 and "all" clears the valid
       flops at the next edge, while the lookup is in E4. Only the response
       buffer is counted, so the hit leaves E4 as a response looked up after
       the clear and may be transferred after completion.
     - Every request in E1 to E4 at the clear edge counts as looked up before
       the clear, and ``inv_done`` waits until it has left the port.
     - Requests in each of E1 to E4 at the clear, with ``rsp_ready`` held low
       for a few cycles. No hit after ``inv_req_ready`` may carry the old
       frame. Run ``invalidate``.
   * - Pipeline 3, micro-TLB refilled while open
     - Page 0 is valid and a lookup of it is in E3 when "all" starts. Its
       hit, read before the clear, reaches E5 while the invalidation is open
       and refills the micro-TLB, which had just been cleared. The old entry
       is still there after completion.
     - A bank hit refills the micro-TLB only while no invalidation is open,
       so a result read before the clear never refills it.
     - The stimulus of variant 2, then a request to the same page after
       completion. It must walk (``CWALK`` counts it). Run ``invalidate``,
       which checks the frame instead.
   * - Pipeline 4, no bubble (part 2)
     - A page invalidation starts, and the request of every cycle takes
       bank 0. The scan read of bank 0 ages, but no bubble is asked for, so
       demand takes the bank in every cycle and the read passes the bound.
     - An aged access drops ``ready`` for one cycle and takes the bank when
       the bubble reaches E2.
     - One bank hammered by hits with a pending fill and a page invalidation,
       each completing within the aging limit plus the pipeline depth.
       Run ``bank``.
   * - Pipeline 5, aged access takes the bank at once (part 2)
     - An access ages while a demand that takes its bank stands in E1. Taking
       the bank at once would drop the demand at E2, and the pipeline has no
       stall.
     - Demand is never displaced, so the hit latency stays 6. The aged access
       waits for its bubble.
     - Hit latency measured during the test of variant 4. Every hit that
       finds the buffer empty and ``rsp_ready`` high must return in exactly
       6 cycles. Run ``bank``.
   * - Pipeline 6, run copied into one bank
     - Page 1 misses and its walk returns the run. The fill writes page 1's
       page slot and the run slot in bank 0, and stops. A demand to page 0
       reads its empty page slot and the run slot in bank 1, which was never
       written, and misses.
     - A run is written into both banks of its pair, because the two pages
       of a pair of banks read different copies.
     - A run walked by one page and every other page of it requested once,
       in both banks of the pair. Each must hit in exactly 6 cycles. Run
       ``cases`` has this stimulus.
   * - Pipeline 7, run slot not scanned
     - Page 0's run is written into both banks. A page invalidation of page 1
       reads the page slots only. The copies in the run slot stay valid, and
       after completion they hold the old run.
     - A page invalidation reads the run slot of its region in both banks of
       the pair, so these banks take 5 reads.
     - A run given new frames under a page invalidation of one of its pages,
       then every page of the run translated again. Run ``invalidate``.
   * - Pipeline 8, dropped write skipped
     - Page 0's walk returns the run and the page slot is written. An
       invalidation of another context starts in the cycle where the run slot
       write into bank 0 is granted, so that write is dropped. The fill goes
       on with bank 1. Page 1 then reads its empty page slot and the empty run
       slot in bank 0, and misses.
     - The start drops the write in progress, and a fill that it does not
       cover starts its writes again from the page slot.
     - A run fill whose run-slot writes meet the start of an invalidation of
       another region, 0 to 3 cycles after the fill arrives, then every page
       of the run requested. Each must hit in exactly 6 cycles. No run has
       this stimulus yet.
   * - Pipeline 9, blocked lookup reads the run slot
     - Page 0's run is written into both banks. A page invalidation starts,
       and a request for page 1 enters E1 while it is open. Blocked at the
       page slot only, the lookup still reads the run slot in bank 0 before
       the scan has cleared it, and returns the old run although it is not
       owed.
     - A lookup that the open invalidation could cover reads no bank at all
       and misses, at the page slot and at the run slot.
     - A port reading pages of a run in every cycle while the run is
       remapped under a page invalidation. No response after the start that
       is not owed may carry the old frame. Run ``invalidate``.
   * - Pipeline 10, fill age kept across writes (part 2)
     - A run fill's page slot and its first run slot write are both in
       bank 0, which demand takes in every cycle. The page slot write ages
       and takes a bubble. The run slot write keeps that age, is aged at
       once, and must wait for the next bubble 5 cycles later, which passes
       the bound.
     - Each write of a fill counts its own age from its first refusal.
     - A run fill with its page slot and a run slot in one hammered bank.
       Each write must be granted within 24 cycles of its first refusal. No
       run has this stimulus yet.

Decisions
---------

Writing the models forced these decisions. They belong in the plan and the
interface.

#. Arbiter order is demand, aged access, fill, invalidation access, prefetch.
   The bubble an aged access asked for is its own. Bubbles are spaced five
   cycles apart, as in the RTL, which part 2 of the bank pipeline model
   checks against the bound of 24 cycles.
#. The valid flop is set at the edge of the macro write and is compared with
   the data read at E3. A lookup that misses on a slot being filled waits for
   a new walk, which costs a walk but returns the right translation.
#. Requests in E1 to E4 at the clear edge, and every response already in the
   buffer, waiting misses included, are waited for before ``inv_done``. A
   request in E0 at the clear does its compares afterwards and is forced to
   miss if it could be covered.
#. While an invalidation is open in a slice, a covered lookup misses at E1
   and at E4 even if the scan has not reached its set yet. It reads no bank,
   neither its page slot nor the run slot, so the scan takes those cycles.
#. A run is written into both banks of its pair, one write at a time through
   the write register. An invalidation start drops the write in progress,
   and a fill that it does not cover starts again from its page slot. Each
   write counts its own age.
#. A page invalidation matches walks and lookups by context and 64 KB region,
   because their run is not known yet, and matches cached entries by page or
   run. Walks to other regions or contexts are not marked.
#. A walk that was in flight at the TCU when the invalidation arrived is
   marked stale whatever it returns. Its result is not written to the walk
   cache, and its fill still goes to the slice with ``fill_stale`` set so that
   the slot is sent again.
#. On applying an invalidation the slice also marks its own covered sent
   slots stale. This is redundant with the top's marks in the intended
   design, and keeps a fill safe that left the top before the top marked it.
#. ``walk_rsp_ready`` is always high and the fill register is one deep, so a
   walk-cache hit must give the fill bus to a TCU response in the same cycle.
   The model lets the TCU respond only into a free fill register, which is
   the same thing because the register empties every cycle.
#. A demand that joins a prefetch walk already taken by the walk queue can't
   raise it to demand, because the slice boundary has no such message. It
   waits until the walk ages (32 cycles). A slot not yet sent is sent as
   demand.
#. A fill completes the responses that wait on its slot when it arrives, and
   the slot stays written after its bank writes, answering later misses on
   its page until it is taken for another walk. The start of an
   invalidation frees every held or written slot that it could cover, which
   is the only thing that keeps such a slot from answering with a covered
   translation once the banks have been cleared (message variant 7).
