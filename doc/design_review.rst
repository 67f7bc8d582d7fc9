Colfax-TBU design review
========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each row below
is a case that broke the plan as it then stood, with the decision taken and
the test or run that covers it. Rows 1 to 13 are from the first plan. Rows 14
to 19 were found against the revised plan, after the rebank and the changes to
runs and invalidation. Rows 20 to 22 were found at the first synthesis and
placement. Row 23 came from the bank-pipeline model, and rows 24 and 25
from the first full pass to GDS. Rows 26 to 33 were found against the plan of
the run slot, which caches each run at its region's run slot so that every
page of it hits in 6 cycles, and row 34 by the bench on its first RTL. Row 35
was found against the SRAM clock gates of release 1.1, and row 36 against its
removal of registers that hold nothing of their own. Rows 37 and 38 were
found against the plan of the 1000 MHz grade, and row 39 against the reset
stages that row 37 brought. Rows 40 to 43 are from a functional review of
release 1.2, which read the interface and every RTL module and worked cases
cycle by cycle. Row 40 is fixed by ECO 1 on the released layouts, and rows 41
to 43 in the RTL of release 1.4. Rows 44 to
48 were found against the plan of the GPU derivative, which sets twelve
stream trackers in every slice. Row 49 was found against release 1.3 by a
sustained run whose streams share main-TLB slots, and row 50 by working the
register crossing's reset cases through the RTL. Both are fixed in the RTL of
release 1.4. Row 51 was found by a seed sweep of row 49's run and by a run
with every stream paired on shared slots, and is fixed in the RTL of release
1.4, its run ahead in the derivative. Row 52 was found in the GDS of release
1.4's 1000 MHz top, which the sign-off command had passed, and is fixed in
the top's layout flow. Bench runs are named by their ``+test=NAME``
in *Colfax-TBU verification plan*, and both models are described in
*Colfax-TBU model check*. The decisions are written into *Colfax-TBU plan* and
*Colfax-TBU interface*.

.. list-table::
   :header-rows: 1
   :widths: 3 32 7 33 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With main-TLB slots per 64 KB region, a stream over pages mapped one by
       one writes pages P+1 to P+4 into the slot of P. Each prefetch evicts the
       one before, the tracker cuts the stream to lookahead 1, and with 12
       streams every request waits for a TCU walk.
     - serious
     - Banks indexed by page (bank ``VPN[1:0]``, set hashed from the page
       number and the context). A later page of a known run is filled inside
       the slice, and the walk cache finds a run from any of its pages.
     - ``+test=fragmented`` (12 streams per port over 4 KB pages, reported
       beside ``+test=workload``)
   * - 2
     - A master that hits one bank in every cycle starves a fill or an
       invalidation. At its age limit the waiting access and the demand read
       both need the bank at E2, and the fixed 6-cycle path can't stall.
     - serious
     - An access that has waited 16 cycles drops ``m<i>_req_ready`` for one
       cycle and takes the bank when the bubble reaches E2. Micro-TLB and
       range hits read no bank.
     - ``+test=bank``
   * - 3
     - With ``m0_rsp_ready`` low, 16 hits to page P wait in the response
       buffer when P is invalidated. The slice reports done, the frame is
       reused, and the master then takes 16 stale translations. A bank read at
       E3 just before the clear also puts P back into the micro-TLB.
     - serious
     - A slice is done only when every response looked up before the clear
       has left its port. A bank result read before the clear never refills
       the micro-TLB. The interface states that a held ``rsp_ready`` delays
       completion.
     - ``+test=invalidate``, and the message model, which includes the
       response buffer
   * - 4
     - If every walk in flight is marked stale, a burst of 512 page
       invalidations to another context, one every 20 cycles, stops every walk
       for about 10,000 cycles and stalls all four ports.
     - serious
     - Only walks whose context and address the invalidation covers are
       marked. "Invalidate all" marks every walk.
     - ``+test=fragmented`` (invalidation burst to an unrelated context)
   * - 5
     - A walk result in the top's fill register waits for a busy bank while
       "invalidate all" clears the valid flops and completes. The fill then
       writes the old entry as valid.
     - serious
     - A walk result not yet written when a covering invalidation is applied
       is never written, wherever it waits: at the TCU, in the top's fill
       register, at the walk-cache write, at the slice's fill input or in the
       arbiter's queue.
     - ``+test=bank``, and the message model, which includes every fill
       queue
   * - 6
     - After a ``clk_tbu`` reset the top reuses walk ID 3 for page B+3, and the
       TCU's late response for page A under ID 3 installs A's frame for B+3.
     - serious
     - The TCU's side of the walk and invalidation interfaces and the master
       ports are in the ``clk_tbu`` reset domain, which the integration notes
       require. A response whose ID is not outstanding is dropped.
     - ``+test=tbu_reset`` and ``+test=cases``
   * - 7
     - ``rst_fab_n`` asserts one ``clk_fab`` cycle after an AHB write raised the
       crossing's request. Request, address and data clear after 2.0 ns, less
       than two ``clk_tbu`` cycles (2.35 ns), so the ``clk_tbu`` side may write
       zeros or a mix of old and new bits.
     - serious
     - The crossing's ``clk_fab`` half is not reset by ``rst_fab_n`` alone, so a
       transfer under way completes whole. The AHB slave holds its first
       access after the reset until the crossing is idle. A write cut by the
       reset may still land.
     - ``+test=fab_reset``
   * - 8
     - ``rst_tbu_n`` asserts two cycles after an invalidation was accepted. The
       reset empties the invalidation state in the top and the slices, no
       completion is ever sent, and the TCU hangs. Ready outputs that are
       plain registers with a synchronous reset also accept one transfer at
       the first edge of the reset.
     - serious
     - The invalidation is a held request whose ``inv_req_ready`` is its
       completion, so one cut by a reset is applied again after it. A port is
       in reset from the first edge at which its synchronized reset is
       asserted, and its ready is low from that edge.
     - ``+test=tbu_reset`` and ``+test=fab_reset``
   * - 9
     - The response buffer drops ready only when it is full, while up to six
       requests in E1 to E5 have no slot yet.
     - minor
     - A slot is reserved at acceptance, and ready is registered from the next
       count.
     - ``+test=invalidate``
   * - 10
     - The prefetch tracker lives in its macro with no valid bits, so the first
       request after reset reads a stale or unknown count, which can make
       ``walk_req_valid`` unknown after reset.
     - minor
     - 128 valid flops beside the macro, cleared by reset.
     - ``+test=xcheck`` in the four-state simulator (``make xcheck``)
   * - 11
     - The top's clock budget of 250 ps does not reach slice 3, about 440 um
       from the port, with the kit's default clock-wire estimate (about
       350 ps). The port's driving cell (25 ps) and the 5% derate were left
       out of the 595 ps cap.
     - serious
     - Trunk on M7 with a double-width, double-spacing rule and x16 buffers.
       Budget 25 + 190 + 280 = 495 ps, 520 ps with the derate. A trial clock
       tree of the slice follows the first synthesis.
     - Trial clock tree of the slice (``make cts-slice-trial``), see row 21,
       and the flat insertion delay of the routed block: 519.7 ps in r05 and
       558.6 ps in r06, against 595 ps
   * - 12
     - Two bank column pairs take 106.9 um of a 112 um slice, which leaves
       5.1 um for four 2 um halos and the core margin.
     - minor
     - The pinless backs abut and the outer backs sit on the core edge with no
       halo. The slice grew to about 116 x 156 um, then to about
       119 x 152 um after row 19. The floorplan generator now sizes it from
       the netlist, at 133.704 x 174.960 um with 33.41 um channels.
     - Floorplan check on the placed DEF of the slice (``make
       check-floorplan``, in CI) and of the top (``make check-floorplan-top``)
   * - 13
     - The locked cell counts are 52,000 for the slice and 26,000 for the top,
       twice the estimates, so the size check would pass a slice of 78,000
       cells.
     - minor
     - No change. The figure is a ceiling on an estimate, and synthesis
       settings alone (register keeping, scan, Vt mix, mapping) move the count
       by up to half, while a locked figure can't be corrected later. The
       planned size, the utilization check and the die-area goal added at RTL
       freeze hold the real size.
     - First synthesis: 34,839 cells in the slice at ``STREAM_TRACKERS`` = 4
       and 9,895 in the top (*Colfax-TBU plan*, Size). The planned slice size
       is corrected to about 35,000 cells
   * - 14
     - Page P is invalidated, but the entry of page P-3 describes a 16-page run
       that holds P. A prefetch lookup or the walk cache then fills P again
       from that run, with the old frame.
     - serious
     - A page invalidation reads the slots of all 16 pages of its 64 KB region
       and clears every entry of that context whose page or run covers the
       address. The walk cache also reads the region slot, and the stream
       trackers drop a covered run.
     - ``+test=invalidate``
   * - 15
     - During an invalidation scan, a slice has cleared its entry but the walk
       cache has not. A demand to the page misses in the slice, hits in the
       walk cache, and brings the old translation back.
     - serious
     - While an invalidation is open, every lookup it could cover misses at
       every level, the walk cache first. Walks sent after it arrived are
       answered from the new tables.
     - ``+test=invalidate``, and the message model, which covers the order of
       the levels
   * - 16
     - A demand joins a prefetch walk that waits in the top's walk queue, while
       the other slices keep sending demand walks. The prefetch walk, and the
       demand with it, wait forever.
     - serious
     - A prefetch slot that a demand joins is sent as demand. The walk queue
       serves the slices' demand walks in turn, and a prefetch walk that has
       waited 32 cycles is served as demand.
     - ``+test=bank``
   * - 17
     - The completion of an invalidation waits for a response that waits for a
       walk, and the TCU holds that walk back until the invalidation completes.
     - serious
     - Fixed in the specification: the TCU must answer walks from the updated
       tables while ``inv_req_valid`` is held. The interface and the
       integration notes say so, and the testbench's TCU model follows the
       rule.
     - ``+test=workload``, ``+test=invalidate`` and every other run with
       invalidations, and the deadlock check of the message model
   * - 18
     - A run entry translates only its own page. After page 0x100 filled a
       16-page run, a jump to 0x107 misses in the slice.
     - serious
     - Left open at first, because a second read per demand doubles the
       demand traffic in the banks (19 cycles through the walk cache in run
       r07). It missed the requirement that an entry maps a run, so the run
       slot was added: a copy of each run at its region's run slot in two
       banks, read beside the page slot in the same cycle (rows 26 to 34).
       The second read did not lower the throughput of the workload, the
       bank hammer or the invalidation burst (run r08 gives the figures
       before and after).
     - ``+test=cases`` requires 6 cycles for every page of runs of 2, 4, 8
       and 16 pages (``run_jump_latency_cycles``, 19 before, 6 in run r08)
   * - 19
     - The walk-cache SRAMs are turned by 90 degrees to fit the 32 um north
       strip. On a FinFET process their gates would then run across every
       other gate.
     - serious
     - Only R0, R180, MX and MY are legal for every SRAM, and the floorplan
       check enforces it. The north strip grows to 48 um to hold the macros
       upright.
     - Floorplan check on the placed DEF of both levels (macro orientation)
   * - 20
     - The 70% rule gives ``rst_tbu_n`` 823 ps outside the slice. The reset also
       gates ``m_req_ready`` without a register, and that output is due 590 ps
       before the edge, so the ready path needs the reset by about 300 ps and
       misses by about 500 ps.
     - serious
     - ``rst_tbu_n`` gets 300 ps outside the slice. The top must deliver the
       synchronized reset to all four slices within that, over about 500 um to
       slice 3.
     - Port budget check of the slice's sign-off configuration, and the flat
       timing script at the first full pass
   * - 21
     - The trial clock tree of the slice reaches its last clock pin at 282 ps
       with the derate, against 294 ps for the 280 ps share with the derate,
       and routing may add 21 ps. Slice 3's clock pin is now about 517 um from
       the port instead of 440 um.
     - minor
     - No change yet. The 75 ps margin above the top's 190 ps share covers the
       overrun. The split is revised with the top's trial tree before the
       floorplan is frozen.
     - Routed trees: 179 to 271 ps inside the slice against 294 ps, slice
       clock pins at 196 to 230 ps in r05 and then moved to 247 to 287 ps to
       meet the top's registers, flat maximum 558.6 ps (*Colfax-TBU plan*,
       Clock trees as built)
   * - 22
     - At 588 ps outside, the top's ``scan_out`` ports miss by up to 112 ps at
       the top's first placement, because the chains of slices 2 and 3 end
       far from the west edge.
     - minor
     - The scan ports get 150 ps outside in functional mode. The chain ends
       are ordinary flops whose values nobody reads while ``scan_en`` is low.
     - Port budget check of the top's sign-off configuration
   * - 23
     - An aged invalidation scan read drops ``m<i>_req_ready``, but when the
       bubble reaches E2 a fill that has not aged takes the bank, because
       fills rank above invalidation reads. While misses keep fills coming
       this repeats, and the scan's wait has no bound (54 to 61 cycles on a
       slice testbench run with fills and page invalidations on one hammered
       bank).
     - serious
     - An aged access ranks above every access that has not aged. The order
       is demand, aged access (fill, then invalidation read, then prefetch),
       fill, invalidation read, prefetch. The scan's worst wait on the same
       test fell to 19 cycles, and a page invalidation under a one-bank
       hammer is bounded by 200 cycles.
     - Bank-pipeline model, and ``+test=bank`` (page invalidations under the
       hammer with fills complete within 200 cycles). The bench check was not
       seen to fail on the old order, for the reason given in the
       verification plan
   * - 24
     - With the walk cache at the centre of the north strip, about 820 nets
       between the slices, the walk queue and the north pins must cross the
       macros, where only M6 and the strip's two 3 um bands are free. The
       global route of r05 overflowed by 14,599.
     - serious
     - The walk-cache pair stands at the strip's east end against the north
       edge, with the walk and invalidation pins beside it. The overflow fell
       to 2, which detailed routing cleared.
     - Global route of the top (r05), and the floorplan check of the top
       (macro sites and pin sides)
   * - 25
     - The clock trunk was planned on M7, but M7 is a vertical layer in this
       kit, so a trunk running east from the west edge can't stay on it.
     - minor
     - The double-width, double-spacing rule applies to M6 and M7. In r05
       70% of the trunk was on M6 and 19% on M7, and the insertion cap still
       holds.
     - Flat insertion delay of the routed block (row 11)
   * - 26
     - A demand to page 0x10A of a 16-page run reads the run slot four
       cycles before a page invalidation of 0x105 starts. Its result reaches
       E5 after the start and teaches a stream tracker the old run, and a
       later prefetch of 0x10B writes the old frame back after the
       completion. A tracker's run fill queued before the start could land
       after the scan in the same way.
     - serious
     - Already so in the RTL, now stated in the plan: no bank result read
       while the invalidation is open teaches a tracker, the start clears
       the trackers' runs of its context, and it drops a run fill that is not
       yet granted.
     - ``+test=invalidate`` (a page inside a 16-page run invalidated while a
       stream prefetches through the run towards it, new frames required
       after the completion)
   * - 27
     - The plan did not say whether a micro-TLB entry filled from a run hit,
       or a page entry written from a tracker's run, is covered by a page
       invalidation of another page of the run.
     - moderate
     - The micro-TLB clears every entry in the region and context of a page
       invalidation, and an entry written from a tracker's run keeps RUN, so
       the scan covers it through the run. Both stated in the plan.
     - ``+test=cases`` (runs of 2, 4 and 8 pages given new frames under a
       page invalidation of one page, at a moving offset)
   * - 28
     - Two fills of one region could interleave their three writes, leaving
       run A in one bank of the run slot and run B in the other, so that
       some pages of the run filled last miss.
     - minor
     - Already so in the RTL, now stated in the plan: the next fill is loaded
       only after the last write of the one before, and a tracker's run fill
       writes a page slot only.
     - Bank-pipeline model (two fills of one region), ``+test=cases`` (two
       runs in one region)
   * - 29
     - The interface promised a hit until "another page" took an entry's
       slot. A run slot is also a page slot of pages in other regions, so a
       correct miss after a run displaced a page looked like a fault to a
       verifier reading the interface.
     - moderate
     - The interface promises a hit until another entry is written to a slot
       that the page or run uses, and refers to the plan for the slots.
     - ``+test=cases`` (the reference model places page and run slots as the
       plan does)
   * - 30
     - With the pair of banks taken from bit 2 of the set, each set held a
       run slot in one pair only, so runs could reach 16 MB and not the
       64 MB that the plan claimed.
     - minor
     - The pair is taken from ``VPN[4]``, which gives 512 run slots (32 MB
       of runs). The plan gives the reach with the page slot that each run
       also keeps (about 340 runs of 16 pages, 21 MB).
     - Plan (Runs)
   * - 31
     - A demand walk that is outstanding and covered by a page invalidation
       walks again after its stale fill, and the invalidation must wait for
       that response too, which the 200-cycle bound did not count.
     - moderate
     - The bound is stated for responses that hit or whose walks are not
       covered, and the plan says that a covered walk adds the TCU's
       latency.
     - ``+test=bank`` (the bound under the hammer, hits only)
   * - 32
     - The interface said that lookups other than the covered ones are
       served as usual while an invalidation is open, but the slice forces
       every lookup of the invalidation's 64 KB region and context to miss.
     - minor
     - The interface lists which lookups miss for each operation.
     - ``+test=invalidate``
   * - 33
     - Two reads of one demand in the same bank, and the aged-access bubble
       when one demand reads two banks, were worked through and hold: the
       run read goes to ``{pair, b[0] ^ (b[1] == pair)}``, which always
       differs from the page's bank ``b``, and a bubble frees every bank.
     - none
     - No change.
     - Bank-pipeline model, ``+test=bank``
   * - 34
     - With the demand reading two banks, a context invalidation's scan of a
       hammered bank advanced only at the aged bubbles, about one set every
       18 cycles, and had not finished its 256 sets after 2,000 cycles. The
       demands that it blocked still read the banks although they were
       forced to miss.
     - serious
     - A demand lookup that the open invalidation could cover reads no bank,
       so the scan takes those cycles.
     - ``+test=invalidate`` (failed on the first RTL of the run slot,
       passes since)
   * - 35
     - Each SRAM is clocked through a clock gate enabled by the macro's own
       enable. Worked through: read data used one or more cycles after its
       read, back-to-back reads and writes, the prefetch tracker's held
       write after a check, the walk cache's read of the high macro alone
       in a scan, a glitch on a combinational enable, scan shift and
       capture, the first access after reset, and the enable's setup at a
       gate hung one leaf buffer ahead of the macro's pin. All hold: a macro
       still samples exactly where its enable was high, no data is read
       after a cycle whose enable was low, and the tightest enable (walk
       cache) has 530 ps of slack at synthesis.
     - none
     - No change.
     - Every bench run and ``make xcheck``; the gates' enables in sign-off
       timing at both levels
   * - 36
     - Registers removed or left without reset: every reader of an unreset
       field is gated by its stage's valid bit, the range table's and miss
       table's copies equal the E0 request and the invalidation register in
       every cycle (the miss table's differ only in the cycle after a reset
       edge, where nothing reads them), and the prefetch tracker's index and
       shortened tag still fix the page and context for every
       ``STREAM_TRACKERS`` from 4 to 12.
     - none
     - No change. A two-state comparison of the RTL before and after, from
       random register contents, run once for this review and not kept in
       the project, differed at no output in the bench's runs at 4, 5 and 12
       trackers.
     - Every bench run and ``make xcheck``
   * - 37
     - At 1000 MHz the synchronized reset gates ``m<i>_req_ready`` without a
       register, and the top has 1000 - 35 - 451 = 514 ps from the
       synchronizer's clock to ``m3_req_ready``. The estimate was about 230 ps
       across the top, 250 ps in the slice and 60 ps at the port, 70 ps
       short. At global route on release 1.1's slice (r16) the path met by
       50 ps, since that slice takes 159 ps, but the reset reached slice 3's
       pin 299 ps after the mean clock edge, against the grade's slice budget
       of 200 ps.
     - serious
     - The reset reaches each slice through a register stage of its own,
       placed north of the slice's pin, cleared by the synchronized reset and
       released on the next edge, in both grades. The grade's slice budgets
       are derived in the plan (460 ps in, 511 ps out, 200 ps for the reset).
     - ``+test=tbu_reset`` at both periods; the reset paths in the top's
       layout timing at 1.0 ns (r17); the release run r18: at global route
       of the grade's final top, slice 3's stage reaches ``m3_req_ready``
       with +107.6 ps (r16: +50.3 ps), and the tops of both grades give
       SIGNOFF PASS with the release bars
   * - 38
     - The top's worst path of release 1.1, from ``inv_req_valid`` through
       four hold buffers to a clock gate's enable, takes 454 ps inside the
       top, where the TCU inputs leave 420 ps at 1000 MHz. The hold padding
       comes from the layout flow's 40 ps early minimum delay on those
       inputs, which does not shrink with the period.
     - minor
     - Judged at placement and global route at 1.0 ns (r16): with the flow's
       repair at the grade's period, the worst TCU input path met with
       2.7 ps (``walk_req_ready`` into the walk queue) and ``inv_req_valid``
       with 37 ps, so no change was made.
     - The TCU input paths in the top's layout timing at 1.0 ns (r16, r17);
       the release run r18: +27.5 ps at global route of the grade's final
       top (``walk_req_ready`` into the walk queue), and the top of the
       grade gives SIGNOFF PASS with the release bars
   * - 39
     - The first structure for row 37, a copy of the synchronizer's second
       stage beside each slice fed from its first stage, kept every reset
       edge but let the first stage feed five flops, which the crossing
       check of sign-off fails, and which would also let a metastable first
       stage release the slices on different edges. With stages fed from the
       synchronized reset, a slice's registers leave reset two cycles after
       the top's own, and the master ports can take their first transfer at
       the sixth edge after the release instead of the fifth. A configuration
       access could then reach a slice still in reset: after a reset shorter
       than the interface's 16-cycle minimum, a request raised in the reset's
       first nanoseconds started at the top's first working edge, the slice
       lost its one-cycle ``cfg_valid``, and the bus waited for ever (up to
       24% of resets of 3 ns in a simulation of the top run for this review,
       none at 6 ns or more).
     - serious
     - Stages fed from the synchronized reset. The register block starts an
       access only once its ``TBU_RUN`` register is set, a cycle after its
       own reset, so ``cfg_valid`` reaches a slice no earlier than its first
       working edge. Fills answer the slice's own walks, and an invalidation
       is held until every slice has answered. The interface states the
       master ports' extra edge.
     - Sign-off crossings at both grades; ``+test=tbu_reset``,
       ``+test=registers`` and ``+test=invalidate`` at both periods; the unit bench ``unit-eco-regs``
       (resets of 1 to 8 ns with an AHB write raised inside, 580 trials at
       both periods), which passes on the RTL and fails on a copy without
       the wait (``unit-eco-regs-bad``)
   * - 40
     - Range entry 0 is valid with base 0 and frame 0x0003FFF in context 5,
       and software writes its frame as 0x0004000 under traffic. The stored
       offset (frame minus base) is recomputed in two halves on the two edges
       after the write, and the hit decided at E1 selects the offset at E2. A
       request accepted in the cycle of the write is compared against the new
       fields and reads the new low half with the old high half: VPN 0x10
       returns frame 0x10, where only 0x400F (old) or 0x4010 (new) are
       allowed. A write of the base does the same. The range run cleared the
       valid bit before each rewrite, so it never met the case. Releases 1.0
       to 1.2 have it.
     - serious
     - ECO 1 on the released layouts of both grades: ``m<i>_req_ready`` is
       low in the cycle in which a range write takes effect, so no lookup is
       compared while an offset is half written (a NOR2, a NAND2 and an AND2
       on the slice's ready). Loading both halves on one edge passes every
       bench run but adds the high half's 14-stage carry chain to the low
       half's, 579 ps over the period at 1000 MHz at global route. Holding
       the hit low in that cycle sends the lookup to the page tables, which
       the reference model and the range run reject for a page that both
       entries cover.
     - ``+test=range_live`` (added by ECO 1's bench patch; fails on the
       released RTL with frame 0x10 for VPN 0x10, passes on the ECO'd RTL
       and layout at both periods), also run inside ``+test=range``
   * - 41
     - A context invalidation's bank scan reads set s of bank 1 in cycle g,
       a fill of another context's page Q is granted into the same set in
       g+1, and the scan's clear three cycles later removes Q's new entry.
       Q then answers in 9 cycles from its walk slot, and is walked again
       once the slot is reused. Translations stay correct.
     - minor
     - Erratum of releases 1.0 to 1.3, fixed in the RTL of release 1.4. A
       write granted into a set after the scan read it cancels the scan's
       pending clear of that set, about 12 gates a bank (48 a slice), more
       than an ECO on the released layouts takes. An entry that the scan
       found covered is still cleared unless that newer write replaced it.
     - ``+test=invalidate`` answers a held walk of another context at 48
       consecutive offsets into a context scan and requires a 6-cycle hit
       with one walk (fails at offset 61 on release 1.3's RTL).
       ``unit-eco-scan-fill`` passes, and fails on release 1.3's RTL (one of
       nine offsets); its bad case with the fill four cycles early does not
       reach it
   * - 42
     - CPFI counts a prefetch when it is loaded into the request register,
       and an invalidation's start then drops it before its lookup, so CPFI
       reads more than the prefetch lookups issued.
     - minor
     - Erratum of releases 1.0 to 1.3, fixed in the RTL of release 1.4. CPFI
       counts a prefetch at its bank grant, a rewire in the RTL, so a lookup
       that misses and finds no walk slot and a run fill still count. ECO 1
       left it out because the grant's net in each grade's netlist was not
       traced, so the change could not be made and proved on the released
       layouts.
     - ``unit-eco-prefetch-count`` passes, and fails on release 1.3's RTL (7
       of 12 offsets)
   * - 43
     - A new stream's first page at E1 in the start cycle of a context or
       page invalidation allocates no tracker, so the stream starts one page
       late and two prefetch walks are missing.
     - minor
     - Erratum of releases 1.0 to 1.3, fixed in the RTL of release 1.4. Only
       the start of "invalidate all", which frees every tracker and leaves
       the replacement pointer, blocks allocation, about three gates, left
       out of ECO 1 for the reason of row 42. A tracker taken in the start
       cycle of an invalidation of its own context forgets any run, as
       every tracker of that context does, and learns none while the
       invalidation is open. The interface now states which streams
       "invalidate all" ends.
     - ``+test=cases`` starts a stream on every port 6 edges before to 9
       after the edge at which ``inv_req_valid`` is first sampled high, for
       all three operations (fails at offset 1 for context and page on
       release 1.3's RTL).
       ``unit-eco-stream-start`` passes, and fails on release 1.3's RTL for
       context and page invalidations (A+1 walks only A+1, three prefetch
       walks instead of five)
   * - 44
     - With the top's RTL unchanged, the derivative's top netlist
       instantiates ``tbu_slice`` four times, the name of release 1.3's
       133.704 x 174.960 um macro, so a chip holding both units would have
       two different macros of one name. The bench instantiates
       ``colfax_tbu`` with 4-tracker slices, so a sustained run with
       ``+streams=12`` runs 12 streams on 4 trackers (0.375 in the
       fragmented run).
     - serious
     - The derivative's sources are derived by make from ECO 1's patched
       copy (``gpu/derive.py``): the slice and top become ``tbu_slice_gpu``
       and ``colfax_tbu_gpu``, and the slice's ``STREAM_TRACKERS`` default
       is 12. The bench instantiates the top named by its define
       ``TBU_TOP`` and sizes the reference model's trackers by
       ``TBU_STREAM_TRACKERS``. The top takes no tracker-count parameter to
       pass down: an override in the top's RTL is an override in the slice
       level's bench, which holds the top, and the sign-off's design check
       refuses it (``bench/parameters``, 4 overrides, seen on the released
       slice in a trial).
     - Derivative's top netlist, slice LEF and GDS hold no ``tbu_slice``
       cell or structure (record r20); ``+test=workload`` on the derivative
       prints its tracker count
   * - 45
     - The floorplan generator sizes the core from the synthesized cells
       with scan flops plus 4%, its tap estimate and the macros, at 53%. On
       release 1.3's netlist that gives 22,980 um\ :sup:`2`, which the
       routed 12,364 um\ :sup:`2` fills to 53.8%, because routing adds
       8.6% over the synthesized cells with scan flops. The derivative
       would route to about 53.9%, outside 51.0 to 53.0%, and the die-area
       goal would then freeze that outline.
     - serious
     - The derivative's outline is sized from release 1.3's measured layout
       growth (8.6%) and placed taps (0.38% of the core) for 52.5%:
       139.428 x 185.760 um.
     - Routed utilization of the derivative slice by the floorplan check
       and by the sign-off (record r20); the derivation in *Colfax-TBU
       plan*, "GPU derivative"
   * - 46
     - One added line near the bench's top instance shifts ECO 1's bench
       hunk, and make refuses a patch that applies with an offset, so make
       could no longer build the ECO levels.
     - minor
     - The bench's plumbing changes lines in place above the hunks, and the
       defaults sit in the bench package and the model.
     - ``make eco-src`` (CI's first step); the ECO levels rebuilt to r19's
       DEFs from the derivative's commit (record r20)
   * - 47
     - A slice that keeps its width and grows only south needs 188.1 um of
       height, and the top becomes 2.36:1.
     - minor
     - The slice grows in both directions as the generator solves for the
       2.5:1 top (139.428 x 185.760 um), and the bank channels widen from
       33.41 to 36.27 um.
     - Aspect of the derivative top by the floorplan check: 2.478
   * - 48
     - The plan named the input register as the start of the stride
       detector's critical path. The path starts at the E1 registers
       (``d1_vpn``, ``d1_vpn_next``, ``d1_vpn_prev``, ``d1_ctx``) and ends
       at a tracker's clock-gate enable, about 540 ps with the gate, and 12
       trackers add about 50 ps.
     - minor
     - The E1 registers are named. A tracker timing fix is made only when
       placed timing shows a failing path, and none did.
     - Worst paths by class of the derivative slice after placement and
       at global route (``make path-classes GRADE=gpu``, record r20)
   * - 49
     - One port plays four streams over 16-page runs, 16 requests per page,
       picking one at random in every cycle. Streams A and C are in one
       context, and C starts at A's first page XOR ``m << 18 ^ m << 26``
       (``m`` from 1 to 255), so ``VPN[25:18]`` and ``VPN[33:26]`` cancel in
       the set hash and in the walk cache's page and region slots. Each
       stream's prefetched page entries and run copies, and its tracker's run
       fills, are overwritten by the other before its demand arrives. A
       demand that misses in the banks walks even when its page lies in the
       run that its tracker has learned, because that run serves prefetches
       only. About one page in three waits for a walk, every later response
       of the port waits behind it, and the port gives 0.57 to 0.62
       translations per cycle (0.38 to 0.47 with twelve trackers and three
       such pairs). Twelve random 16 MB-aligned streams per port on twelve
       trackers met it by chance: one port fell to 0.58 in one of eight
       seeds.
     - serious
     - A demand page that trains a tracker and lies in the tracker's learned
       run hits at E1 from that run, with the fixed latency, while it still
       reads its bank slots. Each tracker keeps one flag for its last page
       lying in its run, set by a learn and kept by each step that stays in
       the run. The hit and the tracker number are registered at E2, where
       the run's frame is spliced with the page's low bits and loaded into
       the range table's E3 registers. The micro-TLB's frame moves into the
       range table's E2 and E3 registers too, so the slice has 65 flops fewer
       and its synthesized area falls by 4.7 um\ :sup:`2` at 850 MHz and by
       13.5 um\ :sup:`2` at 1000 MHz. The derivative's grows by
       47.1 um\ :sup:`2`, for its twelve-way frame selection.
     - ``+test=workload``, streams on shared slots
       (``translations_per_cycle_shared_slots``, fails below 0.9): 0.572 at
       1.176 ns, 0.590 at 1.0 ns and 0.380 with twelve trackers on release
       1.3's RTL, 0.962, 0.940 and 0.906 with the fix
   * - 50
     - The synchronized resets are cleared asynchronously and fall at any
       point of a cycle. In the register block ``rst_fab_n`` was a term of
       ``cross_launch``, which loads the crossing's request and its 43 held
       bits, none of which it resets in a reset of ``clk_fab`` alone. A fall
       a few tens of ps before the launch edge reaches those flops on
       different sides of the edge, and the ``clk_tbu`` half starts an access
       made of two transfers. Likewise ``rst_tbu_n`` in ``answer_reset``
       could set ``tbu_ack`` without ``tbu_error`` and ``tbu_rdata``, and a
       read waiting for its slice ended OKAY with the previous read's data.
     - serious
     - The launch and the answer are decided from registers alone:
       ``cross_launch`` and the address phase lose the reset term, the held
       address phase has no reset, and the answer takes ``tbu_run`` in place
       of ``rst_tbu_n``. The crossing inventory states the rule for every
       asynchronously asserted reset.
     - ``make units`` (``unit-regs-edge``: six copies of the register block,
       the reset reaching each flop before or after the edge; fails on the
       earlier RTL with a mixed request and an OKAY without its answer)
   * - 51
     - Row 49's run with twelve streams on twelve trackers gave 0.891 in seed
       8 of seeds 1 to 24, and with every stream paired on shared slots and
       the workload's invalidations the lowest port fell below 0.9 in 5 of 24
       single draws (lowest 0.868). Demand pages went to the TCU where a run hit
       should have answered them, while the partner stream held the page's
       main-TLB slot. Learning was off while any invalidation was open, and a
       context invalidation of another context is open for 500 to 1,500
       cycles. The start of any invalidation dropped every tracker's run hit
       in its cycle. Each demand bank hit on a tracker's own run learned that
       run again, which blocked the tracker's run hit in the next cycle. The
       first page of each new run relied on its prefetched main-TLB and
       walk-cache slots, which the partner stream's first page takes, because
       the tracker learned the new run only once its stream had entered it.
       And a page invalidation of a stream's context cleared every run of
       that context.
     - serious
     - A run is learned unless the open invalidation covers the entry. A run
       hit is dropped only by the start of an invalidation that clears that
       run. A tracker that already holds a run of the learned size over its
       last page learns nothing. In the derivative (``RUN_AHEAD``) each
       tracker also keeps the run ahead of its stream, which the fill of its
       own prefetch walk teaches, so the first page of the next run hits from
       the tracker, and the start of a page invalidation clears only the runs
       of its context in the page's aligned 64 KB region. The four-tracker
       slice keeps one run a tracker: the run ahead costs 265 um\ :sup:`2`
       (2.4%) there at synthesis, its locked outline routes at 52.93% of the
       53.0% goal, and at four trackers the target holds without it.
     - ``+test=paired``, 16 draws in each of seeds 1 to 24 (record r23):
       twelve trackers give at least 0.984, and on the RTL without the run
       ahead every seed fails (lowest 0.859); four trackers give at least
       0.921 and 0.919 (1.176 and 1.0 ns). ``+test=workload`` over the same
       seeds: at twelve trackers at least 0.988 on shared slots and 0.975
       under another context's invalidations, at four at least 0.953 and
       0.948, and 0.934 and 0.933. ``+test=cases``, the trackers' runs:
       a run learned from its fill answers the next page on every tracker
       once its slots are taken, runs of 2 pages on every tracker, and each
       tracker's runs under new frames. ``make units`` (``unit-run-known``) drives the
       single runs of twelve trackers alone
   * - 52
     - The 1000 MHz top's GDS held a 14 nm M3 gap at (395.540, 178.224) um,
       between the end of a top-level wire and slice 2's grid via pad, which
       reaches 17 nm past the slice's north edge; the slice's LEF, clipped to
       its outline, does not show that metal. The sign-off command's DRC
       passed it: its deck drops M1 to M3 spacing markers that touch an edge
       of 36 nm or less, and a whole run reads a fifth of the die's windows.
       The tops also held eight 24 nm M4 gaps at each grade between the walk
       cache grid's via pads and the east SRAM's pins.
     - serious
     - The slices' metal beyond their outline becomes routing obstructions
       before the top's global route, and the grid's supply vias beside the
       SRAMs' pins are removed (*Colfax-TBU plan*, Metal at the slices'
       edges and the walk cache's pins). The project's own check
       ``metal_gaps`` measures every level's spacing on M1 to M9 whole; the
       sign-off command's shortfall stands in ``signoff/pending``.
     - ``make signoff-own`` (``metal_gaps_slice``, ``metal_gaps_top``) at
       each grade and the derivative, no gap (record r24);
       ``make own-bad-metal_gaps`` fails on the bad layout
