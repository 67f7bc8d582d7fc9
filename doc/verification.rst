Colfax-TBU verification plan
============================

The block is verified at its ports by one self-checking testbench, ``tbu_tb``,
written from *Colfax-TBU interface* alone. It places ``colfax_tbu`` once, as
``dut``, and surrounds it with models of everything the block talks to: four
streaming masters, the TCU and an AHB-Lite master. Every response that leaves a
master port is checked against a reference model of the page tables, the range
tables and the invalidation rule. The bench never looks inside the design, so
the same runs serve the RTL, the synthesized netlist and the routed netlist.

A run is selected with ``+test=NAME`` (and ``+seed=N`` where the run is
random). ``+period_ns`` sets the ``clk_tbu`` period and defaults to 1.176 ns.
``clk_fab`` runs at 2.0 ns except where the crossing run changes it. A run ends
with ``BENCH PASS`` on its last line, or with ``BENCH FAIL`` after a list of
``ERROR`` lines that give the time, the ``clk_tbu`` cycle and the check.

Testbench
---------

=====================  =========================================================================
Part                   What it does
=====================  =========================================================================
Master model           One per port. Plays a set of streams, or directed requests from a test,
                       with a chosen chance of ``valid`` in each cycle. Holds ``valid`` and the
                       fields until the request is taken and drives random fields while
                       ``valid`` is low. Drives ``rsp_ready`` high, at random, or low on
                       demand. Measures the latency of each response.
TCU model              Takes walk requests (always, or at random) and answers each one 20 to 80
                       cycles later, out of order, from the page tables as they are when the
                       answer is driven. It updates the tables before it raises
                       ``inv_req_valid``, holds the request until ``inv_req_ready``, keeps one
                       invalidation open at a time and keeps answering walks while it is open.
                       Tests can hold back the answer for one page, or send a response under an
                       ID that is not outstanding.
AHB-Lite master        On ``clk_fab``. Single or back-to-back transfers (NONSEQ, and SEQ when a
                       transfer follows another), random gaps, any ``hsize``. ``ahb_hready`` is
                       the slave's ``ahb_hreadyout``, as on a bus with one slave.
Reference model        ``model/tbu_ref_pkg.sv``. Page tables per context, range tables and SCTRL
                       of every slice, the register map and the rule below for which
                       translations a response may carry. For quiet phases it also follows each
                       slice's main TLB, with the page and run slots of the plan, and its
                       stream trackers and prefetch tracker (*Colfax-TBU interface*,
                       Prefetch).
=====================  =========================================================================

The masters and the TCU belong to the ``clk_tbu`` reset domain, as the
integration notes require. When ``rst_tbu_n`` falls they drop ``rsp_ready``,
``walk_req_ready``, ``walk_rsp_valid`` and ``inv_req_valid`` at once, forget
their outstanding requests and walks, and keep an open invalidation to raise
again after the reset. A master either keeps its next request on the port
through the reset or raises it so that it is sampled on the first edge after
the reset ends (chosen at random for each reset). The AHB-Lite master is reset
with ``rst_fab_n`` and presents its next transfer on the first edge after that
reset ends. Every reset is held for at least 16 cycles of its clock.

Page tables
~~~~~~~~~~~

Every context maps pages 0 to 2\ :sup:`30`-1 in aligned runs of 16 contiguous
pages (``RUN`` = 4), and higher pages are unmapped. A run can declare other
regions: 4 KB pages with scattered frames (``RUN`` = 0, or 5 to 7, which mean
the same), unmapped pages whose descriptors carry random bits besides
``VALID`` = 0, and descriptors with random reserved bits. Frames and attributes
come from a hash of the context and the page, so a translation from the wrong
context or page shows. Table changes replace a whole 16-page run with new
frames, or give one page its own descriptor and describe the rest of its run
page by page, as the interface requires of a broken run.

Which translations a response may carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TCU changes a page only together with an invalidation that covers it.
When the response for ``(ctx, vpn)`` is transferred, it may carry the page's
current translation, or any older one that was replaced under an invalidation
that has not completed yet. A response transferred after the completion edge
carries only the new one. Faults are translations too: a fault response must
have ``pa`` and ``attr`` zero.

The range table is looked up first. A register write may take effect at any
time between the start of its AHB transfer and its end, so the model keeps
every state that a slice's configuration went through, each with the window in
which it could be seen. A request accepted at time *t* may use any state seen
between *t* and four ``clk_tbu`` cycles later. If one of those states hits,
its range translation is allowed; if one of them misses, the page tables are
allowed too. After a rewrite ends, only the new state is seen, so a
translation kept from the range table after its entry was switched off fails.

Checks in every run
~~~~~~~~~~~~~~~~~~~

=======================================  ===============================================================
Check                                    Fails when
=======================================  ===============================================================
Response                                 The ``pa``, ``attr`` or ``fault`` is not one the model allows
Order                                    A response comes with no request outstanding (each response is
                                         matched to the oldest request of its port)
Response buffer                          ``m<i>_req_ready`` is high while 16 responses are outstanding
Bubble                                   ``m<i>_req_ready`` is low in two cycles in a row while fewer
                                         than 15 responses are outstanding, more than 8 cycles after a
                                         ``clk_tbu`` reset
Handshakes                               ``m<i>_rsp_valid`` or ``walk_req_valid`` falls, or a field
                                         changes, before the transfer
Walk IDs                                 A walk is sent under an ID that is outstanding, or a fifth
                                         walk for one page and context is outstanding
Completion                               ``inv_req_ready`` is high with no invalidation open, or in two
                                         cycles in a row
Progress                                 A port waits 3,000 cycles for a response with ``rsp_ready``
                                         high, a request waits 3,000 cycles to be taken, or an
                                         invalidation stays open 4,000 cycles (raised by the tests that
                                         hold walks or ``rsp_ready`` back on purpose)
``clk_tbu`` reset                        From the first edge that samples ``rst_tbu_n`` low until two
                                         edges after it rises, any ``m<i>_req_ready``,
                                         ``walk_rsp_ready`` or ``inv_req_ready`` is high, or from the
                                         second edge on any ``m<i>_rsp_valid`` or ``walk_req_valid``;
                                         or ``walk_rsp_ready`` is low outside reset
``clk_fab`` reset                        ``ahb_hreadyout`` is low in reset, or ``ahb_hresp`` is ERROR
                                         from the second edge of reset on
AHB-Lite                                 An ERROR is not two cycles (low ``hreadyout`` then high, both
                                         with ``hresp`` high), or the slave is not ready and OKAY with no
                                         transfer in its data phase
Register map                             An access that must fail gets OKAY (outside the map, ``hsize``
                                         not 2, unaligned, a ``clk_tbu`` register in ``clk_tbu`` reset),
                                         one that must succeed gets ERROR, or a read differs from the
                                         model (ID, STATUS.TBU_RUN, every configuration word)
CXLAT                                    At the end of the run, CXLAT of a slice differs from the number
                                         of responses transferred on its port since the last
                                         ``clk_tbu`` reset
Unknown values                           A control output is unknown once reset has acted: every
                                         ``*_valid`` and ``*_ready``, ``m<i>_rsp_fault``,
                                         ``inv_req_ready``, ``ahb_hreadyout`` and ``ahb_hresp``, and the
                                         fields of a valid response or walk request
Watchdog                                 The run does not finish in its time, or 20 errors are seen
=======================================  ===============================================================

Around a ``clk_tbu`` reset the register checks that depend on the state of
that domain are skipped, because the register port learns of the reset through
a synchronizer. An access counts as in reset, or out of it, only when
``rst_tbu_n`` has been steady for twelve periods of the slower clock plus
10 ns before it starts.

Sustained workload
------------------

The workload run measures the throughput that the specification requires and
gives the activity for power. Each port plays 4 streams, one per stream
tracker, in two contexts. A stream walks up through contiguous memory mapped
in 16-page runs, with 16
requests per 4 KB page (one every 256 bytes), and the port picks one of its
streams at random in every cycle. ``valid`` and ``rsp_ready`` are held high.
Prefetch is on, as at reset. Every 1,000 to 2,000 cycles the TCU raises an
invalidation:

=====  ===============================================================================
Share  Invalidation
=====  ===============================================================================
45%    One page of a context that no stream uses
25%    A page that a stream has already passed, without a table change
5%     A context that no stream uses
25%    One of the three runs at and ahead of a stream gets new frames, and one page of
       it is invalidated
=====  ===============================================================================

After a warm-up of 3,000 cycles the responses transferred on each port are
counted over 12,000 cycles. The run prints the lowest of the four ports as
``translations_per_cycle_min`` and fails below 0.9.

The hit latency is measured afterwards in a quiet phase. Each port translates
12 consecutive pages once and waits, then requests them again three times, one
request at a time with gaps of 8 to 14 cycles, so that every request hits in
the micro-TLB or a bank without contention. The latency is counted from the
edge that accepts the request to the first edge that samples ``rsp_valid`` high
for it. The run prints the largest as ``hit_latency_max_cycles`` and fails
unless every one is exactly 6.

The quiet phase then checks the main-TLB sets. After "invalidate all", with
prefetch off, each port translates 72 pages in a context of its own whose
pages are all mapped as 4 KB pages. In every bank they take the sets 0x00 and
0xFF and every set one address bit away from either, with random upper VPN
bits, using the set hash of the plan (``tlb_set`` in the reference model). No
two of them share a bank and set, so each must hit with latency 6 when it is
requested again. A set address line that is stuck, or a miss slot whose fill
is never written, shows as a miss there.

Last, the run plays streams whose pages share every slot in pairs. After
"invalidate all", which frees the trackers as a reset does, each port again
plays one stream per tracker over 16-page runs, with 16 requests per page,
the workload's invalidations, and the even streams in context ``c`` and the
odd ones in ``c ^ 0x8000``. Stream s + 2 of every four starts at the first
page of stream s with ``m << 18 ^ m << 26`` XORed in, for a random ``m`` from
1 to 255. ``VPN[25:18]`` and ``VPN[33:26]`` enter the set hash and the walk
cache's slot hashes alike, so the two streams take the same bank, set, run
slot and walk-cache slots page for page. The other streams start at random
64 KB-aligned pages. After 2,000 cycles the responses on each port are
counted over 12,000 cycles, and the run prints the lowest port as
``translations_per_cycle_shared_slots`` and fails below 0.9.

The same streams are then played again from new random starts, with context
invalidations of a context that no stream uses in place of the workload's
mix, one every 1,000 to 2,000 cycles. Each scans every set, so one is open
for most of the window. They must not disturb the streams, and the run prints
the lowest port as ``translations_per_cycle_shared_slots_other_context`` and
fails below 0.9. A tracker that stops learning runs while any invalidation is
open, or loses its run hit at the start of one that does not clear its run,
fails here.

Last, every stream is paired on shared slots. After "invalidate all", each
port plays one stream per tracker over 16-page runs, with 16 requests per
page, the even streams in context ``c`` and the odd ones in ``c ^ 0x8000``.
Streams whose number has bit 1 clear start at random 16 MB-aligned pages,
and stream s with bit 1 set starts at the first page of stream s - 2 with
``m << 18 ^ m << 26`` XORed in, for a random ``m`` from 1 to 255 for each
pair, so that every stream shares its bank, set, run slot and walk-cache
slots page for page with its partner. The workload's invalidations run
beside them. After a warm-up of 3,000 cycles the responses on each port are
counted over 15,000 cycles. Each draw takes new pages and new pairs. The
workload run makes two draws, since every gate-level and mutant run of the
sign-off repeats it, and the ``paired`` run makes 16, so that a miss that one
draw in three shows is caught with odds of about 600 to 1. Both print the
lowest port over their draws as ``translations_per_cycle_paired_streams`` and
fail if any draw gives less than 0.9. The first page of each new run, whose
prefetched main-TLB and walk-cache slots the partner stream takes, and
page invalidations of a stream's own context, fail here at twelve trackers
unless each tracker also holds the run ahead of its stream and an
invalidation clears only the runs that it covers.

``+per_page=N`` changes the number of requests per page of the workload and
fragmented runs, to see how the throughput depends on it. The sign-off figure
is taken with the default of 16.

Runs
----

The design review rows are those of *Colfax-TBU design review*. The cases are
those of the interface's table of where requests meet.

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - Run
     - Drives
     - Checks beyond those of every run
     - Covers
   * - ``workload``
     - The sustained workload above, then the quiet hit-latency phase, then
       the streams on shared slots, with the workload's invalidations and
       then with another context's, then two draws of every stream paired
     - Throughput at least 0.9 on every port in all four sustained parts,
       hit latency at most 6
     - Throughput and latency requirements, rows 17, 49 and 51
   * - ``paired``
     - 16 draws of every stream paired on shared slots, as above
     - Throughput at least 0.9 on every port in every draw
     - Throughput requirement, row 51
   * - ``fragmented``
     - 12 streams per port over 4 KB pages with scattered frames for 6,000
       cycles, with the workload's invalidations. Then 8 streams over 16-page
       runs while a page of an unrelated context is invalidated every 20
       cycles (the next one waits while one is open) for 6,000 cycles
     - Reported only: ``translations_per_cycle_fragmented`` and
       ``translations_per_cycle_inv_burst``
     - Rows 1 and 4
   * - ``bank``
     - Port 0 requests 16 pages of bank 0 in turn, one per cycle. Ports 1 to
       3 each request 256 pages of bank 0 in turn, one in every set, which
       leaves no micro-TLB hit, and so no free bank cycle, while an
       invalidation is open. Into this hammer: four demand misses in bank 0;
       three page invalidations of hammered pages with new frames. Ports 1 to
       3 then stop, and port 0 goes on through "invalidate all" and a context
       invalidation. Then 18 times a demand miss in bank 0 whose walk answer
       is followed, 0 to 5 cycles later, by new frames for the page and an
       invalidation (all, page, context). Last, ports 1 to 3 jump to a new
       page of 4 KB memory on every request, so that their walk slots stay
       full of demand walks, while port 0 requests three consecutive pages
       back to back and then, 0 to 20 cycles later, the fourth, which its
       tracker is prefetching. Then, with prefetch off, port 0 cycles through
       16 pages of bank 1 at 60% ``valid`` while it misses on 12 pages of
       bank 0 in different sets, which port 1 has walked before, so that the
       walk cache answers each of them while the bank 1 lookups go on.
       While ports 1 to 3 still jump, port 0 six times requests three
       consecutive 4 KB pages, with the TCU answering in 2 to 6 cycles, and
       its tracker prefetches the fourth. With prefetch off, port 0 then reads
       64 cached pages of bank 0 in every cycle for 1,200 requests while three
       page invalidations of an unused context are applied, first with hits
       only and then with a miss on a new bank 0 page in every fourth request,
       walked in 2 to 6 cycles. Then eight pages are invalidated with new
       frames and requested 160 times back to back while their new walk
       returns. Then each port cycles through four pages that its micro-TLB
       holds while three page invalidations and a context invalidation of
       other contexts are applied. Last, for each bank, each port hammers it
       with hits on 64 pages in turn whose run slots lie in one more bank, and
       a stream of 4 KB pages beside the hammer asks for a prefetch, and its
       fill, in a third bank
     - The 12 bank 0 pages each hit in exactly 6 cycles afterwards, since
       their fills must have been written. Each miss answered within 400
       cycles; page invalidations complete within 200 cycles (derived below),
       "all" within 800, context within 8,000; the demand that joins a
       prefetch walk is answered within 2,000 cycles. The prefetch walk
       reaches the TCU within 336 cycles of the third request being taken
       (derived below). Every response of the hits-only hammer takes exactly
       6 cycles, and each of the 160 pages missed under the hammer hits in 6
       cycles afterwards. ``m<i>_req_ready`` never drops beside the micro-TLB
       hits, nor beside the hammer while the prefetch for the third bank is
       served, and that prefetch is walked. Reported:
       ``translations_per_cycle_bank_hammer``
     - Rows 2, 5 and 16; fill against a lookup on one slot; fill not yet
       written; demand and prefetch on one page; model counterexamples
   * - ``invalidate``
     - 16 hits to one page wait with ``rsp_ready`` low, two more requests
       behind them, then the page gets new frames and is invalidated; ``rsp_ready``
       stays low for 400 cycles. A stream over ten pages with invalidations at
       eight different offsets. A miss held at the TCU at the head of port 3
       with 20 hits behind it, with ``rsp_ready`` high and low. Pages 0x104 and
       0x105 of a 16-page run translated, 0x105 remapped alone and invalidated,
       then 0x104, 0x106, 0x105 and the whole run. A page inside a run
       invalidated while a stream prefetches through the run. All four ports
       requesting one page through six invalidations. A context invalidation
       raised 20 or 10 cycles before, or 0 to 4 cycles after, the walk answer of
       a new demand. An invalidation covering the held walk of the head
       request with a hit behind it, by page, by context and "all". 256 consecutive
       4 KB pages, one for each walk-cache slot, translated, remapped under a
       context invalidation and translated again, then one page of each
       16-page block remapped under a page invalidation. 256 more such pages
       walked on port 1, four page invalidations of their context in other
       regions and two of another context, then all 256 translated on port 0.
       Runs of 2, 4 and 8 pages (``RUN`` = 1 to 3), eight of each: every page
       of the run translated, the run given new frames under a page invalidation of one
       of its pages, at an offset that changes from run to run, and every
       page translated again. Port 2 reads twelve pages of a run in every
       cycle while the run is remapped under "all" or a page invalidation,
       with ``rsp_ready`` low for 3 to 6 cycles around the clear, eight
       times. Runs of 2 pages: port 1 walks P+1, port 0 asks for P, and the
       run is remapped under a page invalidation of P+1 0 to 5 cycles later,
       every other time with the TCU refusing walks behind another miss,
       twelve times. P walked on port 1, then P+1 remapped with its run of 2
       or 16 and invalidated, and port 0 missing on P+1 0 to 5 cycles after
       ``inv_req_valid`` rises, twelve times. Last, twelve times, each
       slice caches a page of one context in a set of bank 1 and misses on
       a page of another context in the same set with its walk held, the
       first context is invalidated, and the held walk is answered 37 to 84
       edges after the invalidation is raised, one offset per slice and round
     - Every page of a short run shows its new frames after the
       invalidation. Exactly 16 requests taken with ``rsp_ready`` low; the invalidation is
       still open after 400 cycles with its 16 responses waiting; every
       invalidation completes within its bound; the miss whose walk was
       held across a page, context or "all" invalidation returns the current
       translation; each of the 256 pages that port 0 translates is walked
       only once, because the walk cache holds it and nothing covered it.
       The page filled during the scan hits in exactly 6 cycles afterwards
       and was walked once
     - Rows 3, 9, 14, 15, 17 and 41; waiting response, outstanding walk and
       covered lookups against an invalidation; a fill that an invalidation
       does not cover; model counterexamples
   * - ``cases``
     - Prefetch first, while the slices are fresh from the run's reset, on
       every port in a context of its own over 4 KB pages: six streams of two
       pages, of which the last two replace the first two, then one more page
       of each; after "invalidate all", a stream up ten pages, one down eight
       pages, one that turns after four pages, and two streams over the same
       pages in contexts that share the prefetch tracker's entries; after
       "invalidate all" again, four times per port, a stream over a run of 8
       pages, whose run slot a demand to the next run of the region then
       takes. Then, with prefetch off, runs of 2, 4, 8 and 16 pages, four of
       each per port, with one page walked and every other page requested
       once. Then on every port: a page entry under a run that the tables gave
       the page without an invalidation; two runs of 4 pages in one region; a
       page invalidation inside a cached 16-page run with new frames; and one
       inside a run of 4 pages among 4 KB pages. The same page requested on
       all four ports in one cycle, eight times, over 16-page runs and 4 KB
       pages. Unmapped pages (beyond the mapped range, and a hole in
       a run) requested twice each. Pages with ``RUN`` = 5, 6 and 7 and with
       reserved bits set. Forty walk responses under IDs of walks answered
       shortly before, each followed by requests for that walk's page. After
       "invalidate all", each port fills its micro-TLB with eight pages of one
       context and requests the same pages in the 16 contexts one bit away.
       Then, for each context bit, two streams over the same pages in the two
       contexts that differ in it. Last, with prefetch off, four phases from
       the message model. On each port, three times: "all", P walked, then Q
       in P's bank and set, then P again, then P remapped under "all", a
       context or a page invalidation and requested. Runs of 2 pages, twelve
       times: P+1 walked, P requested, the run remapped under "all", a
       context or a page invalidation of P+1, then both pages. Runs of 2
       pages on port 1, twelve times: P+1 walked, the run remapped under a
       page invalidation of P+1, and P requested 4 to 9 cycles after
       ``inv_req_valid`` rises with ``rsp_ready`` held low until the
       completion (or 300 cycles). Two misses on port 2 whose walks the TCU
       holds until 30 cycles after an invalidation covering them is raised,
       for "all", context and page. Last, after "invalidate all" and with
       the TCU answering in 2 to 6 cycles, each port starts a stream over 4 KB
       pages whose first page A is accepted 6 edges before to 9 edges after
       the edge at which ``inv_req_valid`` is first sampled high, one offset
       per port and round, for "all", a context and a page invalidation of
       another context, and then asks for A+1. Then the trackers' runs, with
       the TCU answering in 2 to 6 cycles. With prefetch off, for each
       tracker t in turn, after "invalidate all" and single pages on
       trackers 0 to t-1: each port walks page 4 of a 16-page run, a page of
       another stream in the same context takes the run's slot and page 5's
       slot, and page 5 is requested; and each port walks 8 pages through
       memory mapped in runs of 2 with unrelated frames, starting at the
       first and, after "invalidate all" again, at the second run of a
       4-page block. Once more with prefetch on, on one tracker. Then, with
       the TCU at 20 to 80 cycles and twice, one stream per tracker, each in
       its own 16-page run, takes pages 13 to 15 with prefetch on, so that
       its tracker holds its run and, in the derivative, the run ahead, after
       which both runs of every stream get new frames under a context
       invalidation of the port's context (first round) or a page
       invalidation of each run (second round), and pages 15 to 17 are
       requested
     - After each demand of the prefetch part, the pages walked in its
       context are exactly those that the prefetch model expects, each once,
       every page that the model holds hits in exactly 6 cycles, and at the
       end CPFI and CPFU of every slice equal the model's counts. The pages of
       the run of 8 after the run slot was taken hit in exactly 6 cycles,
       through the entries that the prefetches wrote from the run. Every page
       of a run other than the walked one hits in exactly 6 cycles
       (``run_jump_latency_cycles``). The page entry, not the run, answers for
       its page. The walked page of a replaced run and the pages of the run
       that replaced it hit. After each invalidation every page of the run
       shows its new frame, and the walked pages of the next region and the
       pages beside the run of 4 still hit. Every fault request is walked
       again. The third request for P is answered without a walk (CWALK
       does not rise), and the request after the invalidation is walked and
       carries the new frame. P of the run of 2 hits in exactly 6 cycles
       before the invalidation. At least one held lookup is still waiting at
       its completion. The invalidation over the two held misses completes
       only after both responses have left, each with the new translation.
       After A+1 of the streams at an invalidation's start, A+1, A+2 and
       A+3 are walked once each, as in the interface's example, and A too
       but for "all", and no other page. For "all" with A accepted no later
       than one edge after that edge, only A+1 is walked. Page 5 of the run
       whose slots were taken hits in exactly 6 cycles, from its tracker's
       run. Every page of the runs of 2 and every page after the new frames
       carries its own run's translation, as every response must
     - Prefetch; row 18, row 43, row 51 and the three rows of runs; two slices miss
       on one page; walk response with an ID not outstanding
   * - ``range``
     - Range entries of slice 2: two overlapping entries, one in another
       context, one above 2\ :sup:`32` pages whose frame sum wraps over 28
       bits, one with base above limit and a single-page entry; slice 0 gets
       an entry of its own. Random requests in and around the ranges on ports
       0 and 2. ``RANGE_EN`` cleared and set under traffic; six rewrites of
       entries 0 and 1 under traffic with ``RCTRL.valid`` cleared first; both
       entries switched off. Then all eight entries of every slice, each with
       a random context and attributes, hit quietly at base, middle and limit,
       missed just past the limit and from another context; the same again
       with the attributes inverted. Last, each entry switched off and on
       three times while its port requests pages of it in every cycle
     - Range hits take exactly 6 cycles; lowest index wins; entries of one
       slice do not act in another
     - Range-table write against a lookup
   * - ``tbu_reset``
     - Three times: walks held at the TCU until 16 are outstanding, then a
       ``clk_tbu`` reset under traffic, then responses under every lost ID
       and requests for their pages on every port. ``rst_tbu_n`` held while
       the register port reads and writes ``clk_tbu`` registers, ID and
       STATUS. Six resets 0 to 5 cycles after an invalidation was raised.
       Four resets at random points of mixed traffic with invalidations.
       Three times, pages translated before a reset (256 consecutive 4 KB
       pages on port 0, then eight pages on every port) get new frames just
       before it with no invalidation, and are translated after it
     - 16 walks outstanding; ERROR for ``clk_tbu`` registers in reset with no
       effect; configuration back at its reset values; the cut invalidation
       completes after the reset; only new frames after the reset
     - Rows 6 and 8; reset of ``clk_tbu`` alone; access in the first cycle
       after the reset
   * - ``fab_reset``
     - Forty writes to a range word of slice 3, each cut by ``rst_fab_n`` at a
       point a quarter of a ``clk_fab`` period later than the one before,
       from its address phase on; in every other one a write to a second word
       is driven during the reset. The first transfer after the reset reads
       the word back. Six more resets at random points of register and
       translation traffic
     - The word reads old or new, never a mix; a transfer driven in reset has
       no effect; ``clk_tbu`` configuration is kept
     - Row 7; reset of ``clk_fab`` alone; access in the first cycle after
       the reset
   * - ``registers``
     - Reads of every register after reset; write and read-back of every
       configuration word with all ones and random data; writes to read-only
       words; eighteen addresses outside the map or unaligned and every
       ``hsize`` but 2, back to back; 24 pipelined configuration transfers.
       CXLAT read with 16 responses held; ten misses with prefetch off, then
       twice ten misses held at the TCU while a page invalidation of another
       16-page block and a context invalidation of another context are
       applied; a stride stream on every port with prefetch on
     - Reset values; ERROR with no effect; CXLAT equal to the responses
       transferred; CWALK rises by exactly 10 for each ten misses and CPFI not
       at all with ``PREFETCH_EN`` clear; each held page walked once and then
       hit in 6 cycles; CPFI and CPFU of every slice rise on its stream, and
       CPFU never exceeds CPFI, because every entry that CPFU counts came from
       a prefetch lookup that CPFI counted
     - Register map, ERROR cases
   * - ``crossing``
     - Register traffic (ID, STATUS, SCTRL, range words, unmapped words,
       CXLAT) with ``clk_fab`` at 1.3, 2.0, 3.7 and 9.1 ns, each started at a
       different phase, under translation traffic on all ports
     - A CXLAT read lies between the responses transferred before and after it
     - Crossings at several clock ratios
   * - ``random``
     - Seeds 1 and 2. For 16,000 cycles: 2 to 12 streams per port, some
       jumping at random, 1 to 16 requests per page, random ``valid`` and
       ``rsp_ready``, walk requests taken three times in four; every 50 to
       250 cycles a table change (new run, new page, unmapped page) under an
       invalidation of any operation, including 3, ``rsp_ready`` held low now
       and then, and SCTRL writes
     - Only the checks of every run
     - Mixed traffic
   * - ``xcheck``
     - A short run for the four-state simulator: misses and hits on every
       port, streams, one invalidation and register reads
     - The unknown-value check, which only a four-state simulator can fail
     - Row 10

Model counterexamples
---------------------

Each counterexample of the protocol models (*Invalidation and fill protocol
model check*, Counterexamples and tests) has a directed check in one of the
runs above. Where a check of every run decides the outcome, the directed part
is the stimulus.

=================================  ==============  ==================================================
Counterexample                     Run             Check
=================================  ==============  ==================================================
Aged invalidation access starved   ``bank``        The page invalidations under the hammer with
by fills                                           fills complete within 200 cycles, and every page
                                                   missed under it hits afterwards
Messages 1, TCU holds walks        ``invalidate``  The invalidation covering the held head walk
                                                   completes within 2,000 cycles, for page, context
                                                   and "all", and the miss returns the current
                                                   translation
Messages 1, two misses owed        ``cases``       The invalidation completes only after both
                                                   held misses have left, and both carry the
                                                   current translation
Messages 2, page match by page     ``invalidate``  After the completion P and P+1 carry the new
only                                               frames on both ports (response check)
Messages 2 and 8, run slot read    ``cases``       The lookup of P held past the completion carries
while a page invalidation is open                  the new frame (response check)
Messages 3, lookups hit while      ``invalidate``  After the completion P+1 carries the new frame
open                                               on both ports (response check)
Messages 4, fill queues never      ``bank``        The existing phase of 18 misses whose walk answer
dropped                                            is followed 0 to 5 cycles later by new frames and
                                                   "all", a page or a context invalidation, while
                                                   port 0 keeps bank 0 busy; the page carries the new
                                                   frame after the completion (response check)
Messages 5, no aging               ``bank``        The prefetch walk reaches the TCU within 336
                                                   cycles
Messages 6, run slot not cleared   ``cases``       After the completion P, never walked, carries
                                                   the new frame of its run of 2 (response check)
Messages 7, written slot kept      ``cases``       The request for P after the completion is walked
                                                   (CWALK rises by 1) and carries the new frame
Pipeline 1, valid flop set at the  ``bank``        No response after the completion carries the old
grant                                              frame while the page is requested in every cycle
                                                   around its fill (response check)
Pipeline 2, in-flight requests     ``invalidate``  No response after the completion carries an old
not waited for                                     frame, with ``rsp_ready`` low around the clear
                                                   (response check)
Pipeline 3, micro-TLB refilled     ``invalidate``  As Pipeline 2: an old entry left in the
from a pre-clear read                              micro-TLB shows as an old frame on the next
                                                   request, which the twelve translations after the
                                                   completion make
Pipeline 4, no bubble              ``bank``        The page invalidations under both hammers complete
                                                   within 200 cycles
Pipeline 5, aged access takes the  ``bank``        Every response of the hits-only hammer takes
bank at once                                       exactly 6 cycles
=================================  ==============  ==================================================

The 200-cycle bound of a page invalidation under a one-bank hammer comes from
the 16-cycle aging of the plan (Bank arbiter). A page invalidation reads four
sets in each bank. Each read waits at most 16 cycles to age, and at most 4 more
for its bubble to reach the bank. An aged fill may take one bubble first, at
most another 4 cycles, so the scan of a bank ends within 4 x (16 + 4 + 4) =
96 cycles. The 16 responses owed and the misses among them, walked in at most
6 cycles here, add less than 60, and the top's broadcast and completion a few
more.

The 336-cycle bound of the prefetch walk comes from the 32-cycle rule of the
interface (Where requests meet). The walk queue holds one walk of each slice
at a time, so up to seven walks of slice 0 can go ahead of the prefetch of the
fourth page: the three demand walks and up to four prefetch walks. Each waits
at most 32 cycles to count as demand and then one turn of the four slices,
taken as 16 cycles. The longest seen on the RTL is 125 cycles.

The checks in the ``bank`` run were seen to fail on the RTL with one fault put
in. Without the 32-cycle promotion in the walk queue, the first prefetch walk
is not sent within 600 cycles. With an aged scan taking its bank in the cycle
it ages, ahead of demand, hits of the hammer take 18 and 19 cycles.

Figures
-------

======================================================  ==============  ====================
Figure                                                  Run             Limit
======================================================  ==============  ====================
``translations_per_cycle_min``                          ``workload``    at least 0.9
``hit_latency_max_cycles``                              ``workload``    at most 6
``translations_per_cycle_shared_slots``                 ``workload``    at least 0.9
``translations_per_cycle_shared_slots_other_context``   ``workload``    at least 0.9
``translations_per_cycle_paired_streams``               ``workload``,   at least 0.9
                                                        ``paired``
``translations_per_cycle_fragmented``                   ``fragmented``  reported
``translations_per_cycle_inv_burst``                    ``fragmented``  reported
``translations_per_cycle_bank_hammer``                  ``bank``        reported
``run_jump_latency_cycles``                             ``cases``       exactly 6
``window_start_ns``, ``window_end_ns``                  ``workload``    the measured window
``cycles``                                              every run       length of the run
======================================================  ==============  ====================

Running
-------

The runs use Verilator, and the four-state run uses the simulator named in
``tools/README.rst``. Logs go to ``build/bench/``, one per run.

============================  =================================================================
Command                       Does
============================  =================================================================
``make bench``                Builds the bench and runs every run; fails if any run fails
``make bench-one TEST=NAME``  One run, with ``SEED=N`` for the random run
``make xcheck``               The ``xcheck`` run in the four-state simulator
============================  =================================================================

The runs of ``make bench`` are ``workload``, ``fragmented``, ``bank``,
``invalidate``, ``cases``, ``range``, ``tbu_reset``, ``fab_reset``,
``registers``, ``crossing``, ``random`` with seeds 1 and 2, and ``paired``,
each given as ``+test=NAME`` and, for the random runs, ``+seed=N``. The bench
entry of the design description lists the first twelve, which is as many as
the sign-off takes; ``paired``, which takes about 16 seconds at twelve
trackers, runs in ``make bench``, in ``make gpu-bench`` and in CI. The workload run also prints the
start and end of its measured window (``window_start_ns``,
``window_end_ns``), which bound the activity taken for power.

Seeing the checks fail
----------------------

Before the RTL existed, the bench was brought up against a small behavioural
model of the block, kept outside the repository. One fault at a time was put
into that model, and each was caught by the run below.

=================================================  ==============  ==========================================
Fault                                              Run             Seen as
=================================================  ==============  ==========================================
``m0_req_ready`` not gated by the reset            ``tbu_reset``   ready high on the first edge of reset
``walk_rsp_ready`` high in reset                   ``tbu_reset``   ``walk_rsp_ready`` high in reset
Completion without waiting for responses           ``invalidate``  invalidation completed with 16 waiting
                                                   ``bank``        old frame after completion
``ready`` high with 16 responses outstanding       ``invalidate``  ready high with 16 outstanding
Fault descriptors cached                           ``cases``       a second request got a stale frame
Hit latency of 7                                   ``range``       range hit latency 7
Range entries searched from the highest index      ``range``       wrong frame
ERROR answered in one cycle                        ``registers``   ERROR did not end in its second cycle
CXLAT counting requests                            ``registers``   CXLAT with 16 responses waiting
Response under an unknown ID taken                 ``cases``       poisoned frame in a response
A response field not reset                         ``xcheck``      control output unknown
=================================================  ==============  ==========================================

The checks added after the RTL existed were each seen to fail on a mutant of
the sign-off mutant check (``+signoff_mutant=N`` on its bench build), or on a
copy of the RTL with the fault put in:

=================================================  ==============  ============================================
Fault                                              Run             Seen as
=================================================  ==============  ============================================
Walk-cache scan clear missing one slot             ``invalidate``  old frame after a context invalidation
Walk-cache valid bit of one slot not reset         ``tbu_reset``   old frame after the reset
Learned run given a context one bit away           ``cases``       frame of the other context
Micro-TLB context compare, one bit inverted        ``cases``       frame of the other context
Range entry attributes wrong after a write         ``range``       wrong attributes after ``RCTRL.valid`` set
Bubble never requested                             ``bank``        page invalidation not complete in 200
Prefetch walk never promoted in the walk queue     ``bank``        prefetch walk not sent within 600 cycles
Aged scan taking the bank ahead of demand          ``bank``        hits of the hammer after 18 and 19 cycles
Bubble held for two cycles                         ``bank``        ready low for two cycles
Set address bit stuck in one bank macro            ``workload``    set-line page answered after 102 cycles
Miss slot never written to its bank                ``workload``    set-line page answered after 9 cycles
Request VPN bit stuck in a response-buffer slot    ``workload``    wrong frame
Walk slot covered by any page of its context       ``registers``   CWALK rose by 11 for 10 misses
Prefetch-tracker record lost, or tag bit stuck     ``registers``   CPFU of slice 3 did not rise
Run of 4 pages not covered through its run         ``invalidate``  old frame after a page invalidation
Fill lost to a lookup of another bank              ``bank``        bank 0 page answered after 19 cycles
CPFI counting stalled prefetches                   ``registers``   CPFU of 22 against a CPFI of 2
No run slot (the RTL before it)                    ``cases``       page of a cached run after 19 cycles
Tracker replacement pointer reset to 8             ``cases``       fifth stream's prefetches not walked
Replacement pointer moving on free trackers        ``cases``       next prefetch of a followed stream not
                                                                   walked
Starting score 3 instead of 2                      ``cases``       page beyond the lookahead walked
Direction kept when a stream turns                 ``cases``       prefetch walks above a stream that turned
                                                                   down
Walk-cache page scan matching the context alone    ``invalidate``  uncovered page walked twice
Scan age counting with no scan waiting             ``bank``        ready dropped beside micro-TLB hits
Demand in bank 1 also holding bank 0               ``bank``        ready dropped while a prefetch for bank 0
                                                                   waited
Run fill written with the run-slot flag            ``cases``       page prefetched from its run answered
                                                                   after 27 cycles (before release 1.4's run
                                                                   hit; now ``make unit-run-fill``)
Range attribute bit flipping on every entry clock  ``range``       wrong attributes while the entry was
                                                                   rewritten with its own values
Written walk slot kept at a covering start         ``cases``       old frame after "all", context and page
                                                                   invalidations, not walked again
Page scan not reading the run slot                 ``cases``       old frame of a run of 2 after a page
                                                                   invalidation
Blocked lookup still reading the run slot          ``cases``       old frame in 6 of 12 lookups held past
                                                                   the completion
No response owed at the start                      ``cases``       "all" and page invalidations completed
                                                                   before the two held misses had left
=================================================  ==============  ============================================

A few mutants survive every run. Each changes nothing that a verifier can
see at the ports, or only something for which the interface gives no figure:

* Bit 31 of CPFI stuck at 0. No run is long enough to count 2\ :sup:`31`
  prefetches, and the counter can't be written, so the bit can't be told
  apart from the design.
* An aged prefetch no longer claims its bubble ahead of a fill that has not
  aged. An aged run fill then takes a later bubble, and an aged prefetch
  lookup that meets a fill in its bank can be taken as a miss and walked,
  which the walk cache answers. Responses, walks at the TCU and counters stay
  the same, and only the number and time of bubbles under a hammer change.
* A tracker learning a run at the run-slot writes of a fill instead of its
  page write, one or two cycles later. A prefetch chosen in between is walked
  instead of written from the run, and the walk cache answers it.
* The way number that a micro-TLB hit passes to the pseudo-LRU, with one bit
  inverted. The replacement order changes, but a micro-TLB hit and a bank hit
  give the same response after the same 6 cycles, so only the cycles in which
  a bank is free for lower classes change.

The 1000 MHz top's draw (``colfax_tbu_1000``, run r18) is a different draw
from the 850 MHz top's, and two of its mutants survive that no draw of the
850 MHz levels holds. The bench is locked, so each has a unit bench of its own
in ``tests/units`` (``make units``, run in CI), and each unit bench is seen to
fail on its mutant put into a copy of the RTL. The sign-off's mutant check
runs only the locked bench, so both still count as survivors there.

* The ``clk_tbu`` side of the register crossing drops ``tbu_ack`` one cycle
  after each answer instead of when the request falls. The synchronized
  request is still high then, so the ``clk_tbu`` side starts the same access
  again and answers it again. No register has a read side effect and a
  repeated write leaves the same value, so the ports don't show it. The
  locked bench's ``registers`` and ``crossing`` runs with this mutant also
  passed at a ``clk_tbu`` period of 0.997 and 1.176 ns. The unit bench of the
  register block (``make unit-tests``) drives AHB-Lite transfers at eleven
  pairs of clock periods and phases and requires exactly one configuration
  access for each transfer to a ``clk_tbu`` register, following the four-phase
  handshake of *Colfax-TBU plan*, Clocks and resets. With the mutant it fails
  on the first such transfer at every pair (``make unit-tests-bad``).
* A tracker that learns a run from a fill takes the fill's context with bit 4
  inverted (the mutant is in slice 1). A tracker then never learns a run from
  a fill of its own context, and relearns it a few cycles later from the next
  demand hit, so prefetches in between are walked, and the walk cache answers
  them. A tracker whose context differs in bit 4 can learn the other
  context's run. Only the ``cases`` run streams two such contexts over the
  same pages (on port 1); the wrong run was written once, for a page that the
  stream had already passed, and no response returned it. The same mutant in
  slice 0 fails ``cases`` with 20 wrong frames. The unit bench of run
  learning (``make unit-learn``) streams two contexts that differ in bit 4
  alone on every slice, requires the prefetched pages to be walked and every
  response to carry its own context's frame (*Colfax-TBU interface*,
  Prefetch), and fails with the mutant in all four slices or in slice 1
  alone (``make unit-learn-bad``).

A further mutant, outside both draws, was tried on the register block's unit
bench: without the ``TBU_RUN`` gate on the start of an access it passes the
unit bench too, because that gate matters only after a reset shorter than the
interface's 16-cycle minimum, which neither bench applies (*Colfax-TBU design
review*, row 39). The unit bench ``unit-eco-regs`` now applies such resets
(see ECO 1 below) and catches it.

Every simulation here lets all flops see a reset at the same edge, so no run
of the bench can show a register that takes an asynchronously asserted reset
as a term of its enable or data (*Colfax-TBU crossing inventory*, Resets
inside a cycle). The unit bench ``unit-regs-edge`` (in ``make units``) runs six
copies of ``top_regs`` and lets the synchronized reset of one domain fall
0.1 to 30 ns after a register write or read is driven, 279 times at each
``clk_tbu`` period of 1.176 and 1.0 ns. Copy 0 sees the fall before the next
edge of its clock, copy 1 after it, and the other four take each flop of that
domain, bit by bit, from copy 0 or copy 1 just after the edge. Copies 0 and 1
must agree on the request with its held word, write flag and data, and on
the acknowledge with its error and read data. In every copy each
configuration access must be one AHB transfer whole, taken at most once, and
a transfer that ends OKAY must carry its slice's answer. A run counts the
resets that fell at a launch edge (16 of 178 at each period) and with a
request waiting for its slice (30 of 101 at 1.176 ns, 25 at 1.0 ns), and
fails if either count is zero.

``make unit-regs-edge-bad`` runs the bench on a copy of the register block
that takes its launch and answer from the synchronized resets, as it did
before, and requires it to fail for each domain. It does. With ``rst_fab_n``
falling just before the launch edge, copy 0 holds no request and the old word
while copy 1 launches the new one, and the mixed copies send slices writes
that no transfer made. With ``rst_tbu_n`` falling while a read waits for its
slice, copy 0 answers ERROR while copy 1 has not answered, and a mixed copy
ends the read OKAY although its slice never saw it.

ECO 1
-----

ECO 1 fixed the range-table field write of *Colfax-TBU design review*, row
40, on release 1.2's layouts. Its RTL fix and its run ``range_live`` are now
part of the RTL and the bench, from which release 1.4 is laid out. The
patches in ``eco/`` and ECO 1's stages run at commit 626ddf1, where make
applies them to copies of ``rtl/``, ``tb/`` and ``model/`` under the build
folder (``make eco-src``) and ``make eco-check`` shows the fault on release
1.2's RTL.

The bench patch adds the run ``range_live``. Every port requests pages in and
around entry 0 of its slice in every cycle, and each field of that valid entry
(RPFN, RBASE, RBASEH, RLIM, RLIMH and RCTX) is written 420 times in all, the
write stepping one ``clk_tbu`` cycle at a time against the request stream.
Slice 0 starts from row 40's case (base 0, frame 0x3FFF, context 5) and moves
the frame to 0x4000 and back under lookups of VPN 0x10. Every response must
carry the entry before the write, the entry after it or the page tables'
translation, on top of the model's own check, and the run fails if more than
half the writes of a field met two cycles with no request around them. The
bench has room for twelve runs, so ``+test=range`` runs ``range_live`` after
its own checks, and ``+test=range_live`` runs it alone. At 626ddf1 ``make
eco-check`` required ``range_live`` to pass on the patched copy and to fail
on release 1.2's RTL with a wrong frame (at 1.176 ns, VPN 0x10 of context
5 answered with frame 0x10 against 0x400F or 0x4010). The slice's ready is
low in the cycle of each range write, which the bench counts as a bubble.

The other findings of the same review have unit benches in ``tests/units``
(``make unit-eco-rows``). Each tries its case at a range of cycle offsets,
prints when the critical alignment happened, and fails as not reached where
it never did. A bad case moves the stimulus so that the case can't happen,
and must end as not reached. Rows 41 to 43 are fixed in the RTL of release
1.4, so their benches must pass on the RTL and, as ``-released`` targets,
still fail on the released RTL, which make takes from release 1.3's commit
(0ecb06c) with ``git archive``. The bench runs ``invalidate`` and ``cases``
cover the same rows at the ports (see Runs).

=============================  ====  ======================================  ======================================
Unit bench                     Row   On the RTL                              On release 1.3's RTL (``-released``)
=============================  ====  ======================================  ======================================
``unit-eco-scan-fill``         41    Passes, one of nine offsets meets       Fails at that offset: the page filled
                                     the case                                into the scanned set answers in 9
                                                                             cycles, not 6
``unit-eco-prefetch-count``    42    Passes, 7 of 12 offsets meet the        Fails at those offsets: CPFI counts
                                     case                                    a prefetch that no lookup issued
``unit-eco-stream-start``      43    Passes, 2 of 16 trials meet the         Fails in both: three prefetch walks
                                     case                                    instead of five
``unit-eco-regs``              39    Passes: of 580 resets of 1 to 8 ns,     Not run
                                     55 writes land and read back, 525
                                     end with ERROR, none hangs
``unit-eco-regs-bad``          39    Fails, as it must, on a copy of the     Not run
                                     register block without the
                                     ``TBU_RUN`` wait: a write never ends
=============================  ====  ======================================  ======================================

With the fix of row 43 a new stream can replace a tracker in the start cycle
of a page invalidation. In the fragmented run's invalidation burst, 8 streams
on 4 trackers, ``translations_per_cycle_inv_burst`` therefore falls from 0.899
to 0.890 at 1.176 ns and from 0.890 to 0.872 at 1.0 ns. That run has more
streams than trackers and no limit. Row 51's fixes, which keep run hits at
the starts of other contexts' invalidations, bring it to 0.907 and 0.893
(run r22).

The interface requires every reset to last at least 16 cycles of the slower
clock and says nothing of shorter ones. ``unit-eco-regs`` holds a shorter
reset to what a bus needs: every AHB transfer ends, a write answered OKAY reads
back, and a write answered ERROR has no effect. The ``TBU_RUN`` wait guards
against a reset so short that the register block never sees ``TBU_RUN`` fall.
Without it, a register access raised in the reset's first nanoseconds reaches
the ``clk_tbu`` side at the top's first working edge and sends the slice its
one-cycle ``cfg_valid`` a cycle before the slice's registers leave reset. The
slice never answers and ``ahb_hreadyout`` stays low.

GPU derivative
--------------

The GPU derivative (*Colfax-TBU plan*, GPU derivative) runs the same bench
with twelve trackers in every slice. Its design files give the bench two
defines: ``TBU_TOP`` names the top that the bench instantiates
(``colfax_tbu_gpu``), and ``TBU_STREAM_TRACKERS`` sizes the reference model's
prefetch trackers (12). Without them the bench is release 1.3's, with
``colfax_tbu`` and 4 trackers, and gives the same pass lines and figures at
both periods. ``make gpu-bench`` builds the derivative's bench from its
derived sources and runs every run, ``range_live`` included.

The runs follow the tracker count where it matters:

* The sustained run drives one stream per tracker on every port, 12 per port,
  in 16-page runs with prefetch on and invalidations every 1,000 to 2,000
  cycles, and notes the count it ran with (``12 stream trackers per slice, 12
  workload streams per port``).
* The tracker-turn test starts 3N - 6 two-page streams (6 on 4 trackers, 30
  on 12), so that with more than four trackers the replacement pointer wraps
  while streams that it passed still hold their trackers, and a pointer that
  wraps early or late takes a tracker whose stream steps again.
* A page prefetched from its tracker's run fails if it was walked.

================================================  ================  ==================
Figure                                            Release 1.3       GPU derivative
================================================  ================  ==================
``translations_per_cycle_min`` (at least 0.9)     0.996             0.991
``hit_latency_max_cycles`` (6)                    6                 6
``translations_per_cycle_fragmented``             0.375             0.572
``translations_per_cycle_inv_burst``              0.899             0.998
``translations_per_cycle_bank_hammer``            0.975             1.000
``run_jump_latency_cycles``                       6                 6
``translations_per_cycle_range_live``             0.988             0.988
================================================  ================  ==================

The fragmented run keeps 12 streams on every port. Release 1.3 follows four of
them, and the derivative follows all twelve.

At its first full pass (run r20) the derivative's ``cases`` run failed: a
page of a 16-page run, asked for two cycles after the response of the run's
walked page, was answered after 22 cycles. The slice writes the run slot's
two copies after the page slot, and another port's page invalidation started
one cycle after the response, dropped the write and started the fill over,
so the demand read the run slot before its copy was there and was walked
again, with the right frame. The plan allows this (Main TLB, Runs), and the
interface now says so. The bench had expected the hit at once. It now takes
a run as cached once no invalidation has been open for 20 cycles after the
walked page's response, as the run-jump test already did, and then requires
every page of the run to hit in 6 cycles. The same traffic could have met
this on release 1.3, whose runs passed by their timing.

Two survivors of the derivative's first mutant draw changed only timing,
walk counts and the prefetch counters, and got directed cases inside
``cases``. A prefetch lookup that has aged in a hammered bank, beside a fill
that waits in the same bank and has not aged, must still find its entry
(``slice_arb``, the prefetch claim). A run that a tracker learns while the
run slot's writes still wait must serve the tracker's next prefetch without a
walk (``slice_miss``, the learned run). In run r20's sign-off the draw
caught both in ``cases``, and the tracker-turn and run-prefetch tests caught
the first draw's other two survivors (the replacement pointer's wrap and a
learned run's size). That draw left one survivor in the slice,
``slice_pftrack`` line 190 (``score[t] != 3'd7`` stuck at 0), which the
first draw's bench had caught only through the false ``cases`` failure. A
6-page stream on each tracker in turn, with its walks checked against the
prefetch model, now catches it (seen to fail on a copy with tracker 9's score
held). With that bench the sign-off's mutant check caught 30 of 30 in the
slice and 29 of 30 in the top, where the survivor is CPFI bit 31, which needs
2\ :sup:`31` prefetches.

A draw of the slice has also left a mutant that gives a page written from its
tracker's run the run-slot flag (``slice_arb``, the write data of a run fill).
The page's own slot then holds an entry that no lookup of the page matches.
The locked bench asks for such pages one after the other along the stream,
so the stream's tracker answers each of them, and elsewhere the run slot
still holds the run, so no response changes. The unit bench ``unit-run-fill``
(in ``make units``) drives a slice alone. A stream over a 16-page run learns
the run and prefetches from it, a run of a region with the same set hash then
takes the run slot, and a prefetched page that is next to no tracker's last
page must hit in 6 cycles with no walk (*Colfax-TBU interface*, Translation).
A last demand to an untouched page of the run must walk, or the bench reports
the case as not reached. With the mutant in a copy of the RTL, the page is
walked and answered after 25 cycles in all 8 trials (``make
unit-run-fill-bad``).

The top's draw of release 1.4 (run r21) left a mutant that stops a tracker
learning a run from a demand that hits the run in the main TLB
(``slice_req``, ``learn_valid``). Trackers still learn from fills, and the
locked bench never fills a run while no tracker's last page lies in it. The
unit bench ``unit-learn-hit`` holds the walk of a region's edge page until
its stream has left the region, so that the fill teaches no tracker, then
starts a stream inside the region, whose first demand hits the run. The
stream's prefetches inside the run must be written from it with no walk
(*Colfax-TBU interface*, Prefetch). With the mutant in a copy of the RTL,
two prefetched pages of each trial are walked (``make unit-learn-hit-bad``).

The draws of run r22 left five mutants of the stream trackers' run logic
(``slice_stride``) that change no response, since a page that loses its run
hit is still found in the main TLB in the locked bench. The 850 MHz top's
draw inverted the size compare by which a tracker sees that it already holds
the run it would learn (``run_known``). The derivative's slice draw held that compare at 1,
inverted tracker 9's clear at an invalidation's start (``run_cleared``), and
held the tracker compare of the run clear at a new stream at 1, and its top's
draw inverted a bit of the "invalidate all" decode in ``run_cleared``, so
that page invalidations cleared every run. The unit bench ``unit-run-known`` drives twelve stream trackers
alone and checks the run hit at E2 and its frame. A stream learns its run,
learns it again, and demands its next page zero to five cycles later. A
stream on every tracker learns its run, and each must hit after all have
started and at the starts of invalidations of a context that no stream uses,
and must miss after an invalidation of its own context. A tracker holding a
run of 2 pages learns the run of 16 that holds it, and its next page, outside
the smaller run, must hit. Each of the five mutants, put into a copy of the
RTL by hand, fails the bench, and the first is also the bench's bad copy
(``make unit-run-known-bad``). The RTL before row 51's fix fails it too.

The derivative's draw on the run ahead (record r23) first left five
survivors, four of which the ``cases`` run's phase on the trackers' runs now
catches, each shown on a copy of the derived RTL: the size-2 run mask forced
in the train compare, no own learn into a free first entry and the learned
run's low-bit compare inverted, each on one tracker, and tracker 1's second
entry kept through a context invalidation. Two survivors stand as missed:
the flag of the entry that holds the last page stuck at 0 on a step, and a
tracker that takes another tracker's run ahead. Each changes only which
entry learns, and so how often a run is learned again or lost, which no run
measures apart from the throughput windows, and those did not fail.

Limits of the bench
-------------------

These are not checked, or only loosely:

* ``scan_out`` is not checked, because the chains are stitched only in the
  layout netlist. The scan shift simulation covers the chains.
* Whether a request hits is not visible at the ports. The bench takes a page
  as cached, and requires a hit in exactly 6 cycles, only in quiet phases
  where nothing since its translation can have displaced it: fewer pages than
  the sets they use, prefetch off where prefetches could write those sets,
  and no invalidation that covers it. A page of a run counts as cached once
  another page of the run has been walked, when the main-TLB model, which
  places page and run slots as the plan does, holds no later entry in either
  slot. A page of a run that a later run of its region replaced is not
  required to miss, and its latency is only printed. The bench also takes a
  walk that no invalidation can cover (another context, or a page outside the
  16-page block of a page invalidation) as one that is used, not repeated,
  and a page that the walk cache holds and no invalidation covered as one
  that the walk cache answers. For the latter it takes 256 consecutive pages
  to fill every walk-cache slot, from the plan's slot hash. The interface
  does not state these rules.
* ``m<i>_req_ready`` must stay high only where no bank access can wait:
  beside micro-TLB hits, and beside a prefetch into a bank that demand does
  not read, with the banks of a demand taken from the plan's page and run
  slots. Elsewhere the bench checks only that a bubble lasts one cycle.
* After the first edge of a ``clk_tbu`` reset the bench requires
  ``m<i>_rsp_valid`` and ``walk_req_valid`` low only from the second edge,
  because a registered valid can only fall at the first one. The readies must
  be low from the first edge.
* CWALK is checked exactly only with prefetch off, and CPFI and CPFU exactly
  only in the prefetch part of the ``cases`` run, and elsewhere only for
  rising. No run is long enough for a counter to reach 2\ :sup:`31`, so the
  upper counter bits and the wrap at 2\ :sup:`32` are not checked. The walk
  cache and the micro-TLB are seen only through responses, latencies, walks
  and throughput, so their replacement order is not checked.
* Prefetch is checked against the model only in quiet phases, where each
  demand waits until the walks before it have been answered, so prefetch
  writes never meet a demand hit and no record is skipped. Under traffic the
  bench checks only the responses, the throughput and the counters' rise.
* The TCU model answers every walk from the tables as they are when it drives
  the answer, as the interface requires. Old data therefore reaches the block
  only in answers driven before the tables changed, and the runs place the
  invalidation 0 to 5 cycles after such an answer. A TCU that answers with
  data it read before its tables changed is not modelled.
* The order in which two slices' walks for one page are sent is not checked,
  since it is free.
* The bank run does not starve the invalidation scan on the arbiter of the
  first slice RTL, in which a fill that had not aged took the bubble of an
  aged scan. It ran with a miss in every second to tenth request and walks of
  1 to 40 cycles, and the page invalidations took at most 84 cycles. Every
  demand miss holds up the responses behind it for its walk, about 19 cycles
  even from the walk cache, so the 16-slot response buffer fills, ``ready``
  falls and the bank gets free cycles that serve the fill and the scan alike.
  The model's counterexample needs a fill waiting at every free cycle, which
  its shorter buffer and immediate walks allow. The 200-cycle bound is
  therefore checked but was not seen to fail on that fault.
* Which walks the walk cache answers and whether a prefetch walks are not
  visible at the ports, so the counterexamples on those paths are checked
  through the frames after the completion.
* Whether ``m<i>_req_ready`` rises on the first edge after a reset ends is not
  required; the request waiting there must be taken within the progress bound.
* The bench's prefetch model takes its tracker count from
  ``TBU_STREAM_TRACKERS``, and the bench has been run at 4 and 12 trackers
  only. Counts between them were checked only by lint and by a two-state
  comparison with the older RTL made for the review of release 1.1.
* Since release 1.1 the prefetch tracker's check index has no reset, so in
  the four-state simulation ``u_pftrack.compare_entry_valid`` is unknown after
  a reset until the slice's first demand hit in a bank. It is read only under
  ``compare_valid``, so no port or decision sees it, and ``make xcheck``
  looks at the outputs only.
