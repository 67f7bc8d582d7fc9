r06: fixes from the first whole sign-off runs
=============================================

The misses of r04 and r05 and of the project's own checks were taken one by
one, each with a layout run of its level and the sign-off checks that showed
it (``--only``), and then a whole run of the slice.

=======================================  ==================================  ==========================================
Miss                                     Cause                               Fix
=======================================  ==================================  ==========================================
port_buffers, 7 slice and 619 top ports  the flow left ports unbuffered      a buffer at every port; the top gets a
                                                                             2.16 um band of rows under the slices
                                                                             for the master-port buffers
clock slew at TT, 78.9 and 64.0 ps       SRAM clock pins hung on register    each SRAM gets its own copy of its leaf
                                         leaves slowed those leaves          buffer; 29 to 31 ps after
scan shift, every chain scrambled        about 400 slice and 89 top clock    the scan swap step puts every clock
                                         gates inferred with SE tied low     gate's SE on scan_en, and the floorplan
                                                                             check fails on a gate that is not
crossings, 125 unlisted                  no entries yet                      entries written from the inventory
flat hold at FF, -24.5 ps (func) and     flat mean clock arrival includes    -40 ps minimum input delay on the walk
-24.0 ps (shift)                         the slices' earlier registers       and invalidation inputs in the flow
slice mutants, 25 of 30                  no test of 4-page runs or of a      directed checks; 28 of 30
                                         fill beside a demand lookup
=======================================  ==================================  ==========================================

The whole slice run that followed passed 26 checks and failed two::

    FAIL  ir           fail drop/VDD: 2.6876 % (at most 1), 18.8 mV at clkbuf_sram4215 (115.29, 174.69)
    ERROR record       runs/signoff.csv has no row for tbu_slice: run once with --record, and commit it

The new SRAM clock buffer at the top of a channel was the first cell with real
current on that channel's top VDD rail, which the grid fed only by a stub at
the channel's west end: every M5 VDD strap came within 0.084 um of a north pin
and could not drop a via. Moving the M5 straps from an offset of 1.08 um to
1.14 um lets every other VDD strap reach that rail, and the SRAM buffers now
stay four rows inside the core edge. A scratch run of the slice's power, IR,
clock, slack, electrical, placement and routing checks then read 0.21%
(1.45 mV).

==========================  ===============  ===============
Slice figure                Before the fix   After the fix
==========================  ===============  ===============
IR drop, VDD                2.69%            0.21%
Clock slew at TT            30.8 ps          29.0 ps
Setup at SS                 +16.7 ps         +44.7 ps
Hold at FF                  +7.9 ps          +10.7 ps
==========================  ===============  ===============

The flat timing of the project's own script, on sign-off parasitics of the
top and the slice: hold at FF +4.2 ps (func) and +10.8 ps (shift), setup at
SS +29.2 ps; flat insertion delay 568.4 ps against 595 ps. The margin on
``walk_req_ready`` cost about 50 ps of setup into the walk queue; its
capturing registers may not need it.

The full list of the slice run is in ``excerpts/r06_tbu_slice_signoff.txt``.
