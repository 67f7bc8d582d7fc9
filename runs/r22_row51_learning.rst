r22: row 51's learning fixes, laid out at both grades and in the derivative
============================================================================

Row 51 of *Colfax-TBU design review* (the shared-slot workload with twelve
trackers, 0.891 in seed 8 of 24) was traced with the derivative's bench and
per-cycle traces of one slice's walks, fills, learns and run hits. Its demand
walks fell into three groups, each a page that the tracker's learned run
should have answered while the partner stream held the page's main-TLB slot:

* learning was off while any invalidation was open, and a context
  invalidation of an unrelated context is open for 500 to 1,500 cycles (in
  seed 8 one of them gave six demand walks in 400 cycles, two streams taking
  each other's slot in turn);
* the start of any invalidation dropped every tracker's run hit in its cycle;
* each demand bank hit on a tracker's own run learned that run again, and a
  learn blocks the tracker's run hit in its cycle, so a stream whose page
  missed the run hit once went on relearning (the trace showed a learn for
  the same tracker every few cycles and no run hit).

The fixes (60419d1): a run is learned unless the open invalidation covers the
entry, a run hit is dropped only by a start that clears that tracker's run,
and a tracker whose run holds its last page and has the learned run's size
learns nothing. The bench's ``workload`` run gained a window of the same
streams under context invalidations of a context that no stream uses, and
background invalidation threads now end when stopped (one still waiting
could run beside the next window's thread).

Seeds 1 to 24, lowest port of each run (``make bench-one TEST=workload
SEED=N``, with ``BENCH_PERIOD=1.0`` for the 1000 MHz grade, and ``make
gpu-bench GRADE=gpu`` with ``GPU_RUNS`` listing the seeds; the earlier RTL
with the same bench in a build folder of its own):

============================  =======================  =======================  ================
Configuration                 Shared slots, lowest     Other context, lowest    Below 0.9
============================  =======================  =======================  ================
Four trackers, 1.176 ns, old  0.938                    0.814                    22 of 24
Four trackers, 1.0 ns, old    0.935                    0.786                    21 of 24
Twelve trackers, old          0.891                    0.870                    15 of 24
Four trackers, 1.176 ns       0.953                    0.934                    none
Four trackers, 1.0 ns         0.948                    0.933                    none
Twelve trackers               0.897 (seed 10)          0.917                    1 of 24
============================  =======================  =======================  ================

That is the third attempt at row 51's target, after row 49's run hit and a
clear of only the covered runs (r21, not taken). Seed 10 at twelve trackers
still gives 0.897. Its demand walks are the first page of each new run,
whose prefetched entry the partner stream's first page replaces in the main
TLB and the walk cache, and the tracker learns the new run only once its
stream has entered it. The miss stands in ``signoff/pending`` under an own
key with that cause. Holding a second run in each tracker would cover it and
was not tried.

Synthesis and layout
--------------------

=========================  ===============  ===============  ===============
Level                      850 MHz          1000 MHz         GPU derivative
=========================  ===============  ===============  ===============
Slice cells, synthesis     34,070           34,070           40,736
Slice area, synthesis      11,037.7 um2     11,037.7 um2     12,063.2 um2
Top cells, synthesis       9,917            9,811            9,917
=========================  ===============  ===============  ===============

The derivative's measured outline moved with its netlist to 139.698 x 185.760
um for the slice (25,950.3 um2) and 591.084 x 238.140 um for the top
(140,760.7 um2, aspect 2.482), against r21's 139.536 x 185.760 and 590.490 x
238.140 um.

At 1000 MHz the slice first routed to 53.03%, over the 53.0% goal, with two
fill inputs short of setup (flow figures):

::

  u_miss.fill_port_desc[18]$_DFF_P_/D  1159.42  1164.14  -4.72 (VIOLATED)
  fill_desc[18] (in) -> hold6441 -> hold6442 -> hold6443 -> input799 -> hold7126 -> hold7324
  fast corner: the same path 38.6 ps of hold slack against a margin of 16

790 of its 1,452 hold buffers sat on paths with 30 ps or more of hold slack.
A trim of surplus hold buffers at global route was tried first and taken
back: its prediction did not see that several buffers of one chain were
removed, hold repair put back 197 buffers for 184 taken out, and the slice
routed at -21.2 ps. The fix is a hold ECO on the routed database, as a step
of the final stage (``flow/eco/``, ``GRADE_SLICE_HOLD_ECO`` and
``GRADE_TOP_HOLD_ECO`` in the grade's file). It picks, on the final database
with its extraction and the sign-off's constraints, each hold buffer whose
removal keeps the fast corner's hold slack at every load above the margin
plus 2 ps, zeroing each pick's arcs before the next; takes the picks out of
the routed database; routes the joined nets again; and runs the final stage
again. A first version that removed the buffers in its own session and read
the slack at their drivers was 30 ps off on a write-data net to four SRAMs
(-7.6 ps hold) and was replaced. On the slice the ECO took out 209 buffers
and routed 194 nets again with no violation: 52.96%, +2.9 ps setup in the
flow. The top, laid out again against the ECO'd slice's views, came to
-7.5 ps on ``walk_req_ready`` into the walk queue's ID table, and its ECO,
which tries only buffers on paths that miss setup, took out 7 of them
(+0.8 ps). Those picks go below the flow's own extra 40 ps of hold on the
TCU inputs, which the sign-off does not ask for and flat timing judges.

=================  ===========  ===========  ===========  ===========  ============  ============
Level              Setup (ps)   Hold FF      Overflow     Util.        Cells         DEF
=================  ===========  ===========  ===========  ===========  ============  ============
Slice, 850 MHz     +41.4        +4.0         15           52.93%       39,771        4aa148ccf617
Top, 850 MHz       +59.3        +10.2        39                        15,392        2ba83cf6c140
Slice, 1000 MHz    +2.9         +6.1         19           52.96%       39,578        32793c94195d
Top, 1000 MHz      +0.8         -17.6 (1)    20                        15,271        1cc5f5148d29
Slice, GPU         +15.2        +7.8         1            52.56%       47,686        3e2a7bcf66b8
Top, GPU           +45.1        +10.5        30                        15,127        e82fdf953925
=================  ===========  ===========  ===========  ===========  ============  ============

Setup and hold are the layout flow's own figures. (1) Against the flow's
extra 40 ps of hold on the TCU inputs; the sign-off reads the top's hold
below.

Sign-off
--------

Each level ran whole with ``--record``, one at a time, in the development
build folder (``runs/excerpts/r22_*``). The own checks ran for each grade
after its top.

================  ==============  ================  ==========  ========  ==================
Level             Verdict         Setup / hold ps   Power mW    IR drop   Mutants caught
================  ==============  ================  ==========  ========  ==================
850 MHz slice     PASS (28)       +46.2 / +3.2      26.8        0.11%     29 of 30, 20 of 20
850 MHz top       PASS (29)       +56.1 / +9.3      113.5       0.51%     29 of 30, 19 of 20
1000 MHz slice    PASS (28)       +26.9 / +2.3      32.0        0.20%     29 of 30, 20 of 20
1000 MHz top      PASS (29)       +24.2 / +8.4      135.5       0.61%     29 of 30, 19 of 20
GPU slice         PASS (28)       +19.6 / +8.5      30.5        0.95%     27 of 30, 19 of 20
GPU top           PASS (29)       +44.9 / +8.4      128.3       0.51%     28 of 30, 20 of 20
================  ==============  ================  ==========  ========  ==================

The 1000 MHz flat hold, +2.3 ps, is at the slices' SRAM write data
(``wd_in[18]``), as in the slice alone, and the ECO did not touch that path
(+6.1 ps in the flow's report before and after it).

Own checks: 10 of 10 at 850 MHz (flat +62.5 / +9.3 ps, insertion 485.9 ps)
at 1000 MHz (flat +29.3 / +2.3 ps, insertion 488.1 ps) and in the derivative
(flat +42.7 / +8.4 ps, insertion 493.0 ps).

Mutant survivors beyond the known ones (``slice_arb.sv:170``, caught by
``unit-run-fill``, and CPFI bit 31) were five mutants of the trackers' run
logic in ``slice_stride``, which the new unit bench ``unit-run-known``
catches in copies of the RTL (*Colfax-TBU verification plan*). The
derivative's slice IR drop rose from 0.13% to 0.95% of its 1.0% share; it
was not traced.

A fresh clone of 77dd6ac with an empty build folder rebuilt all six routed
DEFs equal to the signed-off ones, the two ECO'd 1000 MHz levels included.
The own checks of the 1000 MHz grade ran the slice's final stage again midway
(a comment in the ECO's script had changed since the layout), which left the
same DEF.

Hand-off views
--------------

``make handoff`` ran for both grades on the signed-off build. Its first run
failed the slice's shift-mode comparison at 850 MHz, because the three
pending rows for ``m_req_valid`` and ``m_rsp_ready`` no longer missed:

::

  BOUNDARY FAIL: m_req_valid setup is listed as pending but agrees within 5 ps (+0.34): remove its row
  BOUNDARY FAIL: m_rsp_ready setup is listed as pending but agrees within 5 ps (+0.02): remove its row
  BOUNDARY FAIL: m_rsp_ready hold is listed as pending but agrees within 5 ps (+0.00): remove its row

With the rows removed, every model agreed with its netlist within 5 ps (largest
gaps 3.95 and 3.78 ps at 850 MHz, 3.97 and 3.96 ps at 1000 MHz, slice and
top), every view read back, and ``make handoff-check-bad`` saw all four
damaged views fail at each grade. The derivative has no hand-off views yet.

What was not run
----------------

The release bars were not run, so release 1.4 is not released. Power and IR rest on
the SRAMs' stated power and typical-only timing views, so they are estimates.
