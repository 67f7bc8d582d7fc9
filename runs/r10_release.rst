r10: release bars and hand-off views
====================================

The release bars of the sign-off command were run at both levels on the
build of r09, in the same clone, by ``signoff run signoff/<level>.toml
--release``, slice first. The clone then stood at commit 1888d86, whose
changes since 96eb31f are to documents, the protocol models and the hand-off
rules and scripts, so the layout and every input of the sign-off were those
of r09. With ``--release`` an open item fails, and nothing was listed
as pending. The two runs took 4,988 s (1 h 23 min) together.

::

    SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS colfax_tbu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true``. Each of their figures (108 at the
slice, 115 at the top) equalled r09's, except the seconds that the RTL
simulation took. The whole check lines are kept in
``runs/excerpts/r10_release.txt``.

Hand-off views
--------------

``make handoff`` then built the views of both levels from the same layout in
the same clone, at commit 7baff83. Its first attempt failed the slice's
read-back on three warnings: three output pins of the slice have no net at
all, and the read-back script asked the timing tool for the pins of a net
that was not there. The script now counts such a pin as unconnected, as it
already did for a pin whose net has no load, and the second attempt passed.
The manifest that it wrote is kept as ``runs/excerpts/r09_handoff.txt``.

====================================  ===========================================
Hand-off check                        Result
====================================  ===========================================
Views collected                       GDS, LEF, Liberty at 3 corners, netlist,
                                      SPEF at 3 corners, 6 SDC a level, crossings
SDC against the committed             equal to 1 ps at every level, mode and
constraints                           corner (slice func slow +20.198 ps setup,
                                      top func fast +8.725 ps hold)
Read-back, plain sessions             14 of 14 pass, every port in netlist,
                                      Liberty and LEF (390 slice, 781 top)
Crossings found by the crossing       125, each in a row of the inventory
check
``make handoff-check-bad``            a Liberty without ``cfg_ack`` and an SDC
                                      without its reference pins both fail
====================================  ===========================================

The hand-off SDC figures come from the layout flow's extraction and are
therefore not the sign-off figures (slice setup +20.2 ps here against
+21.4 ps at sign-off). The GDS was not read back by ``make handoff``.
