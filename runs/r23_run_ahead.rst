r23: the run ahead in the derivative's trackers
================================================

With twelve streams per port, every stream paired on shared slots with
another (stream k with bit 1 set starting at stream k - 2's page with
``m << 18 ^ m << 26`` XORed in, even streams in one context and odd ones in
another, 16-page runs) and the workload's invalidations, release 1.4's RTL
(60419d1) gave less than 0.9 translations per cycle on its lowest port in 5
of 24 single draws (lowest 0.868). Four trackers with the same input gave at
least 0.930 at 1.176 ns and 0.921 at 1.0 ns. Two causes showed in the ports
and the RTL:

* the first page of each new run relied on its prefetched page entry in the
  main TLB and on the walk cache, whose slots the partner stream's first page
  takes, because a tracker learned the new run only once its stream had
  entered it, so the demand waited for a walk and every later response of
  the in-order port waited behind it;
* a page invalidation of a stream's context cleared every run of that
  context, and the streams lost their run hits until they learned again.

The fix (6f3ad55): with the slice parameter ``RUN_AHEAD`` each tracker keeps
a second run. The fill of the tracker's own prefetch walk whose run does not
hold the tracker's last page teaches that run into the entry that does not
hold the last page, a demand page in either entry hits at E1, a prefetch in
either is a run fill, and the start of an invalidation clears only the
entries that it covers (a page invalidation: its context's entries in its
aligned 64 KB region). The derivative sets ``RUN_AHEAD`` (``gpu/derive.py``).
The four-tracker slice keeps release 1.4's single run: synthesized with the
run ahead, it grew from 34,070 cells and 11,037.7 um\ :sup:`2` to 36,193
cells and 11,302.9 um\ :sup:`2` (+2.4%), and its locked outline routes at
52.93% of the 53.0% goal. Without the parameter, both grades' slice and top
netlists from 6f3ad55 are byte-equal to those from 60419d1 (compared file by
file after synthesis), and their layouts are r22's.

Bench
-----

The bench gained every stream paired on shared slots, with the workload's
invalidations, 3,000 cycles of warm-up and 15,000 measured per draw: two
draws in the ``workload`` run, which the sign-off's gate-level and mutant
runs repeat, and 16 in the ``paired`` run (``make bench``, ``make
gpu-bench``, CI). The earlier ``cases`` run's learned-run test had made the
tracker forget a run by a page invalidation of another region of its
context; it now does so by a new stream that takes the tracker, and passes
on both RTL versions.

Seeds 1 to 24 of the ``paired`` run, 16 draws each: the lowest port of each seed, its lowest and mean over the seeds (the bench's
Verilator binaries built as ``make gpu-bench`` and ``make bench`` build them,
in a folder of their own; 60419d1's RTL with the same bench for the earlier
figures):

==========================  ============  ===========  ==========================
Configuration               Lowest        Mean         Seeds with a draw below 0.9
==========================  ============  ===========  ==========================
Twelve trackers, 60419d1    0.859         0.882        24 of 24 (89 of 384 draws)
Twelve trackers, 6f3ad55    0.984         0.989        none
Four trackers, 1.176 ns     0.921         0.935        none
Four trackers, 1.0 ns       0.919         0.934        none
==========================  ============  ===========  ==========================

``+test=paired`` at seed 1 fails on 60419d1's derivative with 6 of 16 draws
below 0.9 (lowest 0.876) and gives 0.989 on 6f3ad55's. The ``workload`` run
over the same seeds gives, at twelve trackers, at least 0.986 on the main
window, 0.988 on shared slots and 0.975 under another context's
invalidations (0.897 and 0.917 in r22); at four trackers they equal r22's
(0.953 and 0.948, 0.934 and 0.933).

Synthesis and layout
--------------------

The derivative's slice synthesizes to 45,866 cells (10,979 registers) and
12,784.2 um\ :sup:`2`, against 40,736 and 12,063.2 um\ :sup:`2` in r22 (+721
um\ :sup:`2`, 6%). Its measured outline grew to 143.532 x 192.240 um
(27,592.6 um\ :sup:`2`), and the top's to 606.420 x 244.620 um (148,342.5
um\ :sup:`2`, aspect 2.479, channels 10.020 um).

The first layout signed off with two failures (``runs/excerpts/r23_tbu_slice_gpu_first.txt``):

::

  FAIL  mutants      1 of 2 items passed, 1023 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
  FAIL  ir           1 of 2 items passed, 1219 s
          fail drop/VDD: 1.6911 % (at most 1), 11.8 mV at hold8495 (53.703, 191.97)

Every one of the lowest VDD nodes lay on the top row, between the bank
macros (``runs/excerpts/r23_ir_first.txt``). The north pins, centred on the
new width, stood 0.252 um past a multiple of their 0.48 um pitch, within
0.072 and 0.168 um of every VDD strap on M5, so no via reached the top VDD
rail there and it was fed only from the channel's ends; the released slice's
pins stand at 0.156 um, which leaves every other VDD strap 0.144 um clear.
``flow/floorplan.py`` now moves the north pins, all alike, to that phase; the
released floorplan files come out byte-equal.

The next layout ended the final stage at -7.5 ps of hold (flow report) at a
bank SRAM's write data, ``u_arb.write_ctx[4]`` through one inverter to
``g_bank[2].u_bank.u_high.u_macro/wd_in[38]``, with no hold buffer, the SRAM
clocked 20.6 ps after the register, although hold repair after global
routing keeps 16 ps in hand. The derivative's flow constraints now add 20 ps
of hold uncertainty at every SRAM clock pin while ``FLOW_SDC`` is set, as
the top does for its TCU inputs; sign-off and flat timing keep 10 ps.

The mutant survivors were five in the run-ahead logic. The ``cases`` run
gained a phase on the trackers' runs at the ports (*Colfax-TBU verification
plan*, Runs): slot theft from a run learned from its fill on every tracker,
streams through runs of 2 pages, and new frames for each tracker's run and
run ahead under a context invalidation and under page invalidations. On
copies of the derived RTL it fails on four of the five (the size-2 run mask
forced in the train compare, no own learn into a free first entry, the
learned run's low-bit compare inverted, tracker 1's second entry kept through
a context invalidation, each on the tracker drawn). The entry flag stuck at
0 on a step, and the learn of another tracker's run ahead, change only which
entry learns, and survive.

=========================  =============  =============  =============  ============  ============  ============
Derivative, layout         Setup (ps)     Hold FF (ps)   Overflow       Util.         Cells         DEF
=========================  =============  =============  =============  ============  ============  ============
Slice, first layout        +13.6          +7.3           28             52.4%         53,100        b51005c18b95
Slice, pins at the phase   +38.4          -7.5           6              52.5%         53,025
Slice, SRAM hold margin    +38.3          +12.9 (1)      4              52.6%         53,404        2b72a8c9952c
Top, against the last      +43.1          +6.0           3                            15,595        fbe8e4739b65
=========================  =============  =============  =============  ============  ============  ============

Setup and hold are the layout flow's own figures. (1) Against the flow's 30
ps of hold uncertainty at the SRAM clock pins; the sign-off reads the
slice's hold below.

.. image:: img/r23_tbu_slice_gpu_routed.png
   :width: 360

.. image:: img/r23_colfax_tbu_gpu_routed.png
   :width: 600

The derivative's routed slice and top (``runs/img/r23_*``, from the layout
flow's pictures of the last layout).

Sign-off
--------

Each level ran whole with ``--record``, one at a time, in the development
build folder (``runs/excerpts/r23_*``), at cd8e917's sources: the
derivative's slice and top, then the 850 MHz and the 1000 MHz slice and top,
whose DEFs are r22's (4aa148ccf617, 2ba83cf6c140, 32793c94195d,
1cc5f5148d29), since their netlists are. The own checks ran for the
derivative and both grades after their tops
(``runs/excerpts/r23_own_*.txt``).

================  ==============  ================  ==========  ========  ==================
Level             Verdict         Setup / hold ps   Power mW    IR drop   Mutants caught
================  ==============  ================  ==========  ========  ==================
GPU slice         PASS (28)       +29.7 / +13.5     31.3        0.23%     27 of 30, 20 of 20
GPU top           PASS (29)       +50.7 / +9.3      131.0       0.50%     28 of 30, 19 of 20
850 MHz slice     PASS (28)       +46.2 / +3.2      26.8        0.11%     29 of 30, 20 of 20
850 MHz top       PASS (29)       +56.1 / +9.3      113.6       0.51%     29 of 30, 19 of 20
1000 MHz slice    PASS (28)       +26.9 / +2.3      32.1        0.20%     29 of 30, 20 of 20
1000 MHz top      PASS (29)       +24.2 / +8.4      135.8       0.61%     29 of 30, 19 of 20
================  ==============  ================  ==========  ========  ==================

The grades' own checks gave r22's figures, 10 of 10 each (flat +62.5 / +9.3
ps and insertion 485.9 ps at 850 MHz, +29.3 / +2.3 ps and 488.1 ps at 1000
MHz). The derivative's own checks: 10 of 10 (flat +65.6 / +6.5 ps, insertion
567.2 ps against 595, utilization 52.56%, aspect 2.479, channels 10.020 um,
SLVT 6.0% at the top). The flat insertion rose from r22's 493.0 ps; it was
not traced.

The derivative's slice survivors are the two of the run ahead that the
verification plan lists as missed (an entry's last-page flag stuck at 0 on a
step, and a tracker that takes another's run ahead) and the known
``slice_arb.sv:170``, which ``unit-run-fill`` catches. Between sign-off runs
of the slice, the ``cases`` run gained the per-tracker tests that catch the
others: at 4cdcae6 the draw left the two control mutants on one tracker's
bit (the own-entry choice and the learned run's low-bit compare), and at
3a5071f the size-2 run mask on one tracker's entry, each caught at cd8e917.

``.ci/run`` on a clean clone of a6c0073 with an empty HOME passed 21 of 21
steps in 1,516 s, beside the sign-off runs; the later commits change only
documents, the run record and ``runs/signoff.csv``.

What was not run
----------------

The derivative has no hand-off views, and its outlines are not
locked. The release bars were not run, so release 1.4 is not released. A
fresh clone was not used to rebuild the derivative's DEFs in this run.
Power and IR rest on the SRAMs' stated power and typical-only timing views,
so they are estimates.
