r07: whole sign-off runs of both levels on one layout
=====================================================

After the fixes of r06 both levels were built once from the committed files
(``make layout``, default thread counts) and run through the sign-off command,
the slice first and then the top, each with ``--record``. Both gave SIGNOFF
PASS. The project's own checks then ran on the same layout
(``make signoff-own``).

.. image:: img/r07_colfax_tbu_routed.png
   :width: 480

.. image:: img/r07_tbu_slice_routed.png
   :width: 240

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS colfax_tbu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================================  ================  ================
Figure (sign-off command)                tbu_slice         colfax_tbu
=======================================  ================  ================
Setup worst slack (all modes, corners)   +44.7 ps          +49.4 ps
Hold worst slack                         +10.7 ps          +10.2 ps
Static IR drop (limit)                   0.21% (1.0%)      0.85% (2.0%)
Power on the workload                    44.3 mW           187.4 mW, slices in
Clock latency, skew (own registers)      224 ps, 36 ps     504 ps, 26 ps
Placed cells (synthesized)               42,922 (35,038)   16,004 (9,911)
Utilization                              54.8%             76.6%, slices as macros
Mutants caught, all and control          27/30, 18/20     26/30, 18/20
Lines and branches covered               100%, 99.0%       99.4%, 98.5%
DRC and router violations                0, 0              0, 0
=======================================  ================  ================

The power and IR figures rest on the SRAMs' stated power (1.5 mW per 256x64
and 1.0 mW per 128x64) and their typical-only timing views, so they are
estimates.

The project's own checks, from ``excerpts/r07_own_checks.txt``::

    flat_timing: PASS, worst setup 54.9 ps (func slow), worst hold 10.2 ps (func fast)
    clock_insertion: PASS, latest 553.6 ps (limit 595 ps), skew clk_fab 9.7 ps, clk_tbu 62.2 ps
    scan_shift: PASS tbu_slice, 4 chains, 8791 flops, 256 bits through each, 0 chains wrong
    scan_shift: PASS colfax_tbu, 19 chains, 38111 flops, 256 bits through each, 0 chains wrong
    floorplan_targets: PASS tbu_slice, 390 of 390 pins on their edge, utilization 54.8% (target 53 +/- 2)
    floorplan_targets: PASS colfax_tbu, 781 of 781 pins on their edge, aspect 2.494, channels 10.008 um
    slvt_share: PASS, highest share 10.8% (colfax_tbu), limit 35%
    crossing_inventory: PASS, 125 crossings found, 7 rows, 0 outside the inventory, 0 rows not found
    xcheck: pass

The check for a 256x128 failed in this run on an input that no longer exists
(the flow writes its resolved settings as ``settings.txt``, the check asked
for ``settings.sh``). With the input name corrected it passed on the same
build: no 256x128 in 6 netlists (154,647 instances) and 9 settings files.

Still open, and not judged by the sign-off command: the slice's utilization
is 54.8% against the plan's 53% (the check allows 2 points for the growth of
the clock tree and repair), and a demand to another page of a known run
takes 19 cycles (review case, see the design review).
