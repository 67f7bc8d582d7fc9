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

Planned placement
-----------------

Only R0, R180, MX and MY are legal for every SRAM, because ASAP7 is a FinFET
process. Each bank is a column pair whose pins face a channel that holds the
bank's address register, compare and PA formation. The pinless backs of
neighbouring pairs abut, and the outer backs sit on the core edge.

Origins are the lower-left corners of the placed macros, in um from the lower
left of the slice's core, for a slice of 119.0 x 152.0 um with 26.06 um
channels. The macro placement script snaps them to the kit's grid.

=======================  ===========  ======  ============  =================
Macro                    Orientation  Pins    Origin x      Origin y
=======================  ===========  ======  ============  =================
Bank 0, high half        MY           east    0.00          110.00
Bank 0, low half         R0           west    42.78         110.00
Bank 1, high half        MY           east    59.50         110.00
Bank 1, low half         R0           west    102.28        110.00
Bank 2, high half        MY           east    0.00          68.00
Bank 2, low half         R0           west    42.78         68.00
Bank 3, high half        MY           east    59.50         68.00
Bank 3, low half         R0           west    102.28        68.00
Prefetch tracker         MY           east    0.00          0.00
=======================  ===========  ======  ============  =================

In the top, the two walk-cache macros stand upright in the north strip near its
centre, as one column pair with a 20 um channel. Origins are in um from the
lower left of the top's die (510 x 204 um).

=======================  ===========  ======  ============  =================
Macro                    Orientation  Pins    Origin x      Origin y
=======================  ===========  ======  ============  =================
Walk cache, high half    MY           east    228.28        160.00
Walk cache, low half     R0           west    265.00        160.00
=======================  ===========  ======  ============  =================

This placement is planned. The placed positions and orientations are read
back from the placed databases of both levels, and this record is corrected
where they differ.

Cost
----

The read of a bank now comes from two macros. Both sample the address at E3
and their read data is valid about 240 ps later (estimate, from the macros'
typical-only timing view with 10% added). The two halves meet in the channel
between them, at most 26 um away, and the tag and context compare and the PA
multiplexer must finish before E4. This leaves about 870 ps (estimate) at the
slow corner, and the hit latency of 6 cycles does not change.

The arbiter's grants now fan out to eight macros per slice instead of four.
Each bank registers its grant and set address in its own channel at E2, and
that register drives only the bank's two macros. The long wire from the
arbiter to the four channels is in the E1 to E2 path, which holds no macro.

A slice has twice as many macro clock pins to balance within the 280 ps
allowed inside the slice. Each bank lookup clocks two macros, and the IR plan
counts every macro as active at 1.5 mW. The eight macros take the same area as
four 256x128 would have, but they stand side by side and leave two 26 um
channels, which sets the slice's width.
