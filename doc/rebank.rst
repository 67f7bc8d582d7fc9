Colfax-TBU rebank record
========================

Each main-TLB bank of the slice was planned as one ``fakeram_256x128``, 256
entries of 128 bits. The memory release withdrew that macro, so the banks were
rebuilt from shapes that the release keeps. This record gives the new macro
set, its placement and what it costs. No 256x128 appears in any netlist or LEF
list of the block.

New macro set
-------------

Each bank is now two ``fakeram_256x64`` macros behind the wrapper
``tbu_sram_256x64``. One holds the high half and the other the low half of
every entry, at the same address. Both are read and written together, so the
arbiter still sees four banks of 256 entries, and a slice still holds 128 Kbit
of main TLB. The high half holds the tag, context and run, so an invalidation
scan reads only the high macro. The walk cache in the top uses the same split.

==============================  ======  =========  ==========  ======
Use                             Macro   Per slice  In the top  In all
==============================  ======  =========  ==========  ======
Main TLB, high and low halves   256x64  8          0           32
Prefetch tracker                128x64  1          0           4
Walk cache, high and low        256x64  0          2           2
Sum                                     9          2           38
==============================  ======  =========  ==========  ======

The 256x64 is 16.72 x 42.0 um and the 128x64 is 16.72 x 21.6 um, with all
signal pins on one long edge. A slice holds 5,980 um\ :sup:`2` of macros.

Placement
---------

Only R0, R180, MX and MY are legal for every SRAM, because ASAP7 is a FinFET
process. Each bank is a column pair whose pins face a channel that holds the
bank's address register, compare and PA formation. The pinless backs of
neighbouring pairs abut, and the outer backs sit on the core edge. Every macro
has a keep-out of 1.08 um.

The positions below are read back from the routed DEF of both levels at the
first full pass to GDS (r06, ``STREAM_TRACKERS`` = 4). The
floorplan generator sets them and the macro placement script fixes them, and
the floorplan check compares the placed DEF with the generator's sites.
Origins are the lower-left corners of the macros in um. The DEF names the
orientations N and FN, which are R0 and MY.

In the slice, origins are from the lower left of the core, which fills the
133.704 x 174.960 um outline. The channels between the two halves of a bank
are 33.412 um wide. The lower bank row stands 2.16 um below the upper one,
because an abutting row put the upper macro's lowest read pin 48 nm from the
lower macro's obstruction (r04).

=================  ===================================  ======  =====  ========  ========
Macro              Instance                             Orient  Pins   Origin x  Origin y
=================  ===================================  ======  =====  ========  ========
Bank 0, high half  ``g_bank[0].u_bank.u_high.u_macro``  MY      east   0.000     132.960
Bank 0, low half   ``g_bank[0].u_bank.u_low.u_macro``   R0      west   50.132    132.960
Bank 1, high half  ``g_bank[1].u_bank.u_high.u_macro``  MY      east   66.852    132.960
Bank 1, low half   ``g_bank[1].u_bank.u_low.u_macro``   R0      west   116.984   132.960
Bank 2, high half  ``g_bank[2].u_bank.u_high.u_macro``  MY      east   0.000     88.800
Bank 2, low half   ``g_bank[2].u_bank.u_low.u_macro``   R0      west   50.132    88.800
Bank 3, high half  ``g_bank[3].u_bank.u_high.u_macro``  MY      east   66.852    88.800
Bank 3, low half   ``g_bank[3].u_bank.u_low.u_macro``   R0      west   116.984   88.800
Prefetch tracker   ``u_pftrack.u_tags.u_macro``         MY      east   0.000     0.000
=================  ===================================  ======  =====  ========  ========

In the top, origins are from the lower left of the die (567.054 x 227.340 um).
The four slices are placed as blocks, all R0, above a 2.16 um band of rows
for the master-port buffers, and their macros keep the positions above inside
each slice. The low half of bank 3 in slice 3, for example, is at
(432.240 + 116.984, 3.240 + 88.800) = (549.224, 92.040) um. The walk cache
stands at the east end of the north strip against the north edge, with its
east back on the core edge. At the strip's centre it gave a global-route
overflow of 14,599 in r05.

=======================  ===============================  ======  =====  ========  ========
Block or macro           Instance                         Orient  Pins   Origin x  Origin y
=======================  ===============================  ======  =====  ========  ========
Slice 0                  ``u_slice0``                     R0             1.104     3.240
Slice 1                  ``u_slice1``                     R0             144.816   3.240
Slice 2                  ``u_slice2``                     R0             288.528   3.240
Slice 3                  ``u_slice3``                     R0             432.240   3.240
Walk cache, high half    ``u_wcache.u_sram_hi.u_macro``   MY      east   512.514   184.224
Walk cache, low half     ``u_wcache.u_sram_lo.u_macro``   R0      west   549.234   184.224
=======================  ===============================  ======  =====  ========  ========

Cost
----

The read of a bank now comes from two macros. Both sample the address at E3
and their read data is valid about 240 ps later (estimate, from the macros'
typical-only timing view with 10% added). The two halves meet in the 33.4 um
channel between them, and the tag and context compare and the PA multiplexer
must finish before E4. This leaves about 870 ps (estimate) at the slow corner,
and the hit latency of 6 cycles does not change. The routed slice of r04 met
setup at the slow corner by 33 ps in sign-off (estimate, since the paths
through the macros rest on their typical-only view). The bench run
``+test=workload`` on the RTL measured a hit latency of 6 cycles and 0.986
translations per cycle on the lowest port, so the rebank changed neither.

The arbiter's grants now fan out to eight macros per slice instead of four.
Each bank registers its grant and set address in its own channel at E2, and
that register drives only the bank's two macros. The long wire from the
arbiter to the four channels is in the E1 to E2 path, which holds no macro.

A slice has twice as many macro clock pins to balance within the 280 ps
allowed inside the slice. The trial clock tree on the first placement reached
them at 211 to 282 ps (estimate, from the macros' typical-only view) with the
derate, against 193 to 282 ps at all clock pins. In the routed slice every
SRAM clock pin has a leaf buffer of its own, and the tree reaches all clock
pins, the SRAMs' included, at 179 to 271 ps (estimate) over r04 to r06. Each bank lookup clocks two macros, and the IR plan counts every
macro as active at 1.5 mW. The eight macros take the same area as four
256x128 would have. They stand as four
columns of 16.72 um, and the width that the slice's area gives leaves two
channels of 33.4 um between their pin edges.
