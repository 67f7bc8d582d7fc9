r04: slice to GDS and its first whole sign-off run
==================================================

The slice went from the r03 placement through the clock tree, repair at both
corners, routing on M1 to M6, fill and GDS, and then through one whole run of
the sign-off command. Two layout runs were needed: the first left four M4
spacing markers where the two bank rows abut (the upper macro's lowest read
pin sits 48 nm from the lower macro's obstruction), and a gap of 2.16 um
between the rows removed them.

.. image:: img/r04_tbu_slice_routed.png
   :width: 240

=========================  ==============  ======================
Figure                     Placed (r03)    Routed (r04)
=========================  ==============  ======================
Setup worst slack, SS      +25 ps          +23 ps (sign-off +33)
Hold worst slack, FF       not timed       +1.7 ps (sign-off +6)
Global-route overflow      n/a             0
Router violations          n/a             0
Utilization                52.8%           54.3%
Cells                      34,839          41,540
Insertion delay, SS        trial 193-282   179-259 ps
=========================  ==============  ======================

The sign-off run passed 23 checks, slack, DRC, LVS, equivalence, the RTL
check, gate simulation, crossings and IR among them, and failed these::

    FAIL  structure    fail unread_input: 24 unread inputs ... fill_desc[40] ...
    FAIL  electrical   fail port_buffers: 7 ports meet logic with no buffer or pad between
    FAIL  clocks       fail slew/func/TT: 78.851 ps (at most 60), u_cfg.prefetches[19]$_SDFF_PP0_/CLK; 7 of 8791 pins over
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for tbu_slice

Causes and fixes: descriptor bits 63:40 are reserved, so they are listed as
unread inputs with that reason; the flow left the ports unbuffered
(``DONT_BUFFER_PORTS``), which the electrical check does not accept; seven
leaves of the clock tree behind clock gates are too slow at the typical
corner; the slice's mutant draw had survivors in the run mask and the
arbiter, which got directed tests (28 of 30 now). The record is written by the
last whole run of the session. The full list of checks is in
``excerpts/r04_tbu_slice_signoff.txt``.
