r21: release 1.4's RTL, laid out anew at both grades and in the derivative
===========================================================================

Release 1.4 is the next RTL revision (*Colfax-TBU plan*, RTL freeze). It
holds ECO 1's fix, which release 1.3 carried as a patch, and the fixes of
*Colfax-TBU design review* rows 41 to 43 (bank scan, CPFI, a stream that
meets an invalidation's start), 49 (demand pages in a tracker's learned run)
and 50 (the register crossing under asynchronously asserted resets). No
layout of release 1.3 could take these by an ECO of a few gates, so every
level was synthesized and laid out again from the frozen RTL (752335c), in
the development build folder, and the sign-off command ran whole on each
level with ``--record``, which wrote the levels' new rows of
``runs/signoff.csv``. The own checks ran for each grade. The release bars
(``--release``) and the hand-off views were not run.

A fresh clone with an empty build folder rebuilt the routed DEFs equal to
the development build's byte for byte (table below): the 850 MHz levels at
commit 29e9677, the 1000 MHz levels at a39df80 (after their synthesis
change) and the derivative's at d946d7c (after the port-buffer guard, which buffers the same one port at the next commit). The
guard's commits left the 850 and 1000 MHz DEFs as signed off, which the
development build showed by running their stages again.

The faults and their tests
--------------------------

==========  ===============================================  ======================================
Row         Test that failed on release 1.3's RTL            Result with release 1.4's RTL
==========  ===============================================  ======================================
41          ``+test=invalidate``: a fill 61 cycles into a    every filled page hits in 6 cycles
            context scan answered after 9 cycles             with one walk
42          ``unit-eco-prefetch-count``: CPFI above the      passes; ``-released`` still fails
            lookups issued in 7 of 12 trials
43          ``+test=cases``: a stream starting 1 edge from   A+2 and A+3 walked as the interface's
            a context or page invalidation's first sample    example gives
            walked neither A+2 nor A+3
49          ``+test=workload``, streams on shared slots:     0.962, 0.940 and 0.906
            0.572 (1.176 ns), 0.590 (1.0 ns), 0.380
            (twelve trackers)
50          ``unit-regs-edge``: a mixed request, and an      passes at seeds 1 to 8
            OKAY without its slice's answer
==========  ===============================================  ======================================

Row 49's fix hits a demand page at E1 from the run that its tracker has
learned. The run's frame rides the range table's E2 and E3 registers, and
so does the micro-TLB's, which removed 72 pipeline flops and more than paid
for the new logic at 4 trackers.

Row 49's run was swept over seeds 1 to 24 (lowest port of each run):

=======================  ===============  ===============  ==================
Configuration            Lowest           Mean             Below 0.9
=======================  ===============  ===============  ==================
Four trackers, 1.176 ns  0.938            0.957            none
Four trackers, 1.0 ns    0.935            0.960            none
Twelve trackers          0.891 (seed 8)   0.923            1 of 24
=======================  ===============  ===============  ==================

The remaining loss is the first page of each run, whose slots in the banks
and the walk cache the partner stream has taken, and each page invalidation,
which clears every run of its context. Clearing only the runs that a page
invalidation covers gave twelve trackers 0.918 to 0.960, but four trackers
at 1.176 ns fell to 0.899 in seed 2, and it broke the premise of a ``cases``
test, so it was reverted (752335c). The miss at twelve trackers is row 51,
open.

Two bench corrections came with the merge. ``fab_reset`` failed once the
register crossing and the run hit moved its timing: a range write's ready-low
cycle met an aged access's bubble in the next cycle (m3, cycle 1760), two
cycles that the interface allows one after the other. The bench now accepts
two low cycles only while an AHB write to that slice's range entries is in
flight or was just cut by a reset of ``clk_fab``.

Synthesis
---------

=========================  ==============  ==============  ==============
Level                      850 MHz         1000 MHz        GPU derivative
=========================  ==============  ==============  ==============
Slice cells, release 1.3   34,021          34,099          40,312
Slice cells, release 1.4   34,023          34,023 (1)      40,568
Slice area, release 1.4    11,027.4 um2    11,027.4 um2    12,048.6 um2
Top cells, release 1.4     9,917           9,811           9,917
=========================  ==============  ==============  ==============

(1) The 1000 MHz slice is now synthesized to the 850 MHz grade's
constraints. Synthesized to 1.0 ns, release 1.4's slice gave 34,572 cells and
11,075.1 um2, and routed to 53.13% with +1.8 ps of setup slack, over the
53.0% ceiling. Its timing-driven mapping had built 48 um2 more logic, mostly
wide AND-OR cells, and hold repair 26 um2 more buffers, the worst path
running through five hold buffers on a fill input. From the 850 MHz netlist
the layout's repair met 1.0 ns with +13.7 ps and routed to 52.86% (a trial
in a build folder of its own, then the grade's setting).

Layout
------

=================  ===========  ===========  ===========  ===========  ============  ============
Level              Setup (ps)   Hold FF      Overflow     Util.        Cells         DEF
=================  ===========  ===========  ===========  ===========  ============  ============
Slice, 850 MHz     +38.3        +3.8         3            52.94%       39,906        f003041f6433
Top, 850 MHz       +50.5        +10.3        28                        15,513        cc65a0565b5c
Slice, 1000 MHz    +13.7        +12.3        3            52.86%       39,771        374ca60d147a
Top, 1000 MHz      +26.5        -8.2 (2)     23                        15,696        7ed60b5877c4
Slice, GPU         +25.6        +12.2        6            52.39%       46,960        9c15717c8f99
Top, GPU           +82.2        +10.4        58                        15,282        7c947e63fb59
=================  ===========  ===========  ===========  ===========  ============  ============

Setup and hold are the layout flow's own figures at the slow and fast
corners. (2) The 1000 MHz top's flow constraints add 40 ps to the hold of the
walk and invalidation inputs, beyond the port budget that the sign-off reads
(*Colfax-TBU plan*, Port buffers and hold margins). Hold repair left seven
of them, from ``walk_req_ready`` into the walk queue's ID table, up to 8.2 ps
short of that margin, because fixing them would take setup slack that
routing needs there (RSZ-9488).

The derivative's outline comes from the same measured rule as r20's, on the
new synthesized area: 139.536 x 185.760 um (25,920.2 um2) against r20's
139.428 x 185.760 um, and a top of 590.490 x 238.140 um, aspect 2.480.

The derivative's slice first failed the sign-off's port check
(``fail port_buffers: 1 ports meet logic with no buffer or pad between:
walk_req_ready``). Timing repair on the global routes had rebuilt the cone
behind the port's buffer and joined ``walk_req_ready`` to an OR gate. The
slice's step after that repair now gives such a port its buffer back, of the
cell that placement gives the ports (``BUFx3`` SLVT), and accepts an
inverter, as the check does. A first version took a 2-input buffer after
design repair and left the slice at -0.7 ps setup; the final one routed it
at +25.6 ps. The guard adds nothing to either grade's slice.

Sign-off
--------

Every level gave SIGNOFF PASS in a whole run with ``--record`` (the number is the checks passed), and the own checks passed 10 of 10 at each grade (``runs/excerpts/r21_*``). The derivative's own checks ran while its top's sign-off was still running, so its flat timing (+66.5 ps setup, +9.3 ps hold) may have read that run's folder while it was being written; it was not run again.

================  ==============  ================  ==========  ========  ==================
Level             Verdict         Setup / hold ps   Power mW    IR drop   Mutants caught
================  ==============  ================  ==========  ========  ==================
850 MHz slice     PASS (28)       +35.3 / +10.5     25.2        0.13%     29 of 30, 20 of 20
850 MHz top       PASS (29)       +49.3 / +8.5      107.2       0.48%     28 of 30, 20 of 20
1000 MHz slice    PASS (28)       +15.5 / +13.4     29.8        0.31%     29 of 30, 20 of 20
1000 MHz top      PASS (29)       +25.7 / +8.7      126.8       0.57%     28 of 30, 20 of 20
GPU slice         PASS (28)       +25.1 / +10.6     29.0        0.13%     29 of 30, 20 of 20
GPU top           PASS (29)       +78.4 / +9.3      122.3       0.50%     28 of 30, 20 of 20
================  ==============  ================  ==========  ========  ==================

Mutant survivors: at ``tbu_slice``, ``slice_arb.sv:170`` (a run fill's copy
flag); at ``colfax_tbu``, ``slice_req.sv:309`` (learning a run from a demand
bank hit) and CPFI bit 31 (known).

What was not run
----------------

The release bars and ``make handoff`` were not run on release 1.4, so it is
not released. The whole sign-off runs used the development build folder,
whose DEFs a fresh clone reproduced. Power and IR rest on the SRAMs' stated
power and typical-only timing views, so they are estimates.
