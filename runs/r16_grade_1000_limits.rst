r16: what limits the 1000 MHz grade
===================================

We placed and globally routed release 1.1's synthesized netlists (slice
815474da, top fa08292f, both made for 1176 ps) with the 1000 MHz grade's
constraints, so that the layout flow's own repair worked at the new period.
The top was built on release 1.1's routed slice and its views, since the
views hold delays and not budgets. The run used build folders of its own::

    make GRADE=1000 GRADE_BUILD=build/s1 NETLIST_tbu_slice=<1.1 slice netlist> \
        NETLIST_colfax_tbu=<1.1 top netlist> build/s1/flow/tbu_slice/stamps/grt.done
    make ... SLICE_VIEWS=<1.1 slice views> -o <their views.done> -o <the slice GDS> \
        build/s1/flow/colfax_tbu/stamps/grt.done

Every failing endpoint was then read from the global-route databases by
``flow/scripts/endpoint_paths.tcl``, with each level's functional constraints
of the grade as sign-off reads them and the parasitics of the global routes
(setup at the slow corner, hold at the fast one), and sorted by
``scripts/endpoint_classes.py``. The sums of cell, wire and macro delay along
each path tell which of them sets it.

Failing endpoints
-----------------

=========  ======================================  =====  ==========  =========
Level      Class                                   Count  Worst (ps)  TNS (ps)
=========  ======================================  =====  ==========  =========
Slice      slice ports (``walk_req_ready``)        2      -38.7       -39.3
Slice      slice ports (``cfg_wdata``)             6      -5.4        -21.6
Slice      slice pipeline stages                   0      n/a         0
Slice      scan                                    0      n/a         0
Top        master ports                            8      -27.3       -191.9
Top        scan (``scan_out``)                     2      -17.9       -18.4
Top        configuration bus to and from slice 3   3      -12.2       -31.5
Top        reset to ``m<i>_req_ready`` (row 14)    0      +50.3       0
Top        TCU inputs (row 15)                     0      +2.7        0
Top        TCU outputs                             0      +7.8        0
Top        walk-cache fills to the slices          0      +463.1      0
Top        north strip and crossings               0      n/a         0
=========  ======================================  =====  ==========  =========

No endpoint failed hold at either level. Where a class has no failing
endpoint, the worst column gives its worst path's slack.

What sets the worst paths
-------------------------

The slice's pipeline met the period with the flow's repair alone. Its two
misses are ports. The enable of the walk request's clock gate
(``u_miss.u_walk_gate``) comes from ``walk_req_ready`` through two gates. The
gate's clock pin is 135 ps ahead of the registers' mean arrival and the
``ICGx2`` RVT gate wants 69 ps of setup, so 61 ps are left for the 90 ps of
input buffer, gates and wire. The configuration inputs (``cfg_wdata``) carry
four or five hold buffers each, 120 to 160 ps, because their budget lets the
top's data arrive as early as the mean clock edge, and hold repair pads
every such input.

At the top, the master inputs fail at the slice pins by up to 27 ps with 16
ps of their own: release 1.1's slice views ask for the setup of a slice built
for 530 ps outside, not 460. These go with the grade's own slice. Slice 2's and
3's scan outputs need 330 to 420 ps of buffers and wire to the west edge
within the 150 ps left after the tester's share. The configuration bus to and
from slice 3 runs 615 ps from ``u_regs`` in the west end to the slice's pins.
Cell delay sets all of these paths. No macro is on any failing path.

Row 14 of the plan review: the reset path to ``m3_req_ready`` met with 50 ps
at global route, because release 1.1's slice takes 159 ps from its reset pin
to ``m_req_ready`` instead of the 250 ps of the estimate. The path still
spends 240 ps crossing the top from the synchronizer to slice 3's pin, and
the reset reaches that pin 299 ps after the mean clock edge. The grade's
slice budget for ``rst_tbu_n``, derived from the 511 ps master output
budget, is 200 ps, so the synchronizer in the west end can't serve the
slices at 1000 MHz. Row 15: the TCU inputs met, with 2.7 ps on
``walk_req_ready`` into the walk queue and 37 ps from ``inv_req_valid``.

Excerpts: ``excerpts/r16_endpoint_classes.txt`` (the classes and the worst
paths of each), ``excerpts/r16_class_paths.txt`` (the worst path of each
class without failures) and ``excerpts/r16_reset_path.txt`` (the reset path
to ``m3_req_ready``).

Not checked
-----------

Detailed routing, extraction and sign-off were not run on these databases.
The top's figures rest on release 1.1's slice views, so its master-port and
reset figures change with the grade's slice.
