Colfax-TBU release 1.0
======================

Colfax-TBU is a translation buffer unit for a GPU and display SoC. It
translates the 48-bit virtual addresses of four streaming masters into 40-bit
physical ones, one hardened slice ``tbu_slice`` for each master, under a top
``colfax_tbu`` that walks the page tables through the translation control unit
and holds the AHB-Lite register port. It is built on ASAP7 for 850 MHz, as one
hard macro of 567.054 x 227.340 um that holds four copies of the 133.704 x
174.960 um slice.

Release 1.0 is the commit that carries the tag ``v1.0``. Its layout and
sign-off were built by one ``make signoff`` from a fresh clone of commit
96eb31f with an empty build folder (run r09), and the release bars by
``signoff run --release`` at both levels on that build (run r10). The commits
between 96eb31f and the tag change only documents, run records, the
protocol models, the hand-off rules and scripts (among them the rule that
rewrites the top's views, and a table that the own crossing check can now
write), and nothing that the layout or the sign-off reads.

Exit criteria
-------------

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
--------------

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
-----------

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
