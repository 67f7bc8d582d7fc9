r03: first placement of both levels
===================================

Both levels were placed from the r02 netlists on the generated floorplan, with
scan flops swapped in after the floorplan and the chains stitched by location
after the first global placement.

.. image:: img/r03_tbu_slice_placed.png
   :width: 240

.. image:: img/r03_colfax_tbu_placed.png
   :width: 480

The slice (133.7 x 175.0 um, 52.8% utilization, four chains of 2,200 flops)
meets the clock with estimated wires::

    u_miss.walk_ctx[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1078.85 1053.57   25.29 (MET)
    m_req_ready (output)                  551.00  518.87   32.13 (MET)
    Design area 12312 um^2 53% utilization.

A trial clock tree of the placed slice with SLVT buffers (BUFx12f to BUFx24)
reached 193 to 282 ps at SS with the derate and 89 ps between the earliest
and the latest register, against the slice's share of 280 ps. The first trial
in LVT buffers came to 320 ps.

The top (567 x 225 um, aspect 2.52) misses by 192 ps, and every failing
endpoint is a scan path that the flow's constraints timed at the functional
clock::

    u_slice3/scan_en (tbu_slice)          311.24  503.19 -191.95 (VIOLATED)
    scan_out[15] (output)                 553.00  665.15 -112.15 (VIOLATED)
    not from scan_en: 5 endpoints fail, TNS -294.1 ps

Cause: the flow constraints leave ``scan_en`` free so that shift paths get
hold repair, and gave it, and the scan ports, budgets of the functional
period. In sign-off ``scan_en`` is held at 0 in the functional mode and timed
at 10 ns in shift. Fix for the next run: relax ``scan_en``'s setup paths in
the flow's constraints only, time it against both clocks, and give the scan
ports 150 ps outside in the functional mode.

Not run: clock tree of the top, routing, hold.
