Colfax-TBU integration notes
============================

Colfax-TBU is delivered as one hard macro, ``colfax_tbu``, which contains four
copies of the hardened slice ``tbu_slice``. The SoC places three of them, two on
the GPU's memory ports and one on display and camera. This page lists what the
chip must provide around the block. The ports themselves are specified in
*Colfax-TBU interface*.

Clocks
------

=============  ==========  =============================================================
Clock          Frequency   Source
=============  ==========  =============================================================
``clk_tbu``    850 MHz     The clock of the four masters, from the same source and with
                           their clock trees balanced to the block's insertion delay
``clk_fab``    500 MHz     The fabric clock of the AHB-Lite bus, asynchronous to
                           ``clk_tbu``
both           100 MHz     The tester's shift clock, in mode ``shift``
=============  ==========  =============================================================

The master ports run register to register. Their budgets (470 ps in, 530 ps
out) hold only when the masters' clock trees reach their registers with the
same insertion delay as the block. The block's insertion delay is at most
595 ps at the slow corner, and its measured value is in the Liberty views.
The walk and invalidation interface has 640 ps each way and the AHB-Lite
port 1000 ps each way. In functional mode the scan ports have 150 ps outside
the block, because nobody reads the chain ends while ``scan_en`` is low.
The budgets are listed in *Colfax-TBU plan*, Top port budgets.

Resets
------

Both resets are active low and are asserted asynchronously. Each is
synchronized inside the block. Hold each reset for at least 16 cycles of the
slower of the two clocks (32 ns with ``clk_fab`` at 2 ns), with both clocks
running, so that every synchronous reset in the domain acts and the other
domain's synchronizer sees it. At power-up assert both together.

The TCU's side of the walk and invalidation interfaces and all four master
ports belong to the ``clk_tbu`` reset domain and must be reset with
``rst_tbu_n``. A master that keeps requests outstanding across the reset waits
for responses that are lost. A TCU that is not reset may answer a walk after
the reset under an ID that the block has reused. The block drops a response
whose ID is not outstanding, but it can't tell an old response from a new one
under a reused ID. An invalidation cut by the reset stays held by the TCU and
is applied again after it.

``rst_fab_n`` alone resets only the AHB-Lite slave. A register write that was
already crossing to ``clk_tbu`` may still land, the ``clk_tbu`` configuration
is kept, and the first access after the reset waits until the crossing is
idle. The AHB-Lite master may therefore be reset with ``rst_fab_n`` alone.

Translation control unit
------------------------

The TCU must follow these rules. The block can't check them.

* Update the page tables before raising ``inv_req_valid``.
* Answer walks from the updated tables while ``inv_req_valid`` is held, and
  never wait for ``inv_req_ready`` before answering a walk. The invalidation
  completes only after every response looked up before it has left its master
  port, and such a response may wait for a walk that the invalidation made
  stale. A TCU that holds that walk back deadlocks with the master port.
* Keep only one invalidation open at a time. The next one may be raised in the
  cycle after ``inv_req_ready``.
* Describe every page of a run with the same run.

Masters
-------

Responses on each master port are in request order. A master that holds
``m<i>_rsp_ready`` low delays the completion of every invalidation, for all
four ports, until its waiting responses have been taken. A master must not
make taking a response depend on an invalidation completing.

Floorplan and pins
------------------

The block is a 2.5:1 rectangle of 567.054 x 227.340 um at the first full pass
to GDS (*Colfax-TBU plan*, Floorplan). This outline is proposed for the limits
but not yet locked, and it follows the cell count until it is. The exact outline and pin shapes
are in the LEF.

======  ===========================================================================
Edge    Pins
======  ===========================================================================
South   Master ports 0 to 3 in slice order, from west to east, each under its slice, on M5
North   Walk interface (``walk_*``) and invalidation interface (``inv_*``), toward the east end, on M5
West    AHB-Lite (``ahb_*``), clocks, resets and scan, beside the north strip, on M4
======  ===========================================================================

The block routes its signals on M1 to M7, and M8 and M9 over it hold its power
mesh, so chip signals are not routed over the block.

Power
-----

The block has one supply and one ground. Its grid is a mesh on M8 and M9, and
the chip's grid connects to the 26 M9 shapes of each supply pin. Inside, the
slices have their supply pins on M6, and the top's grid reaches them from M8.
The block's static IR drop is at most 2.0% in the top and 1.0% in a slice, 3%
in all, when fed at those M9 shapes.

Scan
----

The block has 19 scan chains, which shift at 100 MHz while ``scan_en`` is high.
``scan_en`` also opens every clock gate. In functional mode ``scan_en`` must be
low. ``scan_out`` then follows the last flop of each chain and is not held low,
so the chip must ignore it.

=========  ============  =========================================
Chains     Clock         Registers
=========  ============  =========================================
0 to 15    ``clk_tbu``   Slice s holds chains 4s to 4s+3
16, 17     ``clk_tbu``   The top's ``clk_tbu`` registers
18         ``clk_fab``   The top's ``clk_fab`` registers
=========  ============  =========================================

Every scan flop inverts the data that passes it. The order and polarity of
each chain are in the hand-off netlist. The four flops of the two reset
synchronizers are not on a chain.

Hand-off views
--------------

=============================  ==========================================================
View                           Contents
=============================  ==========================================================
GDS                            Layout of ``colfax_tbu`` with the four slices merged in
LEF                            Outline, pins and obstructions of ``colfax_tbu``
Liberty                        Timing views at the slow, typical and fast corners
Netlist                        Verilog after layout, with scan chains
SPEF                           Extracted parasitics at each corner
SDC                            One file for each mode, ``func`` and ``shift``
Crossing inventory             *Colfax-TBU crossing inventory*
=============================  ==========================================================

The same views are built for ``tbu_slice``. ``make handoff`` builds them from
the routed databases and collects them in one folder. Each Liberty view is
written in a session with one corner loaded, from constraints without the
driving cell of the clock port, and the clock's source latency is left to the
chip. Timing through the SRAM macros rests on their typical-only views, so
those arcs in every corner's Liberty are estimates. The SDC files count port
budgets from the mean clock arrival at the registers, with the helper of the
sign-off installation (``/opt/signoff/sdc.tcl``), which the integrator's
timing session must also be able to source. The SPEF is the layout flow's own
extraction; the sign-off command extracts its own for every check.
