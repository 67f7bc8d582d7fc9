r13: where the area and power of release 1.0.1 go
==================================================

Before changing anything for release 1.1 we read r12's build of release
1.0.1 back: its routed databases and netlists, and the sign-off command's
power check run again on it at both levels
(``signoff run signoff/LEVEL.toml --only power --out DIR``). The power check
gave every figure of r12 to the last digit, and its per-instance tables were
equal to r12's byte for byte. ``scripts/cell_report.py`` and
``scripts/power_report.py`` made every table below (full output in
``runs/excerpts/r13_*``). The slice was at 54.9% utilization against the
planned 53.0%, and took 44.44 mW on the streaming workload, 188.10 mW the
block.

Area by class
-------------

The reports class each cell by its master and by the stage database where
its name first appears, so buffers of the same prefix from two steps are told
apart (global placement repairs the design under the ``rebuffer`` prefix
that setup repair uses later). Taps, fill and macros are counted apart.

====================================  ====================  ====================
Class                                 Slice, cells / um2    Top, cells / um2
====================================  ====================  ====================
Logic from synthesis                  25,456 / 2,669.5      6,819 / 730.6
Scan flops, no reset                  6,003 / 2,188.1       78 / 28.4
Scan flops, synchronous reset         2,830 / 1,031.8       2,869 / 1,046.4
Clock gates                           404 / 111.9           89 / 24.7
Hold repair                           3,727 / 298.1         1,070 / 91.0
Design repair                         2,654 / 180.4         3,113 / 278.5
Timing repair                         885 / 76.5            149 / 13.5
Clock tree                            708 / 188.7           322 / 104.3
Port buffers                          355 / 28.2            747 / 56.4
Standard cells in all                 43,170 / 6,779.7      15,339 / 2,380.3
Taps                                  3,045 / 88.8          2,528 / 73.7
====================================  ====================  ====================

Utilization counts standard cells, taps and macros over the core: 54.92% for
the slice (6,779.7 + 88.8 + 5,979.1 um2 over 23,392.9 um2), as the sign-off
report gives it. The largest units of the slice are the response buffer
(1,123 um2), the banks (1,105 um2 without their macros), the range table
(984 um2) and the miss table (876 um2). Combinational cells carry no module
in their names, so each was given to the unit of the nearest registers or
SRAMs that its output reaches, shared evenly where it reaches several.

Hold repair ends on these pins in the slice:

==============================  ==========  ==========  ==========
End of the buffer chain         Chains      Buffers     um2
==============================  ==========  ==========  ==========
Scan input (SI) of a flop       2,296       2,476       190.2
Data input of a flop            347         858         75.6
Logic cell                      85          152         13.4
SRAM data, address, enable      117         138         10.7
Other                           75          103         8.1
==============================  ==========  ==========  ==========

Power
-----

=====================  ===========  ===========
Figure (mW)            Slice        Block
=====================  ===========  ===========
Power                  44.440       188.097
Internal               27.218       6.169
Switching              2.994        0.875
Leakage                1.228        0.293
Clock                  3.231        1.428
Sequential             4.737        0.669
Combinational          1.706        0.394
Macro                  34.767       185.606
=====================  ===========  ===========

The block's internal, switching and leakage figures are the top's own cells,
and its macro figure holds the four slices and the walk cache. The
per-instance table sums to 31.44 mW in the slice. The rest, 13.0 mW, is the
SRAMs' stated power (1.5 mW for each 256x64 and 1.0 mW for the 128x64, every
macro active), which the check adds on top.

Of the 31.44 mW, the nine macros' Liberty views take 21.77 mW, and 20.59 mW
of that is the clock pin: 1.345 pJ on each edge, with no condition on the
enable, so 2.29 mW a macro at 850 MHz. The bank macros are enabled in 6.6 to
7.2% of the workload's cycles and the tracker's in 13.2%, the walk cache's
in about 17%. Then come the clock tree (3.10 mW), the flops on a free clock
(4.12 mW for 3,821 flops, 1.08 uW each) and the gated flops (0.61 mW for
5,012, 0.12 uW each). The logic from synthesis takes 0.92 mW.

Clock gating
------------

In the slice 5,012 of 8,833 flops (56.7%) are behind a clock gate, 3,813 of
them behind the 366 gates that synthesis adds for enables of 8 bits or more
and 1,199 behind the RTL's 38. In the top 2,336 of 2,957 (79.0%) are. The
gates with 16 flops or more are all the RTL's: the micro-TLB ways (88 flops,
clock on in 1.1% of cycles), the stream trackers' runs (75 flops, 2.0 to
2.3%), the walk register (59 flops, 1.6%) and the response output register
(48 flops, 65.8%). Of the other 390 gates, 208 run under 1% of the cycles,
and 20 run in over 98% (the stride unit's page and request registers, the
miss table's tracker numbers, the invalidation scan index), so they save
nothing.

1,949 flops of the slice have an enable that no gate serves. For 1,379 of
them the enable was merged into the data logic before gating, among them the
valid bits (1,024 in the banks, 128 in the prefetch tracker), and 562 share
an enable with fewer than 8 bits (the tracker's stream numbers, 128 entries
of 4 bits). Eight are constant.

The run slot added 42 registers in release 1.0. Twenty of them are behind
synthesis gates: ``u_req.d1_run_set`` (gate ``clockgate$_97``, 8 flops, clock
on in 66.0% of cycles), ``u_arb.write_low`` and ``write_copy``
(``clockgate$_171``, 11 flops, 8.0%) and ``u_miss.write_run_set`` and
``write_pair`` (``clockgate$_163``, 11 flops, 1.6%). The other 22 run on the
free clock: each bank's ``stage2_run``, ``stage3_use_page`` and
``stage3_use_run``, ``u_req.d1_run_bank`` to ``d4_run_bank``, and
``u_miss.write_phase``, whose enable was merged into its logic.

Causes, and what each should give
---------------------------------

The power table and the ends of the hold buffer chains were read before the
first change, and the causes below were listed from them, largest saving
first. The other tables were made while the changes were being tried.

1. The SRAM clock pins draw their energy on every cycle. Gating each macro's
   clock with its own enable leaves about 7% of that in the banks and 13% in
   the tracker: about 19 mW less in each slice and 3.8 mW in the top, about
   43% of the slice's power.
2. Scan chain neighbours sit on different clock leaves, so shift paths need
   hold buffers: 2,476 buffers and 190 um2 on scan inputs. Ordering each
   chain by clock leaf once the tree is built should remove most of them,
   about 0.7 points of utilization.
3. Registers that hold no content of their own: tracker numbers four bits
   wide where the default four trackers need two, copies of the E0 request
   in the range table and of the invalidation register in the miss table,
   tag bits that the prefetch tracker's index already fixes, and resets on
   registers that are read only under a valid bit with a reset. About 417
   flops and 200 um2 at synthesis, about one point of utilization.
4. The clock tree uses x12 buffers and up at every leaf: 188.7 um2 and
   3.10 mW. Smaller buffers at the small leaves should save about a quarter
   of its area.
5. Repair margins. The hold margin of 16 ps and a power recovery pass after
   global routing were to be measured at global route.
6. The valid bits and the tracker's stream numbers run on the free clock
   (about 1.6 mW). A gate per bank and per entry would save most of it, but
   the enables were merged into the logic, so this needs RTL work. It is left
   for a later release, since items 1 to 4 should already meet the power
   goal.

The changes, with their figures at global route, are in the record of the
next run.
