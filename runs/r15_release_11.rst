r15: release 1.1 from a clean checkout
======================================

Commit 74ca4a7 was cloned afresh into a new folder with an empty build
folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran there, so that each
level's sign-off run applied the release bars. The clone was then moved on
to commit bc9e8c7, whose changes since 74ca4a7 are to the model
comparison's pending rows and script, the tools' notes and documents, and to
nothing that the layout or the sign-off reads, and ``make handoff`` and ``make handoff-check-bad`` ran on the same
build. The testbench and the reference model are the locked ones.

=================================  ==============================================
Step                               Result
=================================  ==============================================
``make signoff``, release bars     exit 0 after 4,603 s (1 h 17 min)
Sign-off of the slice              SIGNOFF PASS with the release bars, 29 passed
Sign-off of the top                SIGNOFF PASS with the release bars, 30 passed
Own checks                         10 of 10 pass
``make handoff``                   exit 0 after 464 s
``make handoff-check-bad``         all four damaged views fail, exit 0
Slice LEF against 1.0.1's          equal in size and in all 392 pins
=================================  ==============================================

::

    SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS colfax_tbu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat_timing          flat_timing: PASS, worst setup 53.1 ps (func slow), worst hold 8.6 ps (func fast)
    PASS clock_insertion      clock_insertion: PASS, latest 476.7 ps (limit 595 ps), ...
    PASS floorplan_slice      floorplan_targets: PASS tbu_slice, 390 of 390 pins on their edge, utilization 52.86% (target 51.0 to 53.0)

Before and after
----------------

Release 1.0.1 is r12's build. Both columns come from the sign-off reports and
from ``make cell-reports`` on each build (``runs/excerpts/r13_*`` and
``runs/excerpts/r15_*``).

==================================  ======================  =====================
Slice                               r12                     r15
==================================  ======================  =====================
Registers (synthesis)               8,833                   8,416
Cells at synthesis / placed         35,134 / 43,170         34,012 / 39,309
Logic from synthesis                2,669.5 um2             2,596.4 um2
Scan flops                          3,219.9 um2             3,068.4 um2
Clock gates                         111.9 um2               117.4 um2
Hold repair                         3,727 / 298.1           1,343 / 113.0
Design repair                       2,654 / 180.4           2,556 / 201.2
Timing repair                       885 / 76.5              588 / 46.3
Clock tree                          708 / 188.7             740 / 118.7
Port buffers                        355 / 28.2              365 / 28.5
Standard cells                      6,779.7 um2             6,296.6 um2
Utilization, routed                 54.92%                  52.86%
Power                               44.44 mW                24.22 mW
Internal / switching / leakage      27.22 / 2.99 / 1.23 mW  7.23 / 2.78 / 1.21 mW
Clock / sequential / combinational  3.23 / 4.74 / 1.71 mW   2.49 / 4.30 / 1.68 mW
Macro (with the stated 13.0 mW)     34.77 mW                15.75 mW
Worst setup / hold                  +21.4 / +13.2 ps        +53.1 / +12.3 ps
Static IR drop                      0.18%                   0.15%
==================================  ======================  =====================

Buffer rows give cells and um2.

==============================================================  ========================  ========================
Top and block                                                   r12                       r15
==============================================================  ========================  ========================
Top cells placed (without the slices)                           15,339                    14,757
Top standard cells                                              2,380.3 um2               2,299.8 um2
Block power                                                     188.10 mW                 103.21 mW
Top's own internal / switching / leakage                        6.17 / 0.87 / 0.29 mW     2.27 / 0.75 / 0.30 mW
Worst setup / hold                                              +70.4 / +8.6 ps           +46.6 / +8.6 ps
Flat timing, setup / hold                                       +73.0 / +8.6 ps           +53.1 / +8.6 ps
Flat insertion delay                                            502.6 ps                  476.7 ps
Static IR drop                                                  0.85%                     0.46%
Models against netlists, largest gap outside the listed misses  3.8 ps slice, 3.4 ps top  3.6 ps slice, 4.0 ps top
==============================================================  ========================  ========================

The SRAMs' clock pins took 20.59 mW of the slice's power in r12 and take
1.57 mW now: each macro's clock runs in 6.6 to 7.2% of the cycles in the
banks and 13.2% in the prefetch tracker. The SRAMs' stated 13.0 mW is
unchanged. The rest of the saving is the clock tree (3.10 to 2.36 mW, with
smaller leaf buffers and fewer hold buffers on its leaves' nets) and the
removed registers. The top's worst setup path is now the invalidation request
from ``inv_req_valid`` through four hold buffers at the input to the enable
of a clock gate from synthesis (+46.6 ps), where r12's was a walk ID
register (+70.4 ps). Hold buffers in the top went from 1,070 to 753.

Release bars and record
-----------------------

Both sign-off runs were release runs, and the record check compared every
recorded figure with ``runs/signoff.csv``, which holds the figures of a
development build of the same commits. Every one of the 24 recorded figures at
each level passed, and the routed DEFs are equal byte for byte to the
development build's (slice d12f3d364f9a). Both reports say ``release: true``.
The release bars and the goals (slice at most 53.0% and 40.0 mW, block at
most 169.3 mW, the die areas) passed at both levels. The whole check lines
are in ``runs/excerpts/r15_*_signoff.txt`` and ``r15_own_checks.txt``.

Hand-off
--------

``make handoff`` wrote the views of both levels from this build and read
every one back (manifest in ``runs/excerpts/r15_handoff.txt``). Each level's
SPEF from a run of the parasitics check alone equalled the whole sign-off
run's extraction, date line aside, and each stand-alone SDC gave the
committed constraints' worst setup and hold within 1 ps. The functional
models agree with their netlists within 3.0 ps at the slice and 4.0 ps at the
top at every compared port, and the slice's ``m_req_valid``, which the 1.0.1
model had 5.6 to 6.7 ps optimistic, now agrees within 0.2 ps. The shift
models are pessimistic at five ports, each listed in ``signoff/pending`` by
mode and corner: the slice's ``m_rsp_ready`` hold (17.1 to 31.7 ps at every
corner), its ``m_rsp_ready`` and ``m_req_valid`` setup at the slow corner
(5.72 and 5.57 ps), and the top's ``ahb_haddr[2]`` and ``ahb_haddr[10]``
setup at the slow corner (5.90 and 5.17 ps). The slice's paths run through a
full adder's sum output into the response counter, whose arcs the model
writer merges, and the cause at the top was not found. Elsewhere the shift
models agree within 3.6 ps at the slice and 4.0 ps at the top. A development
build of the same layout first showed these, and the comparison's pending
rows now carry the mode and corner, since one row per port and check could
not tell the modes apart.

The LEFs of both levels are equal to release 1.0.1's hand-off LEFs in size
and in every pin's direction, use, layer and shape (392 pins at the slice,
783 at the top), and a copy with one pin moved by 0.48 um fails
(``runs/excerpts/r15_lef_compare.txt``). ``make handoff-check-bad`` failed
all four damaged views: a Liberty view without ``cfg_ack``, an SDC without
its reference pins, the layout flow's slice model in the comparison (four
ports over 5 ps) and a slice GDS without one SRAM.

Not checked
-----------

* The slice views that the top's layout reads are the layout flow's, as in
  release 1.0.
* The valid bits and the prefetch tracker's stream numbers still run on the
  free clock (1.64 mW for 1,681 flops with an enable that no gate serves).
* The bench's prefetch model knows four trackers only, so the new
  tracker-number widths ran in simulation at the default of four.
* Power and IR figures rest on the SRAMs' stated power and their Liberty
  views, so they are estimates, and the sign-off's activity comes from a run
  without cell delays, which leaves out glitch power.
