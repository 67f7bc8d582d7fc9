r01: first synthesis of the slice
=================================

The first full-size synthesis of ``tbu_slice`` at the slow corner and
1176 ps, with every register kept under its RTL name, was run at each end of
the accepted range of ``STREAM_TRACKERS`` and at the planned 8.

=================  ========  =========  ==========================================
STREAM_TRACKERS    Cells     Flops      Note
=================  ========  =========  ==========================================
4                  39,126    8,791
8                  42,513    9,483      planned value
12                 45,411    10,175
=================  ========  =========  ==========================================

A tracker costs about 790 cells, so no value in the range comes near the
estimate of 26,000. The stream trackers (7,594 cells at 8), the miss unit
(5,769), the range table (5,486) and the response buffer (5,375) are the large
units. About 6,000 AO32 cells were load-enable multiplexers in front of payload
flops, which the next run removes.

Taking the reset off payload registers that sit behind a valid bit saved
almost nothing, because synthesis folds the reset into the same AO32 as the
enable. The worst estimated path was the 32-bit prefetch counters of the
configuration unit (-62 ps), which became ripple chains at default effort.

Decision: ``STREAM_TRACKERS`` = 4, the value nearest 26,000, and the planned
size in the plan is corrected. The size limit (1.5 times 52,000) is not at
risk. The workload then runs four streams a port.
