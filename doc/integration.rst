Colfax-TBU integration notes
============================

Colfax-TBU is delivered as one hard macro, ``colfax_tbu``, of 567.054 x
227.340 um. It holds four copies of the hardened slice ``tbu_slice``, one for
each streaming master, and a top that walks the page tables through the
translation control unit (TCU) and holds the AHB-Lite register port. This page
says what the chip must provide around each instance. The ports and registers
are specified in *Colfax-TBU interface*, and the crossings in *Colfax-TBU
crossing inventory*.

Figures are from run r18, the clean-checkout build of release 1.2, in which
all four levels, the slice and the top at each of the two speed grades,
passed sign-off with the release bars. Release 1.2 keeps the outline, pins,
clocks and the 850 MHz port budgets of releases 1.0 to 1.1, adds the 1000 MHz
grade, and gives the figures of each grade here. Release 1.3 (ECO 1, run r19)
changes three cells of the slice and none of the figures here but those that
run r19 gives (*Colfax-TBU release notes*, Release 1.3), and ECO 1 below says
which views it replaces.
The SRAM macros have typical-only timing views and a stated power, so every
figure that rests on them is marked as an estimate.

Instances on the SoC
--------------------

The SoC places three instances. Two sit on the GPU's memory ports and one on
display and camera. All three are the same macro with the same views, built
from one netlist with ``STREAM_TRACKERS`` = 4. Nothing is configured per
instance in hardware and no port is strapped. The ID register reads
0x5442_0100 in each, so software tells the instances apart by the address of
their 4 KB register window.

Each instance has its own clocks, resets, walk and invalidation interface and
register port. Only the source of ``clk_tbu`` differs. The two GPU instances
take the clock of the GPU masters that they serve, and the display instance
takes the display and camera clock. In every case ``clk_tbu`` runs at the
frequency of the instance's speed grade, 850 or 1000 MHz (Speed grades,
below), and reaches the instance as described in the section after that. ``clk_fab`` is the
500 MHz clock of the AHB-Lite bus, asynchronous to ``clk_tbu``, and both
clocks run at 100 MHz in scan shift.

A master port that an instance doesn't use is tied off with ``m<i>_req_valid``
low and ``m<i>_rsp_ready`` high, and its outputs are left open.

Speed grades
------------

``colfax_tbu`` comes in two speed grades of ``clk_tbu``: 850 MHz (1.176 ns,
the grade of releases 1.0 to 1.1) and 1000 MHz (1.000 ns, from release 1.2).
Both are built from the same RTL in the same outline. The macro's size, every
pin's name, layer and shape, the SRAMs and their places, the clock names,
``clk_fab`` at 500 MHz, scan shift at 100 MHz, the insertion-delay cap of
595 ps and every cycle figure of *Colfax-TBU interface* are the same, and the
slice's LEF of the 1000 MHz grade is equal to release 1.1's in size and in
every pin (r18). A chip picks one grade for each instance, runs the
instance's masters and TCU port at that grade's clock, and takes all of the
instance's views from that grade's folder:

==========  ==============================  ===============================  =========================
Grade       ``make`` option                 Hand-off folder                  Sign-off configurations
==========  ==============================  ===============================  =========================
850 MHz     ``GRADE=850`` (the default)     ``build/handoff``                ``tbu_slice``,
                                                                             ``colfax_tbu``
1000 MHz    ``GRADE=1000``                  ``build/grade_1000/handoff``     ``tbu_slice_1000``,
                                                                             ``colfax_tbu_1000``
==========  ==============================  ===============================  =========================

``make handoff`` without ``GRADE`` writes both folders, and each folder's
``README`` names its grade and period. The grades are laid out separately, so
their netlists, Liberty, SPEF and SDC differ, and the views of two grades must
not be mixed: a Liberty view of one grade with the netlist or SPEF of the
other describes no layout. The port budgets of each grade are in the table
under Port budgets below. The figures that differ between the grades, all
from run r18:

=================================================  ==================  ==================
Figure, run r18                                    850 MHz             1000 MHz
=================================================  ==================  ==================
Latest ``clk_tbu`` pin, flat, SS, late             477.5 ps            483.3 ps
Worst setup / hold, flat timing of the block       +74.4 / +2.8 ps     +32.9 / +9.5 ps
Worst setup / hold, sign-off of the slice          +53.1 / +12.3 ps    +16.9 / +10.6 ps
Worst setup / hold, sign-off of the top            +69.0 / +9.4 ps     +28.1 / +9.5 ps
Power of one instance, streaming workload          103.2 mW            125.0 mW
Power of one slice, streaming workload             24.2 mW             29.4 mW
Static IR drop, slice / top, worse rail            0.15% / 0.46%       0.16% / 0.56%
Models against netlists, largest gap               3.6 ps slice,       4.0 ps slice,
                                                   3.9 ps top, 3       3.9 ps top, no
                                                   listed shift        listed miss
                                                   misses
=================================================  ==================  ==================

The power and IR figures take each SRAM at its stated power, which scales
with the clock (1.5 and 1.0 mW for each 256x64 and 128x64 at 850 MHz, 1.8 and
1.2 mW at 1000 MHz), so they are estimates.

Clock insertion delay
---------------------

The master ports run register to register, from the master's registers to
registers inside the slices, with nothing to retime them. The GPU and display
clock trees must therefore reach their port registers at the same delay as the
block's own tree reaches its registers. The block's port budgets count from
the mean clock arrival at its registers, and the slices' registers are
balanced to the mean of the top's, so that mean is the figure to balance to.

The cap is 595 ps at the slow corner (SS, 0.63 V, 100 C). It is counted flat,
from the instance's ``clk_tbu`` pin to every register and SRAM clock pin, with
a ``BUFx4_ASAP7_75t_R`` driving the pin and the 5% late derate. The chip may
plan its trees on the cap, and every later run must stay under it.

=====================================================  ======================  ======================
Figure, run r18                                        850 MHz                 1000 MHz
=====================================================  ======================  ======================
Latest ``clk_tbu`` pin, flat, SS, late                 477.5 ps, at a walk     483.3 ps, at a range
                                                       queue register          table register
SRAM clock pins, flat, SS, late                        438.6 to 474.9 ps       446.6 to 480.8 ps
                                                       (estimate)              (estimate)
Earliest ``clk_tbu`` pin, flat, SS, late               428.6 ps                426.6 ps
Mean arrival at the top's port registers, SS           423.0 ps                428.8 ps
Mean arrival at the top's port registers, TT and FF    340.7 ps and 298.3 ps   344.6 ps and 301.0 ps
Farthest port register from its mean, SS               18.3 ps in the top,     20.8 ps in the top,
                                                       15.1 ps in a slice      14.9 ps in a slice
Mean ``clk_fab`` arrival at its port registers, SS     81.9 ps                 80.0 ps
=====================================================  ======================  ======================

The flat figures come from the project's own insertion check, and the mean
arrivals from the sign-off of each level. The Liberty views also carry the
clock tree path of both clock pins at each corner, so the chip's timing sees
the block's insertion delay without further input. They are written with a
source latency of zero, which leaves the tree outside the block to the chip.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. An input budget of 470 ps, for example,
lets the data reach the pin up to 470 ps after the clock edge as the block's
registers see it on average. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF.

=====================================================  ===========  ==============  ==============  ============
Ports                                                  Clock        Outside, max,   Outside, max,   Outside, min
                                                                    850 MHz         1000 MHz
=====================================================  ===========  ==============  ==============  ============
Master inputs (``m<i>_req_*``, ``m<i>_rsp_ready``)     ``clk_tbu``  470 ps          400 ps          0 ps
Master outputs (``m<i>_rsp_*``, ``m<i>_req_ready``)    ``clk_tbu``  530 ps          451 ps          0 ps
Walk and invalidation interface, each way              ``clk_tbu``  640 ps          545 ps          0 ps
AHB-Lite, each way                                     ``clk_fab``  1000 ps         1000 ps         0 ps
``scan_in``, ``scan_out`` in functional mode           the chain's  150 ps          150 ps          0 ps
``rst_tbu_n``, ``rst_fab_n``, to the synchronizers     none         1176 ps         1000 ps         no check
Every port in scan shift                               10 ns        3 ns            3 ns            0 ps
=====================================================  ===========  ==============  ==============  ============

The ``clk_tbu`` budgets keep their share of the period at both grades (40.0%
in, 45.1% out, 54.5% each way at the TCU), since the masters and the TCU move
to the instance's grade with it.

``scan_en`` is held low in functional mode and high in shift, and changes
only between shift cycles. The reset inputs may be asserted asynchronously,
because they reach only the reset synchronizers. In r18 the sign-off of all
four levels met every budget of its grade in both modes at the slow, typical
and fast corners, and flat timing of the whole block passed with +74.4 ps of
setup and +2.8 ps of hold slack at 850 MHz and +32.9 and +9.5 ps at 1000 MHz.
Paths through the SRAMs in these figures are estimates.

Resets
------

Both resets are active low, asserted asynchronously and synchronized inside
the block. Hold each one for at least 16 cycles of the slower clock (32 ns
with ``clk_fab`` at 2 ns), with both clocks running. At power-up assert both
together, so that the register crossing is reset too. Either may then be
released first. Until ``STATUS.TBU_RUN`` reads 1, accesses to ``clk_tbu``
registers get an ERROR response, so software waits for it before it writes
the configuration. When each port leaves reset is given in *Colfax-TBU
interface*, Clocks and resets.

Each domain may also be reset alone.

=============  =======================================  ====================================
Reset alone    Emptied or back to its reset value       Kept
=============  =======================================  ====================================
``rst_tbu_n``  Every TLB, the walk cache, the trackers  ``ID`` and ``STATUS``. The register
               and queues, ``SCTRL``, the range table   port keeps answering, with ERROR for
               and the counters. Requests, responses    ``clk_tbu`` registers
               and walks in flight are lost
``rst_fab_n``  The AHB-Lite slave                       Everything on ``clk_tbu``, so
                                                        translation goes on. A write already
                                                        crossing lands whole
=============  =======================================  ====================================

After a reset of ``clk_tbu`` software must write the range table and ``SCTRL``
again. The registers come out of reset as below, and every field is described
in *Colfax-TBU interface*, Register map.

===================================  ======  ==============================================
Registers                            Clock   Value after reset
===================================  ======  ==============================================
``ID``                               fab     0x5442_0100, a constant
``STATUS``                           fab     0, with ``TBU_RUN`` set once ``clk_tbu`` is
                                             out of reset
Range table, every entry and slice   tbu     0, so every range entry is invalid
(``RBASE`` to ``RCTRL``)
``SCTRL`` of each slice              tbu     0x3, prefetch and the range table enabled
``CXLAT``, ``CWALK``, ``CPFI``,      tbu     0
``CPFU`` of each slice
===================================  ======  ==============================================

The four masters and the TCU's side of the walk and invalidation interfaces
belong to the ``clk_tbu`` reset domain and must be reset with the instance's
``rst_tbu_n``. A master that kept requests outstanding across the reset would
wait for responses that are lost. A TCU that is not reset may answer an old
walk under an ID that the block has reused, and the block can't tell it from
the new one. The AHB-Lite master may be reset with ``rst_fab_n`` alone.

Translation control unit
------------------------

The block can't check these rules, so the TCU must keep them for each
instance.

* Update the page tables before raising ``inv_req_valid``.
* Answer walks from the updated tables while ``inv_req_valid`` is held, and
  never wait for ``inv_req_ready`` before answering a walk. The invalidation
  completes only after every response looked up before it has left its master
  port, and such a response may wait for a walk that the invalidation made
  stale. A TCU that holds that walk back deadlocks with the master port.
* Keep only one invalidation open at a time. The next one may be raised in the
  cycle after ``inv_req_ready``.
* Describe every page of a run with the same run.
* Send each invalidation to every instance that may hold the translations it
  covers, because each instance caches on its own.
* Hold an invalidation that a reset of ``clk_tbu`` cut, and raise it again
  after the reset.

Masters
-------

Responses on each master port come back in request order. A master that holds
``m<i>_rsp_ready`` low delays the completion of every invalidation, on all four
ports, until its waiting responses have been taken. A master must therefore
not make taking a response depend on an invalidation completing.

Outline and pins
----------------

=====  =====  ==========================================================
Edge   Layer  Pins
=====  =====  ==========================================================
South  M5     Master ports 0 to 3 in slice order from west to east, each
              under its slice
North  M5     Walk and invalidation interface, toward the east end
West   M4     AHB-Lite, clocks, resets and scan
=====  =====  ==========================================================

The block routes signals on M1 to M7, and its power mesh takes M8 and M9. The
LEF obstructs every layer over the whole die, so no chip signal crosses the
block.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Each is a pin of 26
vertical M9 stripes, 1.6 um wide on a 21.6 um pitch, running nearly the full
height of the die. The chip's grid connects to those stripes, and the IR
figures below are taken with the supply fed there.

The 3% static IR limit per rail is split between the levels because their
drops add. By budget the slice takes 1.0% and the top 2.0%, which leaves
nothing to the chip, but the drops measured in r18 leave it over 2.2% at
either grade.

=================================================  ===========  ===========  ===========  ===========  =======
Figure, run r18                                    ``VDD``,     ``VSS``,     ``VDD``,     ``VSS``,     Budget
                                                   850 MHz      850 MHz      1000 MHz     1000 MHz
=================================================  ===========  ===========  ===========  ===========  =======
Static IR drop inside a slice                      0.15%        0.10%        0.16%        0.16%        1.0%
Static IR drop in the top, to the slices' pins     0.46%        0.46%        0.56%        0.56%        2.0%
Sum, an upper bound                                0.61%        0.57%        0.72%        0.72%        3%
Left to the chip's grid within 3%                  2.39%        2.43%        2.28%        2.28%
=================================================  ===========  ===========  ===========  ===========  =======

The sums are taken before rounding, and they are upper bounds because the
worst points of the two levels lie in different places. The percentages are of
the 0.7 V supply (0.46% is 3.2 mV). Power on the testbench's streaming
workload at the typical corner is 103.2 mW for one instance at 850 MHz, 24.2
mW of it in each slice, and 125.0 mW at 1000 MHz, 29.4 mW in each slice.
The drops and the power take every SRAM as active at its stated power (1.5
mW for each 256x64 and 1.0 mW for each 128x64 at 850 MHz, 1.8 and 1.2 mW at
1000 MHz) and rest on the SRAMs' typical-only views, so all of them are
estimates.

Scan
----

Each instance has 19 chains, which shift at 100 MHz while ``scan_en`` is high.
Slice ``s`` holds chains 4s to 4s+3 on ``clk_tbu``, chains 16 and 17 run
through the top's ``clk_tbu`` registers and chain 18 through its ``clk_fab``
registers. ``scan_en`` also opens every clock gate, so it must be low in
functional mode. ``scan_out`` then follows the last flop of its chain and is
not held low, so the chip ignores it. Every scan flop inverts the data that
passes it, and the order and polarity of each chain are in the hand-off
netlist.

ECO 1
-----

Release 1.3 is ECO 1 on the released layouts of release 1.2, at both grades.
It changes only the slice, by three cells on its ``m_req_ready``, and hands
off new slice views and a new top GDS. Every pin, the outline, the clock tree
and every placed cell of both levels stay where release 1.2 put them, and the
slice's LEF is byte for byte release 1.2's, so the chip's floorplan, routing
and pin assignment are untouched. The top is not laid out again: its DEF,
netlist, LEF and constraints are release 1.2's.

====================  ==================================  =====================================
View                  Release 1.3 (ECO 1)                 Replaces
====================  ==================================  =====================================
Slice GDS             The ECO'd slice                     Release 1.2's slice GDS
Slice netlist         Three cells more                    Release 1.2's slice netlist
Slice SPEF            Extraction of the ECO'd slice       Release 1.2's
Slice Liberty         Models of the ECO'd slice           Release 1.2's
Slice SDC             From the same constraints, on the   Release 1.2's
                      ECO'd netlist
Top GDS               Release 1.2's top with the ECO'd    Release 1.2's top GDS
                      slice merged in
Top Liberty and SDC   Written again, linking the ECO'd    Release 1.2's
                      slice's models
Slice LEF, top LEF,   Unchanged                           Nothing
top netlist and SPEF
====================  ==================================  =====================================

``make handoff`` collects ECO 1's views in ``build/eco1/handoff`` (850 MHz)
and ``build/grade_1000/eco1/handoff`` (1000 MHz), and its README names the
ECO. ``LEVELS=released`` collects release 1.2's views instead.

One port behaves differently. ``m<i>_req_ready`` is low for one cycle at each
write to a range entry of slice ``i``, the cycle before the write takes effect
(*Colfax-TBU interface*, Master ports and Register port). Range entries are
written by software through the AHB port, a few times per mapping, so the
throughput of the workload does not change. A master must already accept
``ready`` low for a cycle at any time, as in the bank bubble of earlier
releases.

Hand-off views
--------------

``make handoff`` collects the views of both levels, ``tbu_slice`` and
``colfax_tbu``, in the grade's folder (``build/handoff`` at 850 MHz,
``build/grade_1000/handoff`` at 1000 MHz, Speed grades above) and reads each
one back. It builds the layout first if needed (``make layout``). ``make
signoff`` rebuilds every level, runs the project's sign-off on the slice and
then the top, and runs the project's own checks, for each grade. The views of
release 1.2 were built by run r18 from a clean checkout (*Colfax-TBU release
notes*, Release 1.2).

=====================  ==============================================================
View                   Contents
=====================  ==============================================================
GDS                    Layout of each level, with the slices merged into the top
LEF                    Outline, pins, obstructions and supply pins
Liberty                One model per mode (``func``, ``shift``) and corner (``slow``,
                       ``typical``, ``fast``), from the sign-off command's extraction
Netlist                Verilog after layout, with the scan chains
SPEF                   The sign-off command's extraction of the layout, under the name
                       of each corner. The kit's extraction rules hold one process
                       corner, so the three files hold the same parasitics
SDC                    One stand-alone file per level, mode and corner
Crossing inventory     *Colfax-TBU crossing inventory*, and every crossing of the top that
                       the sign-off command's crossing check finds on the layout, register
                       by register, with its row of the inventory
=====================  ==============================================================

The SPEF, the models and the stand-alone SDC all rest on the layout and the
parasitics that sign-off timed. ``make handoff`` runs the sign-off command's
parasitics check alone on each level and takes its extraction. Where a whole
sign-off run of the same layout is in the build folder, the two extractions
must be equal. In r12 they were, at both levels.

Each SDC is written from the committed constraints of its mode in a session
of its own corner on the routed netlist and that extraction. The committed
constraints count every port budget from the mean clock arrival at the
registers, which the sign-off installation's helper finds. The hand-off SDC
writes each port delay against the clock pin of the register nearest that
mean instead, so it needs no helper. That register can differ between corners,
which is why there is one file per corner. Each file is timed again in its
session, and its worst setup and hold must equal the committed constraints'
within 1 ps.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its corner loaded, from the
hand-off SDC of its mode and corner without the clock ports' driving cells,
which the model would otherwise count into every arc. The clocks have a source
latency of zero, so the model carries the block's own tree from each clock pin
and leaves the tree outside the block to the chip. The top's model is written
with the slice's model of the same mode and corner in each slice's place.

The model's clock-to-output arcs carry no on-chip-variation derate, while its
setup and hold arcs come from the derated session. Use the models with the
chip's usual derate of 5% each way on cell delays, as the comparison below
does. Without it the outputs came out about 20 ps optimistic.

``make handoff`` compares each model with the netlist that it came from. The
worst setup and hold slack at every port is timed once on the routed netlist
with the SPEF, and once on the model in a wrapper, with the same constraints,
a 40 ps edge at every data input (a step of the models' tables) and 10 fF on
every output. Every slack must agree within 5 ps. A Liberty pin holds only a
capacitance, so a driving cell sees the wire's resistance on the netlist side
only, and the comparison gives the data inputs an ideal edge for that reason.
With the mode SDC's ``BUFx4_ASAP7_75t_R`` instead, ports with long input wires
(``inv_ctx``, ``m_req_ctx``) were up to 7 ps apart in a development session.

===========  =====  =================  ==============  ==============  =============================
Level        Ports  Slacks compared,   Largest gap,    Largest gap,    Left out
                    each mode and      850 MHz, run    1000 MHz, run
                    corner             r24             r24
===========  =====  =================  ==============  ==============  =============================
tbu_slice    389    724                3.95 ps         3.97 ps         ``slice_id``
colfax_tbu   779    1,502              3.78 ps         3.57 ps         ``rst_tbu_n``, ``rst_fab_n``
===========  =====  =================  ==============  ==============  =============================

No port is listed as a miss. The comparison fails if a listed row's miss
disappears. Up to release 1.3 the 850 MHz slice's shift models were 5.6 to
31.7 ps pessimistic at ``m_req_valid`` and ``m_rsp_ready``, whose paths run
through the sum output of a full adder (a non-unate arc) into the response
counter, whose arcs the model writer merges. On release 1.4's layout (run
r22) they agree within 5 ps there, and their three rows were dropped.

The two modes give nearly the same models: the slice's differ by under 1 ps
in five or six table entries at each corner, and the top's by up to 4.9 ps.
``scan_en`` is a constant in both modes, and the scan flops' arcs do not depend
on it, so a model written from the other mode passes the comparison. On release
1.0.1's layout in a development build, the shift model against the
functional netlist agreed within 3.8 ps at the slice and 3.4 ps at the top.
``make handoff-check-bad`` shows the comparison failing on the slice view
that the top's own layout reads instead (by up to 11.7 ps), along with a
Liberty view without one pin, an SDC without its reference pins and a slice
GDS without one of its SRAMs.

Exceptions at the ports
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===========================  ==================================================
Port                   Constraint                   How the views carry it
=====================  ===========================  ==================================================
``rst_tbu_n``,         One ``clk_tbu`` period from  The models give each reset a setup and hold arc
``rst_fab_n`` (top)    the pin (1176 ps, or 1000    that counts the block's clock latency, so they
                       ps at 1000 MHz), counted     allow 60 to 398 ps more than the bound (r18).
                       without clock latency, and   The chip's constraints must carry the bound
                       no hold check                itself. Inside the block the pins leave 723.8
                                                    ps (``rst_tbu_n``) and 1162.3 ps
                                                    (``rst_fab_n``) of it at 850 MHz and 654.0 and
                                                    985.3 ps at 1000 MHz, at the slow corner (r18),
                                                    and their arcs can be disabled. The stand-alone
                                                    SDC holds the exception
``slice_id`` (slice)   The same, one period         As for the resets. The top ties ``slice_id`` of
                       without latency and no hold  each copy to a constant, so the top's timing does
                       check                        not use these arcs
``scan_en``            Held at 0 in ``func`` and    Neither model has an arc on ``scan_en``. The chip
                       at 1 in ``shift`` by case    holds it by case analysis in each mode, as the
                       analysis                     stand-alone SDC does, and changes it only between
                                                    shift cycles
``scan_in``,           Port budgets of 150 ps       Ordinary arcs in both modes, because the scan
``scan_out``           against the chain's clock    flops' arcs do not depend on ``scan_en``
Register crossings     One ``clk_tbu`` period       Inside the top only, between its own registers, so
(top)                  without latency and no hold  they reach no port and no model arc. Sign-off and
                       check, between ``clk_fab``   the crossing table cover them
                       and ``clk_tbu``
=====================  ===========================  ==================================================

The layout flow's own relaxations (four periods on ``scan_en`` and a
``-40 ps`` hold budget on the walk inputs) are read only by the layout flow.
No hand-off view carries them.

The slice views that the top's own layout and sign-off read are not in the
hand-off: ``build/flow/tbu_slice/tbu_slice.lef`` and the slice's Liberty at
each corner beside it, written from the layout flow's constraints (with
``scan_en`` free) and the layout flow's extraction, one corner a session,
as in release 1.0.

Read-back
~~~~~~~~~

``make handoff`` reads every view back without the sign-off installation on
the path. The LEF is read in the open layout tool, the GDS with the layout
viewer's Python module against the LEF, and the Liberty, netlist, SPEF and SDC
of each corner and mode in the open timing tool. The GDS must hold one top cell
named as the level, an outline equal to the LEF's size, the SRAM cells by
name and count (8 of 256x64 and 1 of 128x64 in the slice, 2 of 256x64 of its
own and 38 in all in the top), no 256x128 cell, and a pin shape on the pin's
layer under every LEF pin rectangle. The read-back fails if a view does not
load, a port is missing from one of the netlist, LEF and Liberty, or a clock
is missing. The SRAM arcs in every Liberty corner rest on the typical-only
views, so they are estimates.

The folder holds, for ``<level>`` each of ``tbu_slice`` and ``colfax_tbu``:

* ``gds/<level>.gds``, ``lef/<level>.lef`` and ``netlist/<level>.v``,
* ``lib/<level>_<mode>_<corner>.lib`` and ``spef/<level>_<corner>.spef``,
* ``sdc/<level>_<mode>_<corner>.sdc``,
* ``crossings.rst`` and ``crossings_found.tsv``, and a ``README`` that lists
  the views, the extraction they rest on, the slack comparison of each SDC,
  the boundary comparison of each model and the read-back results.

In r09, r12 and r18 (at both grades) the crossing check found 125 crossings
in the top, every one of them in a row of the inventory. The GDS does not contain the SRAMs' own
layout, which is empty in the kit, so only their placement is read back.
