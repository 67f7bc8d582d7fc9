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
  cycle, with its tables.

The rules checked are those of *Colfax-TBU interface*, section Invalidation,
and the slice contract of *Colfax-TBU plan*, section Slice boundary.

Running the models
------------------

``make model`` installs the ``rumur`` package if it is missing, translates
each model to C, compiles it with ``-O2 -mcx16`` and runs it on four threads
under a five-minute limit. Results land in ``build/model``. The target fails
if either model finds an error, runs past the limit, or does not build.

Each model also has five variants, selected by its ``VARIANT`` constant, and
each variant breaks exactly one of the rules below. The target runs every
variant and passes only if each one fails with the error that its rule
prevents, so every check is seen to fail at least once. The target runs
outside CI and takes about seven minutes.

=========================  =============  ======  =====================================
Run                        States         Time    Result
=========================  =============  ======  =====================================
Message model              6,460,779      166 s   no error, drained state always reachable
Bank pipeline model        15,993,701     163 s   no error
Ten broken variants        (stop early)   0-12 s  each fails with its expected error
=========================  =============  ======  =====================================

The times are for four threads on the development machine and vary by
about 10% between runs, well inside the five-minute limit.

Message model
-------------

Contents
~~~~~~~~

Slice 0 is modelled whole: a main TLB with one slot per page, a response
buffer of 2 slots, one outstanding-walk slot per page, the fill input
register, and the invalidation steps (micro-TLB, walks and fills first, then
one bank slot per step). Demand requests go to either page. A prefetch
lookup of page 1 is filled inside the slice from the run entry of page 0
through the arbiter queue, or else walks. Slice 1 keeps only its walk
traffic. It sends demand misses for page 0, one at a time, and applies an
invalidation in one step.

The top holds one walk-queue entry per slice, 2 walk IDs, the walk cache,
the fill register (depth 1) and the invalidation state. Both pages lie in
one 64 KB region of one context and are mapped as a run of 2, so a walk
cache lookup for one page hits on the other page's run entry. The TCU
answers walks in any order. When it raises an invalidation it has already
remapped the pages, so every walk that was in flight at that moment is taken
to return the old translation.

The checked data is a ghost on every copy of a translation. A copy is
*doomed* when an invalidation that covers it is raised. The invalidation
types are "all", page 1 of the mapped context (which covers page 0 through
the run), and a second context that is never cached.

Checks
~~~~~~

=================  ==============================================================
Check              Form in the model
=================  ==============================================================
Data               At completion no doomed copy is left in the walk cache, the
                   bank, the response buffer, the arbiter queue, a walk that will
                   be written, or a fill not marked stale. Nothing becomes doomed
                   later, so no covered translation from before the invalidation
                   is cached or transferred after it.
Ownership          Each walk that a slot has sent has exactly one holder (walk
                   queue, walk ID, fill register or fill input). A fill for a
                   slot that is not waiting for one is an error. Every waiting
                   response has a walk.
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

* Slice 1 has no tables, response buffer or prefetch. What is checked on
  slice 0's tables holds for slice 1 by symmetry.
* The micro-TLB is not in this model. It is in the bank pipeline model. A
  level refilled behind the scan is shown here with the walk cache and the
  bank.
* The bank has one slot per page, so there are no set conflicts and no
  evictions.
* The page invalidation is always of page 1. A context invalidation of the
  mapped context covers exactly the same two pages here, so it is not a
  separate case. The unrelated context's invalidation is applied in one step.
* The TCU's tables keep their shape (one run of 2). A remap is visible only
  through the ghost.
* ``clk_tbu`` reset, walk responses with an ID that is not outstanding, the
  range table and the register port.

Bank pipeline model
-------------------

Contents
~~~~~~~~

One rule firing is one ``clk_tbu`` edge, with the inputs of that edge chosen
freely: a request for one of two pages, the master's ``rsp_ready``, a walk
result, and an invalidation ("all" or page 0). The model has the E0 to E4
registers, the response buffer (6 slots, reserved at acceptance, ``ready``
registered from the next count), one bank of 2 sets with its valid flops and
both macro halves, a 1-entry micro-TLB, one outstanding-walk slot, and the
arbiter. Page ``p`` maps to set ``p``.

The arbiter gives the bank at E2 to the demand in E1 if it needs the bank,
and otherwise, in this order, to an aged access, to a fill, and to the
invalidation access. An access that has waited ``AGE_LIMIT`` = 2 cycles
drops ``ready`` for one cycle and takes the bank when that bubble reaches E2.
A fill writes both halves and sets the valid flop at its E3 edge. An
invalidation access reads the set at E3 and clears the valid flop at E4.
"Invalidate all" clears the valid flops at the clear edge. There are no
other stalls or bypasses.

Checks
~~~~~~

=======================  ==========================================================
Check                    Form in the model
=======================  ==========================================================
Hit latency              A demand that needs the bank at E2 always gets it. The
                         pipeline has no stall, so a hit reaches the buffer at E5
                         and is sampled at E6 when nothing waits ahead of it.
Fill and lookup, same    Both halves agree on every read. A valid flop is never
cycle, same slot         set over contents that were not written, so a lookup
                         sees the slot as before the fill.
No stale translation     No old or unwritten translation reaches E5 as a hit
after completion         after completion, and a lookup after the clear that is
                         not in flight returns no old translation.
Micro-TLB refill         The micro-TLB never holds a translation that an
                         invalidation which has completed covered.
Access wait              A fill or invalidation access waits at most
                         ``AGE_LIMIT`` + ``DEPTH`` = 7 cycles.
No loss or duplicate     Every waiting response has a walk or a fill on its way,
                         and a fill completes only responses that are waiting.
=======================  ==========================================================

Left out
~~~~~~~~

* Prefetch lookups. They rank last and never age, so they can't delay the
  other three classes.
* Runs, the range table, stride trackers and the second context. The page
  invalidation needs one access because each page has its own set.
* Liveness. The liveness pass did not finish in five minutes. Loss is covered
  by the walk invariant and the access-wait bound.
* The top's one-cycle delay between the slice's ``inv_done`` and the fall of
  ``inv_valid``.

Counterexamples and tests
-------------------------

One counterexample came from the model of the intended rules. The others
come from the variants and show why each rule is needed. Each should become
the directed test in the last column.

Aged invalidation access starved by fills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the bank pipeline model, with the priority demand, fill,
invalidation access, failed the access-wait bound. A page invalidation was
raised with its scan access pending. The master kept requesting page 0,
which missed, and each walk came back within a few cycles. The scan access
aged and dropped ``ready``, but when the bubble reached E2 a fill that had not
aged took the bank, because fills rank above invalidation accesses. This
happened again each time, and the scan access passed the bound of 7 cycles.

We decided that an aged access ranks above every access that has not aged,
so the bubble it asked for is its own, and that ``ready`` drops again while
aged accesses outnumber the free bank cycles already in E0 and E1. The
arbiter order is therefore demand, aged access (fill first), fill,
invalidation access, prefetch. With this order the model passes. The RTL
takes the order but not the second rule: it asks for one bubble at a time,
and the next no earlier than five cycles after the last, so ``ready`` never
drops in two cycles in a row and a second aged access on the same bank waits
about five cycles more than the model's.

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
     - Slice 0 has a miss on page 0 at the head of its response buffer and a
       hit on page 1 behind it. "All" is raised, the walk for page 0 reaches
       the TCU, and the slice marks the hit as looked up before. The TCU holds
       the walk, so the head never completes, the hit never leaves and the
       slice is never done. No rule is enabled.
     - The TCU answers walks from its new tables while ``inv_req_valid`` is
       high, as the interface requires.
     - Miss at the head with a hit behind it, "all" raised before the walk is
       answered, TCU model answering during the invalidation. Completion must
       come and the miss must return the new translation. Run
       ``invalidate``.
   * - Messages 2, page match by page only
     - Pages 0 and 1 miss. The walk for page 1 writes the walk cache with the
       run of 2. Page 1 is invalidated while the walk for page 0 is still in
       the walk queue. Matched by page alone, the lookup for page 0 is not
       covered and hits page 1's run entry, so the old run goes to the fill
       register and outlives the completion.
     - A page invalidation clears every entry of the context whose page or run
       covers the address, reading all slots of the region, and lookups and
       walks are matched by context and region.
     - Map P and P+1 as a run of 2, warm the walk cache with P+1, invalidate
       P+1 while a demand for P is queued, and remap. After completion, P and
       P+1 must return the new frames, and a prefetch of P+1 must walk.
       Run ``invalidate``, which checks the frames only.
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
   * - Pipeline 3, micro-TLB refilled from a pre-clear read
     - As in variant 2, a bank hit is in E4 at the clear of "all". At E5 it
       refills the micro-TLB, which had just been cleared, and the old entry
       is still there after completion.
     - A bank result read before the clear never refills the micro-TLB.
     - The stimulus of variant 2, then a request to the same page after
       completion. It must walk (``CWALK`` counts it). Run ``invalidate``,
       which checks the frame instead.
   * - Pipeline 4, no bubble
     - A page invalidation's scan access waits while the master requests
       page 0 whenever ``ready`` is high and its misses keep fills coming.
       Demands and fills take every bank cycle, and the scan access passes
       the bound.
     - An aged access drops ``ready`` for one cycle and takes the bank when
       the bubble reaches E2.
     - One bank hammered by hits with a pending fill and a page invalidation,
       each completing within the aging limit plus the pipeline depth.
       Run ``bank``.
   * - Pipeline 5, aged access takes the bank at once
     - A page invalidation's scan access ages while demands for the bank stand
       in E1. Taking the bank at once would drop the demand at E2, and the
       pipeline has no stall.
     - Demand is never displaced, so the hit latency stays 6. The aged access
       waits for its bubble.
     - Hit latency measured during the test of variant 4. Every hit that
       finds the buffer empty and ``rsp_ready`` high must return in exactly
       6 cycles. Run ``bank``.

Decisions
---------

Writing the models forced these decisions. They belong in the plan and the
interface.

#. Arbiter order is demand, aged access, fill, invalidation access, prefetch.
   The bubble an aged access asked for is its own. The model also drops
   ``ready`` again while aged accesses outnumber the free bank cycles already
   in E0 and E1; the RTL instead spaces its bubbles five cycles apart.
#. The valid flop is set at the edge of the macro write and is compared with
   the data read at E3. A lookup that misses on a slot being filled waits for
   a new walk, which costs a walk but returns the right translation.
#. Requests in E1 to E4 at the clear edge, and every response already in the
   buffer, are waited for before ``inv_done``. A request in E0 at the clear
   does its compares afterwards and is forced to miss if it could be covered.
#. While an invalidation is open in a slice, a covered lookup misses at E1
   and at E4 even if the scan has not reached its set yet.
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
