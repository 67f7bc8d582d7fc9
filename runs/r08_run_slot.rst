r08: run slot, inside the frozen outlines
=========================================

The run slot (*Colfax-TBU plan*, Runs) changed the slice after the RTL freeze:
a run is also written at its region's run slot in two banks, and a demand
reads its page slot and the run slot in the same cycle. Both levels were then
built from a fresh clone of commit 2dec606 with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--record`` at the default thread counts, and the
top was run by hand after the slice had failed. The outlines are the ones
frozen at RTL freeze, now goals of the limits (slice at most 23,400 um2, top
at most 129,000 um2).

.. image:: img/r08_colfax_tbu_routed.png
   :width: 480

.. image:: img/r08_tbu_slice_routed.png
   :width: 240

::

    SIGNOFF FAIL tbu_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  mutants      1 of 2 items passed, 1215 s
    SIGNOFF FAIL colfax_tbu (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s

Everything but the slice's mutants passed. The mutant draw follows the
netlist, so the new RTL drew new mutants, and the bench of that commit caught
24 of 30 and 17 of 20 (27 and 18 are needed). Six of the nine survivors
changed only how far and how early the stream trackers prefetch, which the
interface did not specify, and the run slot hid two more: a tracker's run
fill written into the wrong set, or with the run-slot flag, left the page
cached through its run slot. The top failed only on ``levels``, because the
slice below it had failed. The interface now specifies prefetch at the walk
interface (*Colfax-TBU interface*, Prefetch), and the bench checks it page by
page. On the same draw the new bench catches 48 of 50 at each level (a
``--only bench,mutants`` run), and the two slice survivors left are
described in the verification plan.

The own 256x128 check failed once in this run, on two placed netlists that a
clean ``make signoff`` had not written. The check now asks for them, and it
passed on the same build: no 256x128 in 6 netlists (155,287 instances) and 9
settings files.

=======================================  ==================  ==================
Figure                                   r07                 r08
=======================================  ==================  ==================
Slice setup, hold (sign-off)             +44.7, +10.7 ps     +21.4, +13.2 ps
Top setup, hold (sign-off)               +49.4, +10.2 ps     +70.4, +8.6 ps
Flat setup, hold (own check)             +54.9, +10.2 ps     +73.0, +8.6 ps
Flat insertion delay (cap 595 ps)        553.6 ps            502.6 ps
Slice cells, synthesized and placed      35,038, 42,922      35,134, 43,170
Slice utilization (target 53 +/- 2)      54.8%               54.9%
Slice, top die area                      23,393, 128,914     23,393, 128,914
                                         um2                 um2
Static IR drop, slice and top            0.21%, 0.85%        0.18%, 0.85%
Power, slice and top (estimate)          44.3, 187.4 mW      44.4, 188.1 mW
Run jump, any page of a cached run       19 cycles           6 cycles
Translations per cycle, workload         0.992               0.996
Bank hammer                              0.969               0.975
Fragmented, 12 streams                   0.362               0.375
Invalidation burst                       0.646               0.899
=======================================  ==================  ==================

The bench figures in the r07 column were measured on the RTL before the run
slot (commit bfa53f8).

The slice's worst setup paths are its input ports (``fill_slice`` and
``cfg_wdata`` at +21 to +23 ps against the top's budget of 823 ps). Inside the
slice the worst path has +110 ps at the slow corner, the E3 to E4 compare
+213 ps and the E4 to E5 merge with the frame splice +240 ps, from a session
of the open timing tool on the sign-off netlist and parasitics. The second
compare and the bank select therefore cost no margin where the plan expected
the tightest path. The 42 new registers (run-slot set and bank of the demand,
the write phase and run-slot address of the miss path, the run flag of each
bank) are clock leaves in the demand pipeline, the banks and the miss path,
where the placer put their units. Which clock gate drives each was not
checked. The flat insertion delay fell by 51 ps against r07,
with the latest pin now at a range-table register (SRAM clock pins 466.1 to
499.0 ps).

The slice's utilization stays 1.9 points over the plan's 53% inside the
frozen outline, and the own check (53 +/- 2) passes. The power and IR figures
rest on the SRAMs' stated power and typical-only timing views, so they are
estimates.
