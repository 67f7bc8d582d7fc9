r05: top to GDS and its first whole sign-off run
================================================

The top was taken to GDS with the four slices from the abstract of the routed
slice. It took six layout runs; each fixed what the one before showed.

.. image:: img/r05_colfax_tbu_routed.png
   :width: 480

======  ===================================================  ==============================================
Run     Symptom                                              Fix
======  ===================================================  ==============================================
1       the router found no access point on any slice pin    the abstract's obstructions overhung the
                                                             outline by 23 nm; they are clipped to it
2       hold check of -2256 ps on scan_en                    the flow's scan_en relaxation no longer spans
                                                             the two asynchronous clocks
3       global-route overflow of 14,599 around the walk      walk cache moved to the east end of the strip
        cache at the strip centre                            against the north edge, with the north pins;
                                                             overflow 2
4       36 spacing markers on the M8 and M9 straps, hold     strap spacing 1.0 um; skew bound of the slice
        -36 ps                                               clock pins 40 to 20 ps
5       23 shorts from repair buffers on master-port nets    master-port nets are left as routed
        that detoured 175 um to the strip on M7
6       hold -2.9 and then -0.8 ps                           slice clock pins balanced after the clock tree
                                                             and after global route
======  ===================================================  ==============================================

Final flow figures: setup worst slack +74.6 ps at SS, hold +1.8 ps at FF,
global-route overflow 2 that detailed routing cleared, no router violation,
insertion delay 402 to 520 ps at the top's registers and 196 to 230 ps at the
slice clock pins. The clock trunk could not run east on M7, which is a
vertical layer in this kit: 70% of it is on M6 and 19% on M7, under the
double-width, double-spacing rule.

The whole sign-off run passed 24 checks, slack (+63 ps setup, +2.5 ps hold),
DRC, LVS, IR, power, gate simulation, coverage and the top's mutants (26 of
30) among them, and failed these::

    FAIL  structure    fail unread_input: 25 unread inputs ... ahb_htrans[0], walk_rsp_desc[40] ...
    FAIL  crossings    fail unlisted/func: 125 crossings with no [[crossing]] entry
    FAIL  electrical   fail port_buffers: 619 ports meet logic with no buffer or pad between
    FAIL  clocks       fail slew/func/TT: 63.954 ps (at most 60), u_wcache.read_ctx[5]$_SDFF_PP0_/CLK; 12 of 2957 pins over
    FAIL  levels       fail tbu_slice: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for colfax_tbu

The crossing entries were then written from the inventory, and a run of the
crossing and structure checks alone passed (125 crossings, 7 of 7 items). The
slice GDS had been rebuilt after the slice's own run, so ``levels`` could not
pass; the next pass runs the slice and then the top on one layout. The
project's own checks on this layout found every scan chain scrambled
(synthesis inferred clock gates with their scan enable tied low) and flat hold
at the fast corner 17 ps short on the top's north-edge inputs, whose
registers sit later than the mean clock arrival that flat timing uses.
