r09: make signoff from a clean checkout
=======================================

This is the closing build of both levels. A fresh clone of commit 96eb31f,
with an empty build folder on a machine that had built nothing before, ran
one command, ``make signoff``, at the default thread counts (4 up to
placement, 8 from the clock tree on). It synthesized both levels, took them
to GDS, ran the sign-off command on the slice and then on the top, and ran
the project's own checks. The command exited 0 after 7,042 s (1 h 57 min).
The sign-off of the slice took 32 minutes and that of the top 54, and
synthesis, layout and the own checks took the rest.

.. image:: img/r09_colfax_tbu_routed.png
   :width: 480

.. image:: img/r09_tbu_slice_routed.png
   :width: 240

::

    SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS colfax_tbu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat_timing          flat_timing: PASS, worst setup 73.0 ps (func slow), worst hold 8.6 ps (func fast)
    PASS clock_insertion      clock_insertion: PASS, latest 502.6 ps (limit 595 ps), skew clk_fab 9.8 ps, clk_tbu 48.7 ps
    PASS floorplan_slice      floorplan_targets: PASS tbu_slice, 390 of 390 pins on their edge, utilization 54.9% (target 53 +/- 2)
    PASS floorplan_top        floorplan_targets: PASS colfax_tbu, 781 of 781 pins on their edge, aspect 2.494, channels 10.008, 10.008, 10.008 um
    10 passed, 0 failed
    make signoff exit 0 wall 7042 s

Both levels are signed off on one layout, with the die-area goals of the
frozen outlines in, and every own check passes. The layout is the same as
r08's. Each of the 44 figures that r08 wrote to runs/signoff.csv came out
equal within its rounding, and the ``record`` check passed at both levels.
The layout therefore repeats exactly at the pinned thread counts on a new
machine. The check lines of both levels and the own checks are kept in
``runs/excerpts`` (r09_tbu_slice_signoff.txt, r09_colfax_tbu_signoff.txt and
r09_own_checks.txt).

The new bench catches 29 of 30 mutants and 19 of 20 in control logic at each
level (85% and 70% are needed). The survivors are the ones that the r08
record named, and *Colfax-TBU verification plan* gives each one's reason.

=======================================  ==================  ==================
Figure                                   r08                 r09
=======================================  ==================  ==================
Slice verdict                            FAIL (mutants)      PASS
Top verdict                              FAIL (levels)       PASS
Mutants caught, slice and top            24 and 26 of 30     29 and 29 of 30
Control mutants, slice and top           17 and 18 of 20     19 and 19 of 20
Slice setup, hold (sign-off)             +21.4, +13.2 ps     +21.4, +13.2 ps
Top setup, hold (sign-off)               +70.4, +8.6 ps      +70.4, +8.6 ps
Flat setup, hold (own check)             +73.0, +8.6 ps      +73.0, +8.6 ps
Flat insertion delay (cap 595 ps)        502.6 ps            502.6 ps
Slice cells, synthesized and placed      35,134, 43,170      35,134, 43,170
Top cells without slices, placed         15,339              15,339
Slice utilization (target 53 +/- 2)      54.9%               54.9%
Static IR drop, slice and top            0.18%, 0.85%        0.18%, 0.85%
Power, slice and top (estimate)          44.4, 188.1 mW      44.4, 188.1 mW
Translations per cycle, workload         0.996               0.996
Hit latency, run jump                    6, 6 cycles         6, 6 cycles
=======================================  ==================  ==================

The r08 mutant counts are those of the bench of that commit, and the r09
ones are of the bench that now specifies prefetch at the walk interface.

What this run did not cover: the DRC deck ran on a sample of windows (51 of
252 in the slice, 263 of 1,311 in the top), as the sign-off command always
does, and 36,480 and 230,151 markers in rules that stock blocks break too were
not judged. Paths through the SRAMs, the power and the IR drop rest on the
SRAMs' typical-only views and stated power. The protocol models
(``make model``) are outside ``make signoff`` and were run on their own
(*Colfax-TBU model check*).
