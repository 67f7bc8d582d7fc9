r20: GPU derivative, first full pass of both levels
===================================================

The GPU derivative sets twelve stream trackers in every slice (*Colfax-TBU
plan*, GPU derivative). This run derived its sources, synthesized both
levels, sized the slice's outline, took both levels to GDS at the pinned
thread counts (4 up to placement, 8 from the clock tree on) and ran the
sign-off command on each, whole, and the project's own checks. It ran twice.
The first pass (commit b3ddb4a, a fresh clone with an empty build folder)
failed the bench's ``cases`` run at both levels, which the bench then
corrected to the specification (see "Bench at twelve trackers"). The second
pass (commit 018adb5, again a fresh clone with an empty build folder) ran
``make signoff GRADE=gpu SIGNOFF_FLAGS=--record``, which wrote the
derivative's first rows of ``runs/signoff.csv``. Both passes gave the same
routed DEFs as the development build (slice 0ff22bd2dfdf, top bb263758e683),
since the bench does not reach the layout.

The released levels
-------------------

The derivative's plumbing must leave the released design where it was. A
fresh clone of 018adb5 with an empty build folder ran ``make layout
eco-layout`` for each grade. Every routed DEF came out equal to r18's and
r19's byte for byte.

=============================  ==============  ==============
Level                          r18 / r19       This run
=============================  ==============  ==============
``tbu_slice`` (850 MHz)        d12f3d364f9a    d12f3d364f9a
``colfax_tbu`` (850 MHz)       ae1864189157    ae1864189157
``tbu_slice_1000``             b64c1425f8cc    b64c1425f8cc
``colfax_tbu_1000``            21ccab4ab84b    21ccab4ab84b
``tbu_slice_eco1``             b7b28c8a6501    b7b28c8a6501
``tbu_slice_1000_eco1``        bcd7ef84cea7    bcd7ef84cea7
=============================  ==============  ==============

The same rebuild from commit fdcb01d, before the bench's last changes, gave the
same six DEFs. The released netlists came out equal to the development
build's after the synthesis script learned the derivative's top, and the
released floorplans equal byte for byte after the generator learned the
measured outline. ECO 1's patches apply with no offset (``make eco-src``),
and ``make eco-check`` still shows ``range_live`` failing on the released
RTL and passing on the patched copy. The released bench, run at its defaults
with ``make bench`` and by the sign-off (``--only lock,design,bench`` on all
eight released and ECO configurations), gives r19's figures:

=========================  ==========  =============================================
Configuration              Verdict     Bench figures against ``runs/signoff.csv``
=========================  ==========  =============================================
``tbu_slice``              PARTIAL     9 compared, all equal
``colfax_tbu``             PARTIAL     9 compared, all equal
``tbu_slice_1000``         PARTIAL     9 compared, all equal
``colfax_tbu_1000``        PARTIAL     9 compared, all equal
``tbu_slice_eco1``         PARTIAL     10 compared, all equal
``colfax_tbu_eco1``        PARTIAL     10 compared, all equal
``tbu_slice_1000_eco1``    PARTIAL     10 compared, all equal
``colfax_tbu_1000_eco1``   PARTIAL     10 compared, all equal
=========================  ==========  =============================================

Each verdict is PARTIAL because only lock, design and bench ran, and all
three passed. The ECO tops' DEFs are the released databases written again
(c7a19a10b3e8 and 49ae6e0d55a8), as in r19.

Sources and names
-----------------

``gpu/derive.py`` copies ECO 1's patched copy and renames the slice and the
top (2 and 5 substitutions). A trial that gave the released top a
tracker-count parameter and passed it to the slices failed the sign-off's
design check on the released slice (``fail bench/parameters: 4 overrides of
the design's parameters: rtl/top/colfax_tbu.sv:127 tbu_slice #``, and the same
on the derivative), and put the parameter into the released top's netlist, so
the top passes none and the slices take their count from their module
(*Colfax-TBU design review*, row 44). The derivative's views hold no cell or
structure of release 1.3's names: its top netlist instantiates
``tbu_slice_gpu`` four times and no ``tbu_slice``, the slice's LEF macro,
Liberty cell and GDS structure are ``tbu_slice_gpu``, and the top's GDS
structure is ``colfax_tbu_gpu``.

First synthesis
---------------

=======================  =============  ==============  ===================
Level                    Release 1.3    GPU derivative  Estimate, limit
=======================  =============  ==============  ===================
Slice cells              34,021         40,312          41,000, 58,000
Slice flops              8,416          10,092
Slice cells (um2, LEF)   5,183.5        6,189.4
Synthesis estimate       +7 ps          0 ps            1,176 ps period
Top cells                10,014         10,014          13,000
=======================  =============  ==============  ===================

The eight trackers cost 786 cells each. The synthesis estimate names the
stride detector's path from ``u_req.d1_vpn_next[31]`` to
``u_stride.ahead[3]`` as the latest (FLOW-046), -105 ps under ideal clocks
before any repair, against -53 ps for release 1.3's latest path.

Floorplan
---------

The generator sized the slice from release 1.3's measured layout growth
(8.6%) and placed taps (0.38% of the core) for 52.5%, and solved for the
2.5:1 top (``floorplan.txt`` of each level)::

    standard cells in the netlist        6189.4 um2
    scan flops over plain flops           735.7 um2
    layout growth (release 1.3, 8.6%)     597.2 um2
    taps (release 1.3's share 0.38%)       98.3 um2
    macros (8 x 256x64, 1 x 128x64)      5979.1 um2
    core area at 52.5%                  25904.1 um2
    height from the 2.5:1 top             184.81 um, on the 2.16 um grid 185.76 um
    measured outline                   139.428 x 185.760 um, 25900.1 um2
    bank channels (W - 4 x 16.72) / 2    36.274 um
    die                                590.058 x 238.140 um, aspect 2.478

The routed slice landed at 52.46% by the floorplan check and 52.5% by the
flow, inside 52.0 to 53.0%.

Placement and the worst paths by class
--------------------------------------

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
the uncertainties (``make place-slice place-top GRADE=gpu``), has no failing
endpoint at either level. ``make path-classes GRADE=gpu`` sorts the worst
paths by class. Placed figures use ideal clocks; global-route figures have
the built tree.

=============================================  ===========  ===========  ===========  ===========
Class (slice)                                  1.3, placed  GPU, placed  1.3, GRT     GPU, GRT
=============================================  ===========  ===========  ===========  ===========
Worst of the level                             +22.8        +14.7        +15.7        +9.6
E1 registers to the stride detector            +148.6       +139.5       +193.7       +92.1
E1 registers to clock-gate enables             +225.1       +201.3       +158.2       +81.2
=============================================  ===========  ===========  ===========  ===========

The slice's worst placed path runs from ``u_inv.vpn[24]`` to
``u_miss.offered[0]`` (+14.7 ps), then the walk ports (+15.1 ps) and the reset
to ``m_req_ready`` (+44.2 ps). The E1 class (row 48) lost 9 ps to the
registers and 24 ps to the gate enables after placement, and 77 to 102 ps at
global route, where the clock gates' early clocks count; its worst path runs
from ``u_req.d1_vpn[1]`` through 731 ps of cells to an inferred clock gate's
enable. The class keeps +81 ps, so no tracker timing fix was made. The top's
worst placed classes are the scan ports (+107.2 ps) and the master ports
(+111.6 ps), and at global route the TCU inputs (+44.7 ps from
``walk_req_ready`` to ``u_walkq.id_state``), the scan ports (+53.4 ps) and the
master ports (+59.5 ps).

Layout
------

==========================  ==================  ==================
Figure (flow's own)         ``tbu_slice_gpu``   ``colfax_tbu_gpu``
==========================  ==================  ==================
Stage reached               GDS                 GDS
Worst setup, SS             +7.8 ps             +51.7 ps
Setup TNS                   0                   0
Worst hold, FF              +8.3 ps             +11.3 ps
Global-route overflow       1                   35
Router violations           0                   0
Outline                     139.43 x 185.76 um  590.058 x 238.140 um
Utilization                 52.5%               77.4%
Cells                       46,588              15,492
Cell area                   7,513.9 um2         2,348.0 um2
Insertion, SS               203.8 to 282.7 ps   402.5 to 490.2 ps
Wall time, all stages       79 s                67 s
==========================  ==================  ==================

.. image:: img/r20_tbu_slice_gpu_routed.png
   :width: 400

.. image:: img/r20_colfax_tbu_gpu_routed.png
   :width: 600

Bench at twelve trackers
------------------------

``make gpu-bench`` builds the derived sources with ``TBU_TOP=colfax_tbu_gpu``
and ``TBU_STREAM_TRACKERS=12``. Every run notes ``12 stream trackers per
slice, 12 workload streams per port``.

==============  ======  ===========================================================
Run             Result  Figures
==============  ======  ===========================================================
workload        pass    translations_per_cycle_min 0.991, hit_latency_max_cycles 6
fragmented      pass    translations_per_cycle_fragmented 0.572 (release 1.3: 0.375),
                        inv_burst 0.998
bank            pass    bank_hammer 1.000
cases           pass    run_jump_latency_cycles 6
range           pass    range_live 0.988
range_live      pass    range_live 0.988
the other 7     pass
==============  ======  ===========================================================

The 13 runs took 14.6 s together. At the first pass the ``cases`` run failed
at both levels, on the RTL, on both netlists in the gate-level runs, and so
coverage and mutants could not run::

    FAIL  bench        14 of 15 items passed, 133 s
            fail run/test=cases: BENCH FAIL, after: ERROR at 22482.768 ns, clk_tbu cycle 19118:
            m3 page of the next run: ctx 0583 vpn 00058305b answered after 22 cycles, a hit takes 6
    ERROR coverage     1 of 2 items passed, 142 s
    ERROR mutants      0 of 1 items passed, 142 s
    FAIL  gatesim      22 of 24 items passed, 643 s

Traced in a copy of the sources: the response of page 0x58055, the walked
page of a 16-page run, left with its page-slot write; one cycle later port 0's
page invalidation of context 0x0580, which does not cover 0x0583, started in
every slice and dropped slice 3's run-slot write, which started again from
the page slot; the demand for 0x5805B, accepted two cycles after the
response, read the run slot before its copy was written, missed and was
walked again, with the right frame. The plan writes the run slot after the
page slot and restarts the writes at an invalidation start (Main TLB, Runs),
so the bench's expectation of a hit at once was wrong, not the RTL. The bench
now takes a run as cached once no invalidation has been open for 20 cycles
after the walked page's response, as its run-jump test did already, and the
interface says that a demand before then can miss. The ``cases`` run then
passed at seeds 1 to 20 on both the derivative and the released RTL. The
released bench could have met the same order of events, and its runs passed
by their timing.

Sign-off
--------

The second pass gave these results (``runs/excerpts/r20_*``).

===========================  =============================  =============================
Figure                       ``tbu_slice_gpu``              ``colfax_tbu_gpu``
===========================  =============================  =============================
First pass (b3ddb4a)         SIGNOFF FAIL, 24 passed;       SIGNOFF FAIL, 24 passed;
                             bench, gatesim (``cases``),    bench, gatesim, coverage,
                             coverage, mutants, record      mutants, levels, record
Second pass (018adb5)        SIGNOFF PASS, 28 passed        SIGNOFF PASS, 29 passed
Setup, worst                 +13.2 ps                       +50.8 ps
Hold, worst                  +13.5 ps                       +10.0 ps
Utilization                  52.46%                         77.44%
Die area                     25,900.1 um2                   140,516.4 um2
Cells placed                 46,588                         15,492
Power (estimate)             28.19 mW                       119.02 mW (block)
IR drop                      0.11%                          0.49%
Coverage, lines / branches   100% / 99.27%                  99.42% / 98.75%
Mutants, all / control       29 of 30 / 20 of 20            29 of 30 / 20 of 20
===========================  =============================  =============================

Every layout check passed at the first pass too, with the same figures; its
misses were the ``cases`` run and what depends on it, the top's levels check
(the slice had failed) and the record check, since ``runs/signoff.csv`` had
no rows for the derivative. The second pass wrote them (``--record``), so
its record check is not applicable. The draw of the second pass left one
survivor in each level: ``slice_pftrack`` line 190 in the slice, which the
bench of b2fe5fe now catches (a ``--only lock,design,bench,coverage,mutants``
run on that bench caught 30 of 30 in the slice), and CPFI bit 31 in the top,
the known survivor that needs 2\ :sup:`31` prefetches. Power and IR rest on the
SRAMs' stated power and typical-only views, so they are estimates; the slice
draws 24.2 mW in release 1.3 and the block 103.2 mW.

Own checks
----------

The own checks ran in the second pass (``make signoff-own GRADE=gpu``), on
its routed netlists and parasitics. The first pass gave the same figures. The
IR shares of 1.0% in the slice and 2.0% in the top are the sign-off's own IR
limits, met with 0.11% and 0.49%. The second pass's ``make signoff GRADE=gpu``
took 82 minutes on a machine shared with a rebuild, a CI trial and bench
runs.

======================  =======  ==============================================================================================
Check                   Result   Figures
======================  =======  ==============================================================================================
``flat_timing``         PASS     worst setup 54.8 ps (func slow), worst hold 10.0 ps (func fast)
``clock_insertion``     PASS     latest 509.0 ps (limit 595 ps), skew clk_fab 2.3 ps, clk_tbu 49.0 ps, 0 pins over, 0 unclocked
``scan_shift_slice``    PASS     tbu_slice_gpu, 4 chains, 10092 flops, 256 bits through each, 0 chains wrong
``scan_shift_top``      PASS     colfax_tbu_gpu, 19 chains, 43291 flops, 256 bits through each, 0 chains wrong
``floorplan_slice``     PASS     tbu_slice, 390 of 390 pins on their edge, utilization 52.46% (target 51.0 to 53.0)
``floorplan_top``       PASS     colfax_tbu, 781 of 781 pins on their edge, aspect 2.478, channels 10.044, 10.044, 10.044 um
``slvt_share``          PASS     highest share 9.9% (colfax_tbu_gpu), limit 35%
``no_256x128``          PASS     0 uses of the 256x128 in 6 netlists (169776 instances) and 10 settings files
``crossing_inventory``  PASS     125 crossings found, 7 rows, 0 outside the inventory, 0 rows not found
``xcheck``              PASS     four-state run of the bench, no control output unknown after reset
======================  =======  ==============================================================================================

Misses and what was not checked
-------------------------------

* No limit or target of the derivative is missed in the second pass, and
  ``signoff/pending`` has no row for it. The first pass's misses were the
  ``cases`` run and the checks that need it, which the bench's correction
  closed.
* The outlines are proposed for the limits and not yet locked, so no
  die-area goal judged them; ``runs/signoff.csv`` holds the second pass's
  figures as the derivative's first record.
* The whole runs used the bench of 018adb5. The bench of b2fe5fe adds one
  test (the prefetch tracker's score) and was run by the sign-off only for
  lock, design, bench, coverage and mutants; the own checks' four-state run
  used the bench of 018adb5.
* The hand-off views of the derivative (models, SDC, read-back) were not
  built; they come with its release. ``make lef-compare`` does not apply, as
  the slice's outline is new.
* The CI trials of this work ran on a machine shared with these runs and took
  26.6 and 16.3 minutes; alone, CI took about 12 minutes before the
  derivative's lane was added.
* The interface does not say that a run is learned by no tracker from a fill
  written while any invalidation is open, even one of another context; this
  was seen while writing the run-learned test and is left for the interface's
  next revision.
* The ``bank`` run's ``prefetch_beside_hammer_port`` picks its hammer pages
  by set bit 2, so their run slots fall in varying banks, not in one more
  bank as its comment says. Its checks pass, and it was left as it is because
  a change would move the released ``bank`` run.
