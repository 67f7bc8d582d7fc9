r02: clock gates in synthesis
=============================

Synthesis was asked to turn every load enable of eight bits or more into a
clock gate (``ICGx2_ASAP7_75t_R``, opened by ``scan_en`` in shift), which is
the clock gating that the requirements ask for and removes the AO32
multiplexers of r01.

==========================  ========  ========  ===============
STREAM_TRACKERS = 4         Cells     Flops     Clock gates
==========================  ========  ========  ===============
r01, enables as muxes       39,126    8,791     36 (RTL's own)
r02, inferred clock gates   34,839    8,791     400
==========================  ========  ========  ===============

The synthesis estimate has the worst path at -59 ps, now ending on a clock
gate's enable in the response buffer::

    Endpoint u_rsp.slot_state[8]$_SDFFE_PP0P_/D, slack -58.9888
    Startpoint u_rsp.head[3]$_SDFFE_PP0P_/CLK, rising edge of clk_tbu
    188.5658   413.5515 ^     53    44.7001   321.9706  _35982_/B -> Y (OR2x2_ASAP7_75t_R)

The fan-out of 53 on the head pointer's decode is repaired by placement, so
the slice went on to placement unchanged (r03). The top with its slices as
black boxes has 9,895 cells, 2,957 of them flops, and +43 ps by the estimate.
