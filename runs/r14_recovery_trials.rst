r14: area and power fixes, judged at global route
=================================================

Each cause of r13 was tried on the slice and judged at global route, where
the layout flow has done its last repair, against r12's global-route
database. Utilization is counted as the sign-off command counts it (standard
cells, taps and macros over the 23,392.9 um2 core), and setup slack is the
layout flow's own figure on the global routes at the slow corner. The trials
ran in build folders of their own from one synthesized netlist, and a trial
repeated at 4 threads gave the 8-thread figures exactly.

=====  ===============================================  ============  =========  ============
Trial  Change, on top of the row it names               Utilization   Setup      Hold buffers
=====  ===============================================  ============  =========  ============
r12    release 1.0.1                                    54.92%        n/a        3,730
T1a    SRAM clocks gated (RTL's gate cell), chains      54.36%        +22.9 ps   1,875
       ordered by clock leaf
T1b    T1a, SRAM gates sized up to ``ICGx8DC`` SLVT     54.18%        +18.7 ps   1,417
T1c    T1b, SRAM gates one tree level higher            54.21%        +6.4 ps    1,563
H10    T1b, hold margin 10 ps instead of 16             54.14%        +15.7 ps   1,301
C6     T1b, x6 and x8 clock buffers for small leaves    53.93%        +20.7 ps   1,343
T2     C6, registers without content removed            52.85%        +29.6 ps   1,343
P      T2, power recovery after global route            52.89%        +16.4 ps   1,349
=====  ===============================================  ============  =========  ============

Hold buffers are those that hold repair inserted after the tree and after
global routing.

Gating the SRAM clocks with the RTL's ``ICGx2`` cell put the macros 70 to 100
ps behind their registers at the slow corner: the cell took 125 ps to drive a
macro's clock pin. Hold repair then padded 446 data inputs of the macros
(123 in r12). The kit's largest SLVT gate takes 35 ps, about a leaf buffer's
delay, and the macros came within 20 ps of the registers' mean latency (T1b).
Hanging the gates one level higher (T1c) clocked the macros 0 to 75 ps early,
which moved hold repair from the macros' inputs to other registers and took
12 ps of setup, so it was dropped.

Ordering the chains by leaf left 228 chains of hold buffers on scan inputs
(2,296 in r12), and the hold buffers fell from 3,727 to 1,417 (298 to 117
um2). A hold margin of 10 ps gave back only 8 um2, so the margin stays at 16
ps, which routing and flat timing use up (see the plan, Port buffers and hold
margins). The power recovery of the timing repair command, run after the
global-route repair, changed no cell on T1b with a setup margin of 15 ps. On
T2 with no margin (P) it sized 3,780 cells and added 352 buffers, for 8 um2
more and 13 ps less setup slack, so it is not used. Clock gates from synthesis for enables of 3 bits or more (8
before) saved 23 um2 at synthesis and took the synthesis estimate of the
worst path from -57 to -103 ps, so that was not taken either.

Smaller clock buffers at the small leaves (C6) took the tree from 178.4 to
118.7 um2 with 8 ps more mean latency at the slow corner (263.8 to 271.9 ps)
and less spread (48.4 to 40.5 ps between the earliest and latest register).
The register change of T2 removes 417 flops that hold no content of their
own and 181 resets, and gives the synthesized slice 11,018 um2 instead of
11,226.

Power was not measured at global route, because the sign-off power check
needs the routed layout. Its figures are in the record of the release run.
