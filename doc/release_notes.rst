Colfax-TBU release notes
========================

Colfax-TBU is a translation buffer unit for a GPU and display SoC. It
translates the 48-bit virtual addresses of four streaming masters into 40-bit
physical ones, one hardened slice ``tbu_slice`` for each master, under a top
``colfax_tbu`` that walks the page tables through the translation control unit
and holds the AHB-Lite register port. It is built on ASAP7 in two speed grades, 850 MHz and (from release 1.2)
1000 MHz, each as one hard macro of 567.054 x 227.340 um that holds four copies of the 133.704 x
174.960 um slice.

Each release is named by its commit on the main branch, and by the commit
and run that built its layout and views.

==========  ================================  =============================  ===================================
Release     Commit                            Layout and sign-off built      Views built
                                              from
==========  ================================  =============================  ===================================
1.3         0ecb06c                           479fc51 (run r19), release     run r19, ``make handoff`` and
                                              bars in the same run, both     ``make handoff-check-bad`` for both
                                              grades, ECO levels             grades, the clone at 5047d0e
1.2         549c832                           5351830 (run r18), release     run r18, ``make handoff`` and
                                              bars in the same run, both     ``make handoff-check-bad`` for both
                                              grades                         grades
1.1         b83d50f                           74ca4a7 (run r15), release     run r15, ``make handoff`` and
                                              bars in the same run           ``make handoff-check-bad``
1.0.1       b65ad1c                           419bcc4 (run r12), the same    run r12, ``make handoff`` and
                                              layout as r09                  ``make handoff-check-bad``
1.0         d2ef6cf                           96eb31f (run r09); release     run r09's build, ``make handoff``
                                              bars on that build (run r10)   at 7baff83
==========  ================================  =============================  ===================================

Release 1.4 (in progress)
--------------------------

Release 1.4 is a new RTL revision, laid out anew at both speed grades (run
r22) and in the GPU derivative (run r23). Its RTL holds ECO 1's fix and mends rows 41 to
43 and 49 to 51 of the design review. ``make handoff`` and ``make
handoff-check-bad`` ran on its layouts of both grades (run r24). It is not released
yet: the release bars have not been run on it.

What changes at the ports:

* A demand page that lies in the run learned by its stream's tracker hits
  with the fixed latency, even when other streams have taken its slots in the
  main TLB (row 49). Trackers keep learning while an invalidation of another
  context or region is open, keep their run hits at its start, and no longer
  learn their own run again (row 51). Streams whose pages share every slot
  now sustain at least 0.948 translations per cycle at four trackers over 24
  seeds, against 0.57 to 0.62 in release 1.3.
* In the GPU derivative each tracker also keeps the run ahead of its stream,
  so the first page of the next run hits from the tracker, and a page
  invalidation clears only the runs that it covers (row 51). With every
  stream paired on shared slots and the workload's invalidations, its ports
  sustain at least 0.984 translations per cycle over 24 seeds of 16 draws,
  against 0.859 without the run ahead.
* A reset of one clock domain, asserted at any point of a cycle, can no
  longer launch a register access made of two transfers, nor end a read with
  OKAY and stale data (row 50).
* A fill written into a set after a context scan read it stays cached
  (row 41), CPFI no longer counts a prefetch that an invalidation's start
  dropped (row 42), and a stream that starts at a context or page
  invalidation's start keeps its tracker (row 43).

Every cycle figure of the interface is kept, and the outlines and pins of
both grades are release 1.3's. The 1000 MHz slice and top take a hold ECO on
their routed databases as a step of the final stage. The derivative's
outline follows its measured rule on the new netlist (143.532 x 192.240 um
slice, 606.420 x 244.620 um top).

The tops of both grades and of the derivative were laid out again in run
r24, with routing obstructions for the slices' metal beyond their outlines
and without the walk-cache grid's vias beside the SRAMs' pins, so that their
GDS keeps the kit's spacing rules there (*Colfax-TBU plan*, Metal at the
slices' edges and the walk cache's pins). The project's metal-gap check
measures every level whole, where the sign-off command's DRC can't judge
such gaps. The layouts of releases 1.0 to 1.3 were not measured by it.

Release 1.3
-----------

Release 1.3 is ECO 1 on the released layouts of release 1.2, at both speed
grades. It fixes the range-table field write of *Colfax-TBU design review*,
row 40, which releases 1.0 to 1.2 all have. The released RTL, bench and
reference model stay as they are, and ``make layout`` still gives release
1.2's routed DEFs byte for byte. The fix and the new bench run are patches in
``eco/``, which make applies to a copy of the sources under the build folder.
The ECO's stages (``flow/eco.mk``) change a copy of each grade's routed slice:
three cells on the slice's ``m_req_ready``, placed in free sites, with only
the touched nets routed again. The top is not laid out again; it takes the
ECO'd slice's views, and its GDS merges the ECO'd slice in. The ECO levels are
signed off as ``tbu_slice_eco1`` and ``colfax_tbu_eco1`` (850 MHz) and
``tbu_slice_1000_eco1`` and ``colfax_tbu_1000_eco1`` (1000 MHz), each with its
grade's locked limits and goals and a ``[frozen]`` table whose start is the
released layout. Run r19 built and signed off the release.

What changes at the ports: ``m<i>_req_ready`` is low for one cycle at each
write to a range entry of slice ``i``, and requests before that cycle see the
entry as it was, later ones the entry as written (*Colfax-TBU interface*,
Register port). Every pin, the outline, the clock tree and every placed cell
stay as in release 1.2, and the slice's LEF is release 1.2's byte for byte.
*Colfax-TBU integration notes*, ECO 1, say which views replace which.

Errata
~~~~~~

==========  ======  ===================================================  ==============================
Row         Since   Fault                                                State
==========  ======  ===================================================  ==============================
40          1.0     A request accepted in the cycle of a range-table     Fixed by ECO 1 in 1.3
                    field write can take a frame that belongs to
                    neither the old nor the new entry
41          1.0     A context invalidation's bank scan can clear a       Open in 1.3, fixed in the RTL
                    newer fill of another context in the set it          of release 1.4
                    scanned, which then answers in 9 cycles or is
                    walked again
42          1.0     CPFI counts a prefetch that an invalidation's        Open in 1.3, fixed in the RTL
                    start drops before its lookup                        of release 1.4
43          1.0     A stream whose first page meets the start of a       Open in 1.3, fixed in the RTL
                    context or page invalidation gets no tracker and     of release 1.4
                    starts one page late
==========  ======  ===================================================  ==============================

Rows 41 to 43 cost performance or a counter's accuracy, never a wrong
translation. They are left out of ECO 1 because row 41 takes about 48 gates a
slice, and rows 42 and 43 need nets of the released netlists that were not
traced in this release. Release 1.4, the next RTL revision, fixes all three
in the RTL, as the design review describes. Their unit benches (``make
unit-eco-rows``) pass on its RTL and still fail on the RTL of release 1.3,
and the bench runs ``invalidate`` (row 41) and ``cases`` (row 43) fail on
release 1.3's RTL and pass on release 1.4's at both periods.

Run r19 built the release from a fresh clone of commit 479fc51 with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt release
1.2's layouts of both grades, equal to r18's routed DEFs byte for byte, applied
ECO 1, signed off the four ECO levels with the release bars (SIGNOFF PASS at
each) and ran the own checks at each grade. ``make handoff`` and ``make
handoff-check-bad`` then ran on the ECO'd views of both grades, with the clone
moved on to 5047d0e. r18's sign-off of the released levels stands.

====================================  ====================  ====================  ====================  ====================
Figure                                1.2, 850 MHz (r18)    1.3, 850 MHz (r19)    1.2, 1000 MHz (r18)   1.3, 1000 MHz (r19)
====================================  ====================  ====================  ====================  ====================
Slice cells added, removed, moved     n/a                   3, 0, 0               n/a                   3, 0, 0
Slice nets routed again               n/a                   7                     n/a                   8
Slice standard-cell area              6,296.6 um2           6,296.9 um2           6,324.9 um2           6,325.2 um2
Slice utilization, routed             52.86%                52.86%                52.98%                52.98%
Slice setup / hold                    +53.1 / +12.3 ps      +52.7 / +11.1 ps      +16.9 / +10.6 ps      +17.0 / +10.5 ps
Top standard-cell area                2,473.5 um2           2,473.5 um2           2,354.0 um2           2,354.0 um2
Top setup / hold                      +69.0 / +9.4 ps       +69.0 / +9.4 ps       +28.1 / +9.5 ps       +28.1 / +9.5 ps
Flat setup / hold                     +74.4 / +2.8 ps       +73.3 / +2.8 ps       +32.9 / +9.5 ps       +25.6 / +9.5 ps
Flat insertion delay                  477.5 ps              477.5 ps              483.3 ps              483.3 ps
Slice power / block power             24.22 / 103.22 mW     24.22 / 103.22 mW     29.39 / 125.04 mW     29.39 / 125.04 mW
Throughput, lowest port               0.996                 0.996                 0.989                 0.989
====================================  ====================  ====================  ====================  ====================

The 1000 MHz flat setup moved only because its port budgets count from
another register's clock pin near the mean arrival; the path's own delay is
unchanged (run r19).

Not checked in 1.3
~~~~~~~~~~~~~~~~~~

* Rows 41 to 43 of the design review are shown and not fixed in 1.3
  (Errata above).
* The ECO top's DEF is the released database written again, and differs
  from release 1.2's only in the writer's comment line. The sign-off's frozen
  check refuses a start that is the final layout itself, so the top's frozen
  keeps are proved against release 1.2's DEF through that copy.
* The three offset-fix attempts that were not taken (both halves on one
  edge, the range table missing for one cycle) were judged at global route or
  on the bench only, and are recorded in run r19.
* The sign-off's mutant check on the ECO levels runs the patched bench, and
  every level is over both bars. The survivors are known ones: at both slices
  an aged prefetch's bubble claim and a tracker learning at the run-slot
  write, at both tops bit 31 of CPFI stuck at 0, and at the 1000 MHz top the
  learned context's bit 4, which the unit bench of ``make unit-learn``
  catches (*Colfax-TBU verification plan*).
* The 850 MHz top's 173.6 um2 of extra repair buffers over release 1.1 were
  traced (run r19) but not removed, since the top is frozen in this release.
* Timing through the SRAMs rests on their typical-only Liberty, and power
  and IR drop on their stated power. These figures are estimates.

Release 1.2
-----------

Release 1.2 adds a second speed grade: ``clk_tbu`` at 1000 MHz (1.000 ns)
beside the 850 MHz grade of the earlier releases, built from the same RTL in
the same outlines, with every pin, macro, clock name, mode and cycle figure
kept. The 1000 MHz grade is signed off as ``tbu_slice_1000`` and
``colfax_tbu_1000``, and its results and views lie under
``build/grade_1000``. *Colfax-TBU integration notes*, Speed grades, say how
to pick a grade's views and which figures differ. The testbench and the
reference model are locked and unchanged, and the grade's bench runs set the
bench's ``period_ns`` to 1.0.

Run r18 built the release from a fresh clone of commit 5351830 with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release``, which lays out
both grades and signs off the slice and the top of each with the release
bars, and runs the project's own checks at each grade. ``make handoff`` and
``make handoff-check-bad`` then ran on that build for both grades, with the
clone moved on to commit cb51a38, which changes neither the layout nor a
sign-off verdict (run r18). A first
release run, from 84a6f25, had failed the record check at the 850 MHz top on
its cell area alone, since ``runs/signoff.csv`` still held release 1.1's;
5351830 renews those figures and changes nothing else.

The RTL changes of the release go into both grades (*Colfax-TBU design
review*, rows 37 to 39):

* The reset that gates ``m<i>_req_ready`` reaches each slice through a
  register stage of its own, placed in the row north of the slice's pin,
  cleared by the synchronized reset and released one edge later. At 1000 MHz
  the synchronizer in the west end could not reach slice 3 within the
  grade's budget. The master ports take their first transfer one edge later
  after a reset than in 1.1 (*Colfax-TBU interface*, Clocks and resets).
* The register block starts an access only once ``STATUS.TBU_RUN`` is set,
  so a slice in its last reset cycle can't lose a configuration write.

With the RTL changed, the 850 MHz top was laid out again. The 850 MHz slice
routes to release 1.1's DEF byte for byte (d12f3d364f9a), since the slice's
RTL and layout settings at that grade did not change. The settings that
differ between the grades are read from ``flow/grade_850.mk`` and
``flow/grade_1000.mk``, each with its reason, and from
``constraints/grade_850.sdc`` and ``constraints/grade_1000.sdc``, which state
the period once.

What limited the 1000 MHz grade, and what each fix gave, is in runs r16 to
r18: the walk request's clock gate in the slice (its SLVT cell where the
enable misses), hold padding behind the slice's inputs from the top's own
signals (now counted from 20 ps after the clock edge), the top's setup margin
in repair, and the reset of row 14 of the plan review.

=====================================  ===================  ===================  ===================
Figure                                 Release 1.1 (r15)    1.2, 850 MHz (r18)   1.2, 1000 MHz (r18)
=====================================  ===================  ===================  ===================
Slice utilization, routed              52.86%               52.86%               52.98%
Slice standard-cell area               6,296.6 um2          6,296.6 um2          6,324.9 um2
Top standard-cell area                 2,299.8 um2          2,473.5 um2          2,354.0 um2
Slice power, streaming workload        24.22 mW             24.22 mW             29.39 mW
Block power, streaming workload        103.21 mW            103.22 mW            125.04 mW
Slice setup / hold                     +53.1 / +12.3 ps     +53.1 / +12.3 ps     +16.9 / +10.6 ps
Top setup / hold                       +46.6 / +8.6 ps      +69.0 / +9.4 ps      +28.1 / +9.5 ps
Flat setup / hold                      +53.1 / +8.6 ps      +74.4 / +2.8 ps      +32.9 / +9.5 ps
Flat insertion delay                   476.7 ps             477.5 ps             483.3 ps
SLVT share, slice / top                6.2% / 7.2%          6.2% / 4.0%          7.3% / 10.7%
Static IR drop, slice / top            0.15% / 0.46%        0.15% / 0.46%        0.16% / 0.56%
Throughput, lowest port                0.996                0.996                0.989
=====================================  ===================  ===================  ===================

The run record r18 has the whole table, by cell class and power group, with
the classes of failing endpoints before and after.

Not checked in 1.2
~~~~~~~~~~~~~~~~~~

* Two mutants of the 1000 MHz top's draw survive the locked bench (a
  register access repeated across the crossing, and a run learned from a
  fill under a context with one bit inverted); the sign-off's mutant bar
  passed with them (28 of 30, 19 of 20). Each now has a unit bench that
  fails on it (``make units``, *Colfax-TBU verification plan*, Seeing the
  checks fail), but the sign-off's mutant check runs only the locked bench,
  so they still count as survivors there.
* The 850 MHz top has 173.7 um2 more standard cells than release 1.1's,
  nearly all of it buffers that design repair inserted for slew and load.
  Why it adds more there than at 1000 MHz was not traced (run r18).
* The 1000 MHz slice is at 52.98% utilization, 0.02 points under the goal.
* At 1000 MHz the slice's paths from ``m_req_valid`` and ``m_rsp_ready``
  through the response counter's full adder failed at global route by 10.2
  ps (setup) and 1.0 ps (hold) and met once routed.
* The 850 MHz slice's three shift-model misses stay listed in
  ``signoff/pending``. The top's two rows (``ahb_haddr[2]`` and
  ``ahb_haddr[10]``) were dropped, since on release 1.2's top its shift
  models agree with the netlist there, and the 1000 MHz models have no miss.
* Timing through the SRAMs rests on their typical-only Liberty, and power
  and IR drop on their stated power, which is scaled with the clock at 1000
  MHz. These figures are estimates.
* Release 1.1 was rebuilt from its own commit to its layout (equal DEFs)
  and views, but its sign-off was not run again.

Release 1.1
-----------

Release 1.1 gives back power and area inside the outlines frozen at release
1.0. The ports, pins, macros and their shapes, clocks, port budgets and
function are those of 1.0.1, and the slice's LEF is equal to 1.0.1's in its
size and in every pin's direction, layer and shape (``make lef-compare``).
The testbench and the reference model are locked and unchanged. Run r15
built the release from a fresh clone of commit 74ca4a7 with an empty build
folder, by ``make signoff SIGNOFF_FLAGS=--release``, and then ran ``make
handoff`` and ``make handoff-check-bad`` on that build with the clone moved on
to commit bc9e8c7, which changes nothing that the layout or sign-off reads.

Run r13 read back where release 1.0.1's area and power went, and run r14
judged each change at global route. Three changes make up the release.

* Each SRAM is clocked through its own clock gate, enabled with the macro's
  enable. The macro's clock pin takes 1.345 pJ on every edge whether it is
  enabled or not, which was 20.6 of the slice's 31.4 mW of computed power,
  and the bank macros are enabled in about 7% of the workload's cycles. The
  layout sizes each of these gates up to the kit's largest SLVT gate and puts
  it beside the macro's clock pin, at the level of the nearest register leaf.
* Once the clock tree is built, each scan chain takes its flops leaf by
  leaf. Neighbours on different leaves had needed 2,476 of the slice's 3,727
  hold buffers. The slice's small clock leaves may also use x6 and x8
  buffers, which took the tree from 178 to 119 um2.
* Registers that held nothing of their own are gone: tracker numbers sized
  for the trackers there are, copies of the E0 request and of the
  invalidation register, tag bits that the prefetch tracker's index already
  fixes, reserved fill bits, and resets on registers that are read only
  under a valid bit with its own reset. The slice has 8,416 registers
  instead of 8,833.

=====================================  ===================  ===================
Figure                                 Release 1.0.1 (r12)  Release 1.1 (r15)
=====================================  ===================  ===================
Slice utilization, routed              54.92%               52.86%
Slice standard-cell area               6,779.7 um2          6,296.6 um2
Slice cells, synthesis / placed        35,134 / 43,170      34,012 / 39,309
Slice hold buffers                     3,727                1,343
Slice power, streaming workload        44.44 mW             24.22 mW
Block power, streaming workload        188.10 mW            103.21 mW
Slice setup / hold                     +21.4 / +13.2 ps     +53.1 / +12.3 ps
Top setup / hold                       +70.4 / +8.6 ps      +46.6 / +8.6 ps
Flat insertion delay                   502.6 ps             476.7 ps
Static IR drop, slice / top            0.18% / 0.85%        0.15% / 0.46%
=====================================  ===================  ===================

The run record r15 has the whole before-and-after table, by cell class and
power group.

Not checked in 1.1
~~~~~~~~~~~~~~~~~~

* The valid bits of the banks and the prefetch tracker, and the tracker's
  stream numbers, still run on the free clock (about 1.6 mW a slice in
  release 1.0.1), because their enables are merged into their logic.
* The bench is locked, and its prefetch model knows four trackers only, so
  the new tracker-number widths were simulated at the default of four.
* The functional models now agree with their netlists within 3.6 ps at the
  slice and 4.0 ps at the top at every port that is compared. The shift
  models are pessimistic at five ports (up to 32 ps on the hold of the
  slice's ``m_rsp_ready``), and each stands in ``signoff/pending``
  (*Colfax-TBU integration notes*, Timing models). The other limits of the
  views listed for 1.0.1 still hold.
* Timing through the SRAMs rests on their typical-only Liberty, and power
  and IR drop on their stated power. These figures are estimates.

Release 1.0.1
-------------

Release 1.0.1 keeps the design and layout of 1.0 and changes its hand-off
views. Run r12 built it from a fresh clone of commit 419bcc4 with an
empty build folder: ``make signoff`` gave SIGNOFF PASS at both levels and 10
of 10 own checks, with every sign-off figure equal to r09's, and ``make
handoff`` and ``make handoff-check-bad`` passed on that build. The routed DEF
of each level is equal byte for byte to r09's (slice 0770915e51cd, top
373e109f890a). The layout-input hashes no longer depend on where the checkout
lies, so they differ from r09's, which held the checkout's path. Commit
0426734, after r12, also blanks the write dates of a GDS before it is hashed,
which the top's stages read from the slice. It changes no layout, and r12's
slice and top give 890707b2d0bc and f4414aa9d199 with it.

=======================  ==========================================  ==========================================
View                     Release 1.0                                 Release 1.0.1
=======================  ==========================================  ==========================================
SPEF                     The layout flow's extraction                The sign-off command's extraction, from a
                                                                     run of its parasitics check alone, equal
                                                                     to the whole sign-off run's
Liberty                  One model per corner, from the layout       One model per mode and corner, from the
                         flow's SDC (``scan_en`` free) and           hand-off SDC of the mode and the sign-off
                         extraction                                  extraction, compared with the netlist
                                                                     port by port
SDC                      From the committed constraints on the       The same, on the sign-off extraction, so
                         layout flow's extraction                    its slack equals sign-off's
GDS                      Not read back                               Read back against the LEF: top cell,
                                                                     outline, SRAM cells, every pin shape
=======================  ==========================================  ==========================================

The models' comparison with their netlists, the exceptions that reach the
ports and how the models carry them are in *Colfax-TBU integration notes*,
Timing models and Exceptions at the ports. The message model of the protocol
check now has the run slot (*Colfax-TBU model check*), and its four new
counterexamples are phases of the bench's ``cases`` run, which sign-off runs.
No fault of the RTL was found, so no ECO was needed.

Not checked in 1.0.1
~~~~~~~~~~~~~~~~~~~~

* The slice's model is 5.6 to 6.7 ps optimistic on the setup of
  ``m_req_valid`` in both modes at every corner, over the comparison's 5 ps.
  The item stands in ``signoff/pending``. Every other compared slack agrees
  within 3.8 ps at the slice and 3.4 ps at the top.
* The reset ports of the top and ``slice_id`` of the slice are bounded
  without clock latency, which no Liberty arc can carry, so the comparison
  leaves them out and the chip's constraints must carry the bound.
* The two modes' models are nearly equal, so a model written from the other
  mode passes the comparison. ``make handoff-check-bad`` shows the comparison
  failing on the layout flow's slice model instead.
* The comparison gives the data inputs an ideal 40 ps edge. With a driving
  cell, ports with long input wires differ by up to 7 ps, because a Liberty
  pin holds no wire resistance.
* The slice views that the top's own layout and sign-off read are still the
  layout flow's, as in 1.0, so that the top's layout does not move.
* The SRAM cells of the GDS are empty in the kit, so the read-back checks
  their count and placement only.
* The message model runs with one walk ID, so two walks that the TCU answers
  out of order are left to the bench. The bank pipeline model was not run
  again, since nothing it models changed.
* Timing through the SRAMs rests on their typical-only Liberty, and power
  and IR drop on their stated power. These figures are estimates.
* The release bars (``signoff run --release``) were not run again for 1.0.1.


Release 1.0
-----------

Release 1.0 is commit d2ef6cf. Its layout and sign-off were built by one
``make signoff`` from a fresh clone of commit 96eb31f with an empty build
folder (run r09), and the release bars by ``signoff run --release`` at both
levels on that build (run r10). The commits between 96eb31f and d2ef6cf
change only documents, run records, the protocol models, the hand-off rules
and scripts (among them the rule that rewrites the top's views, and a table
that the own crossing check can now write), and nothing that the layout or
the sign-off reads. The sections below describe release 1.0.

Exit criteria
~~~~~~~~~~~~~

================================  ===============================  ==========================================  =====
Criterion                         Bar                              Evidence                                    Run
================================  ===============================  ==========================================  =====
Sign-off of the slice             SIGNOFF PASS                     SIGNOFF PASS, 29 checks passed              r09
Sign-off of the top               SIGNOFF PASS                     SIGNOFF PASS, 30 checks passed              r09
Release bars, both levels         SIGNOFF PASS with ``--release``  SIGNOFF PASS at both levels                 r10
Project's own checks              all pass                         10 of 10 pass                               r09
Throughput, lowest port           0.9 translations a cycle         0.996 on the streaming workload             r09
Hit latency                       6 cycles at most                 6, and 6 for any page of a cached run       r09
Rebank record                     macro count and placement        9 SRAMs a slice (eight 256x64, one          r09
                                                                   128x64), 2 in the top, origins in
                                                                   *Colfax-TBU rebank record*
================================  ===============================  ==========================================  =====

The bench figures are those of the sign-off command's bench check in r09. The
nine macro origins and orientations of the rebank record were compared with
the slice's routed DEF of r09 and are equal.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds both levels if needed and collects their views in
``build/handoff``, with a manifest in ``build/handoff/README``. Every view is
read back in a plain session of the open timing or layout tool, without the
sign-off installation on the path, and the target fails if a view does not
load or a port or clock is missing.

=====================  ==================================================================
View                   Contents
=====================  ==================================================================
GDS                    Each level, with the slices merged into the top
LEF                    Outline, pins, obstructions and the supply pins the level above
                       lands on
Liberty                Slow, typical and fast, each written in a session of its corner
Netlist                Post-layout Verilog with the scan chains
SPEF                   One file per corner name. The kit's extraction rules have one
                       process corner, so all three hold the same extraction
SDC                    One per level, mode and corner, with every reference resolved
Crossings              *Colfax-TBU crossing inventory*, and every crossing that the
                       sign-off command's crossing check finds, with its row
=====================  ==================================================================

*Colfax-TBU integration notes* say what the chip must provide around each
instance and how to rebuild every view.

Not checked
~~~~~~~~~~~

* Timing through the SRAMs rests on their typical-only Liberty, derated 10%
  each way at every corner, and power and IR drop on their stated power. These
  figures are estimates.
* The hand-off SPEF is the layout flow's extraction. Its cut resistances
  differ from the sign-off command's, and its net capacitance is 9% higher
  (58.6 pF against 53.9 pF summed over the slice's nets in r09). The GDS is copied from the flow and is not read back by
  ``make handoff``, though the sign-off command's DRC and LVS checks read it.
* The timing models leave out the ``-through`` and ``-to`` exceptions of the
  constraints, and are written from the layout flow's SDC, which leaves
  ``scan_en`` free.
* The message model of the protocol check has not been brought up to the run
  slot (*Colfax-TBU model check*).
* The slice's utilization is 54.9%, 1.9 points over the plan's 53% and inside
  the own check's band of 2 points.
* The layout depends on the thread counts, which the flow pins (4 for
  floorplan and placement, 8 from the clock tree on).
