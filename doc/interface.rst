Colfax-TBU interface
====================

Colfax-TBU translates the virtual addresses of four streaming masters into
physical addresses. This page specifies everything that can be seen at the
ports of ``colfax_tbu`` and in its registers, so that the block can be verified
from it. The design behind the ports is described in the plan (*Colfax-TBU
plan*). All ports are synchronous to ``clk_tbu`` unless the table says
otherwise.

A transfer on a valid/ready port takes place on the rising clock edge at which
``valid`` and ``ready`` are both high. A sender keeps ``valid`` and every field
stable from the cycle in which it raises ``valid`` until that edge.

Clocks and resets
-----------------

=============  ====  ==================================================================
Port           Dir   Description
=============  ====  ==================================================================
``clk_tbu``    in    Translation clock, 850 MHz (1176 ps) or, in the 1000 MHz grade,
                     1000 MHz (1000 ps)
``clk_fab``    in    Register clock, 500 MHz, asynchronous to ``clk_tbu``
``rst_tbu_n``  in    Reset of the ``clk_tbu`` domain, active low, asserted
                     asynchronously, released synchronously inside the block
``rst_fab_n``  in    Reset of the ``clk_fab`` domain, active low, asserted
                     asynchronously, released synchronously inside the block
=============  ====  ==================================================================

Each reset input must stay asserted for at least 16 cycles of the slower of
the two clocks (32 ns with ``clk_fab`` at 2 ns). Each reset is synchronized inside the block by its own
synchronizer. A port is
in reset from the first rising edge of its clock at which its synchronized reset
is asserted, until two rising edges of that clock after the reset input has
been released. The master ports stay in reset for one more edge, three after
the release. While a port is in reset it accepts no transfer: every ``ready``
and ``hreadyout`` that belongs to the domain behaves as described in
`Resets of one domain`_.

Master ports
------------

There are four master ports, ``i`` = 0 to 3 in slice order. Port ``i`` is served
by slice ``i`` alone.

=====================  ====  =====  ===========================================================
Port                   Dir   Width  Description
=====================  ====  =====  ===========================================================
``m<i>_req_valid``     in    1      Translation request
``m<i>_req_ready``     out   1      The slice can accept a request
``m<i>_req_va``        in    48     Virtual byte address; the page number (VPN) is bits 47:12
``m<i>_req_ctx``       in    16     Context ID
``m<i>_rsp_valid``     out   1      Translation response
``m<i>_rsp_ready``     in    1      The master can accept a response
``m<i>_rsp_pa``        out   40     Physical byte address; bits 11:0 equal ``m<i>_req_va[11:0]``
``m<i>_rsp_attr``      out   8      Memory attributes of the page
``m<i>_rsp_fault``     out   1      Translation fault; ``pa`` and ``attr`` are then zero
=====================  ====  =====  ===========================================================

Every accepted request gets exactly one response, and responses return in
request order. ``m<i>_req_ready`` is low in four cases:

* while the port is in reset, and at the two edges after it, while the
  slice's registers leave reset (the first transfer can take place at the
  sixth rising edge after ``rst_tbu_n`` is released),
* when all 16 slots of the slice's response buffer are taken (a slot is taken at
  acceptance and given back when its response is transferred; ``ready`` is
  registered, so it follows the count of the previous cycle), and
* for one cycle when a bank access that has waited 16 cycles needs a bubble in
  the demand pipeline, and
* for the one cycle in which a write to any word of a range entry of the
  slice, the reserved word 0x1C included, takes effect (see Register port).

A request that hits in the slice returns its response 6 cycles after it was
accepted: if it is accepted at edge 0, the master first samples
``m<i>_rsp_valid`` high for it at edge 6. This holds when ``m<i>_rsp_ready`` is
high and no earlier response is still waiting. A request
that misses returns its response after the walk that it caused, and every
later response waits for it.

Each slice sustains one translation per cycle on a hitting stream. On the
streaming workload defined in *Colfax-TBU verification plan* (prefetch and
invalidations on, 16 requests per 4 KB page, and one stream per stream tracker,
that is 4 streams per port, 12 in the GPU derivative) the specification
requires at least 0.9 transfers
per cycle on each master port, counted over the measured window with ``valid``
and ``rsp_ready`` held high by the master.

Translation
-----------

For a request with page number ``vpn = va[47:12]`` and context ``ctx`` the
response is decided in this order.

1. **Range table.** If range table entry ``e`` of the slice is valid, ``e.ctx``
   equals ``ctx`` and ``e.base <= vpn <= e.limit``, the response is
   ``pa = (e.pfn + (vpn - e.base)) * 4096 + va[11:0]`` (the sum taken over 28
   bits) with ``attr = e.attr`` and no fault. Where several entries match, the
   lowest index wins. Entries are used only while ``RANGE_EN`` is set.
2. **Page tables.** Otherwise the translation is the one that the TCU returns
   for ``(ctx, vpn)`` on the walk interface. A descriptor with ``VALID`` clear
   gives a response with ``fault`` set.

A translation may come from a copy cached in the slice or the walk cache. The
rules of `Invalidation`_ say which copies can still be returned. A walk result
that no invalidation covers is cached in the slice, and the demands waiting on
it are answered from it without a second walk. A page whose entry is in the
slice's main TLB hits with the latency above as long as no other entry has
been written to its slot and no invalidation has covered it since.

A walk result whose descriptor states a run is also cached as that run. A
demand to any page of the run then hits with the latency above, whether the
page was walked or not, as long as no other entry has been written to the
run's slot and no invalidation has covered it since. The run's copy is
written after the walked page's own entry, through the same write port, and
the start of any invalidation makes the slice write both again. A demand to
another page of the run that arrives before that is a miss and is walked
again, with the same translation. The main TLB holds one
run per 64 KB region, the last one cached. The slots of a page and of a run
are given in *Colfax-TBU plan* (Main TLB, Runs). A run's slot is also a page
slot of pages in other regions, so a run can displace such a page and the
reverse.

While the last page of a stream's tracker lies in the run that the tracker
has learned (see `Prefetch`_), a demand of the stream to that page, or to the
page next to it on either side within the run, also hits with the latency
above, whatever has been written to the page's slot and the run's slot since.
Such a demand can still take the main TLB's outcome when its lookup meets the
tracker learning a run or the start of an invalidation. With ``RUN_AHEAD``
set, as in the GPU derivative, a tracker holds two runs, and such a demand
hits when the page lies in either of them.

Walk interface
--------------

The walk interface is on the north edge. The top sends walk requests to the
translation control unit (TCU), up to 16 outstanding, each with an ID that is
not outstanding.

======================  ====  =====  ================================================
Port                    Dir   Width  Description
======================  ====  =====  ================================================
``walk_req_valid``      out   1      Walk request
``walk_req_ready``      in    1      The TCU accepts it
``walk_req_id``         out   4      Walk ID, free until its response is transferred
``walk_req_vpn``        out   36     Page number
``walk_req_ctx``        out   16     Context ID
``walk_rsp_valid``      in    1      Walk response
``walk_rsp_ready``      out   1      High whenever the clk_tbu domain is out of reset
``walk_rsp_id``         in    4      ID of the request that it answers
``walk_rsp_desc``       in    64     Descriptor, below
======================  ====  =====  ================================================

The TCU may answer walks in any order. A response whose ID is not outstanding
is transferred and dropped. A slice never has two walks outstanding for one
page and context, but two slices that miss on one page at the same time can
each cause a walk, and both get the same translation; which is sent first is
free.

Descriptor
~~~~~~~~~~

======  =========  ==================================================================
Bits    Field      Meaning
======  =========  ==================================================================
0       VALID      1: the page is mapped. 0: translation fault, other fields ignored
3:1     RUN        The page lies in an aligned run of ``2**RUN`` contiguous pages
                   (0 to 4, that is 1 to 16 pages); values 5 to 7 are taken as 0
11:4    ATTR       Attributes, returned as ``rsp_attr``
39:12   PFN        Frame number of the requested page
63:40   reserved   Ignored
======  =========  ==================================================================

A run of ``2**RUN`` pages starts at a VPN that is a multiple of ``2**RUN``, and
maps to frames that start at a multiple of ``2**RUN``, so the low ``RUN`` bits of
``PFN`` equal those of the VPN. Every page of the run maps to
``{PFN[27:RUN], vpn[RUN-1:0]}`` with the same ATTR. The TCU must describe every
page of a run with the same run. A descriptor that breaks these rules gives
undefined translations for the pages of its run, but never a hang.

Faults are never cached: every request to an unmapped page walks.

Prefetch
--------

A slice looks for streams in the demand requests of its port and translates
the pages ahead of each stream before the master asks for them. This is on
while ``SCTRL.PREFETCH_EN`` is set. A prefetch never changes a response. At the
ports it shows only as walk requests for pages that the master has not asked
for yet, as hits when the master then asks for them, and in CPFI and CPFU.

A stream is a sequence of demand pages in one context, each one page above the
page before it, or each one page below. Requests to the same page in between
do not break it, and requests that the range table answers take no part in
it. A slice follows up to ``STREAM_TRACKERS`` streams, each in a stream
tracker: four in the released design, and twelve in the GPU derivative
(``tbu_slice_gpu``), which behaves alike in every other respect.

* A demand page that is neither the last page of a tracker in its context nor
  one page away from it starts a new stream.
* The next page of the stream, one page above or below the first, confirms it
  and sets its direction. Prefetching starts with this request.
* After each demand page of a confirmed stream, the slice prefetches the next
  L pages beyond it in the stream's direction, nearest first, leaving out
  those that it has already prefetched for the stream. L is the stream's
  lookahead of 1 to 4 pages.
* A demand one page against the direction turns the stream, which then
  prefetches from that page in the new direction. A turn starts the window
  afresh, so pages prefetched before it may be prefetched again.
* While ``PREFETCH_EN`` is clear, the trackers still follow streams but make
  no prefetch. When it is set again, each confirmed tracker prefetches at
  once up to its lookahead.
* Page numbers wrap at the ends of the 36-bit page space.

A prefetched page that lies in the run last learned by its tracker is written
from that run, with no walk, and a demand page in it hits from it (see
`Translation`_). A tracker learns the run of an entry of its own
context that a fill writes or a demand hits in the main TLB when the run holds
the tracker's last page, except while an open invalidation covers that
entry. It forgets the run when it takes a new stream, and when an invalidation
of its context, or "invalidate all", starts. Other invalidations leave its
run, and its hits from the run, as they are. With ``RUN_AHEAD`` set, as in the
GPU derivative, a tracker also learns the run of a fill of its own prefetch
walk whose run does not hold its last page, as the run ahead of its stream,
and keeps it beside the run of its last page; a prefetched page in either is
written from it, and a demand page in either hits from it. Such a tracker
forgets a run when it takes a new stream, and when "invalidate all", an
invalidation of its context, or a page invalidation of its context in the
run's aligned 64 KB region starts, and keeps its other run. Any other prefetched page is
looked up in the main TLB, and ends there when the TLB holds the page's own
entry. Otherwise it takes one of the slice's eight walk slots if at least three
are free, and is dropped if not. The walk joins an outstanding walk of the
slice for the same page, or goes to the top, where the walk cache may answer
it. A prefetch walk that reaches the walk interface looks like a demand walk.

The trackers are numbered 0 to N-1, where N is ``STREAM_TRACKERS``. A new
stream takes the lowest-numbered free tracker, else the lowest-numbered
tracker whose stream is not confirmed yet, else the tracker that a replacement
pointer names. The pointer starts at tracker 0 after a reset of ``clk_tbu``,
and each time it is used it moves on to the next tracker, from N-1 back to 0.
After a reset, streams therefore take trackers 0 to N-1 in the order in which
they start. Once all N are confirmed, each further stream replaces them in
that order, stream N+1 the first, N+2 the second and so on, as long as each is
confirmed before the next one starts.
A stream that has lost its tracker starts again as a new stream at its next
page. "Invalidate all" frees every tracker and leaves the pointer where it is.
A stream whose first page is accepted no later than one edge after the edge
at which ``inv_req_valid`` of "invalidate all" is first sampled high has no
tracker afterwards, and one accepted later keeps the tracker it takes.
Context and page invalidations free no tracker.

Each tracker has a score of 0 to 7, which sets its lookahead. The score is 2
when a tracker takes a new stream. A tracker whose lookahead grows prefetches
the added pages at once.

=======  =========
Score    Lookahead
=======  =========
0 or 1   1 page
2 or 3   2 pages
4 or 5   3 pages
6 or 7   4 pages
=======  =========

The slice records every page that it writes for a prefetch, with the tracker
that asked for it, in the prefetch tracker, except a page whose walk a demand
has joined. A demand that hits a recorded page
in the main TLB counts in CPFU and raises that tracker's score by one, up to 7.
The prefetch tracker has 128 entries, and page ``vpn`` of context ``ctx`` is
recorded in entry ``vpn[6:0] ^ vpn[13:7] ^ ctx[6:0]``. A record is lost when a
later prefetch write needs its entry, and a lost record that no demand had hit
lowers the score of its tracker by two, down to 0. A reset and "invalidate
all" clear the records. Records belong to trackers, so a
record left by a stream that has lost its tracker credits or debits the
stream that took it. CPFI counts every prefetched page that is looked up or
written, whether it ends in the main TLB, is written from a run, is walked,
or misses and is dropped for want of walk slots.

For example, take a stream going up from page A over 4 KB pages that no cache
holds, each page asked for once after the walks before it have been answered.
Each demand from A+2 on hits a recorded page, so the score in the table is
the one after that hit.

===========  ============================  =====  =========
Demand page  Pages walked                  Score  Lookahead
===========  ============================  =====  =========
A            A (demand)                    2
A+1          A+1 (demand), A+2, A+3        2      2
A+2          A+4                           3      2
A+3          A+5, A+6                      4      3
A+4          A+7                           5      3
A+5          A+8, A+9                      6      4
A+6          A+10                          7      4
===========  ============================  =====  =========

Prefetch walks wait behind demand walks in the walk queue (see `Where requests
meet`_), so they can reach the walk interface after later demand walks, and in
any order among themselves. A verifier compares the pages walked once the walk
interface has been quiet for a while, with no walk outstanding. When an
invalidation starts, the prefetches that a slice has chosen but not yet looked
up, at most two, are dropped and not made again, and CPFI does not count
them. A record can also be skipped
when prefetch writes in consecutive cycles meet a demand hit, so the scores
follow the rules above exactly only when prefetches and demand hits do not meet
like this, as in the example.

Invalidation
------------

The TCU invalidates cached translations through a held request on the north
edge. ``inv_req_ready`` is not a flow-control signal but the completion: the
top raises it for one cycle only when the invalidation has been applied
everywhere, and the transfer on that edge ends it.

=================  ====  =====  =========================================================
Port               Dir   Width  Description
=================  ====  =====  =========================================================
``inv_req_valid``  in    1      Invalidation request, held until completion
``inv_req_ready``  out   1      Completion, high for one cycle
``inv_req_op``     in    2      0: all, 1: context, 2: one page in one context,
                                3: taken as 0
``inv_req_ctx``    in    16     Context for operations 1 and 2
``inv_req_vpn``    in    36     Page number for operation 2
=================  ====  =====  =========================================================

An invalidation *covers* a cached translation when the operation is "all",
when it is "context" and the contexts are equal, or when it is "page", the
contexts are equal and ``inv_req_vpn`` lies in the page or in the run that the
translation describes. The range table is never covered; software manages it
through the registers.

When ``inv_req_ready`` is high, these hold:

* No response transferred after that edge carries a translation that the
  invalidation covers and that the TCU's tables held before
  ``inv_req_valid`` rose. Every response transferred after it was looked up
  after the invalidation was applied.
* The micro-TLBs, main TLBs, walk cache, stream trackers and walk results that
  were in flight hold nothing that the invalidation covers from before it.
* A walk that was outstanding when the invalidation arrived and that it covers
  is never written into any cache. A demand that waited on it walks again.

Responses are in order, so a master that holds ``m<i>_rsp_ready`` low delays
the completion of every invalidation. Requests accepted while an invalidation
is being applied may return either the old or the new translation, but only
until completion. The completion waits for every request accepted before the
first edge that samples ``inv_req_valid`` high. A request accepted five or more
edges after that edge is looked up under the invalidation. One accepted in
between may be either.

The TCU must follow two rules, which the integration notes repeat:

* It updates its tables before it raises ``inv_req_valid``, and it answers walks
  from the updated tables while ``inv_req_valid`` is high, without waiting for
  ``inv_req_ready``. A TCU that holds back such walks can deadlock with a master
  port, because a response that was looked up before the invalidation may wait
  for a walk that the invalidation made stale.
* Only one invalidation is open at a time. The next one may be raised in the
  cycle after ``inv_req_ready``.

While an invalidation is open, lookups that it covers miss at every level, the
walk cache first, and are walked again; a walk sent to the TCU after the
invalidation arrived is answered from the new tables and may be cached.

Register port
-------------

The register port is an AHB-Lite slave on ``clk_fab``, on the west edge.

=================  ====  =====  =================================================
Port               Dir   Width  Description
=================  ====  =====  =================================================
``ahb_hsel``       in    1      Slave select
``ahb_haddr``      in    12     Byte address inside the 4 KB window
``ahb_htrans``     in    2      Transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``     in    1      Write
``ahb_hsize``      in    3      Size; only 2 (32 bits) is supported
``ahb_hwdata``     in    32     Write data, in the data phase
``ahb_hready``     in    1      Previous transfer on the bus has ended
``ahb_hreadyout``  out   1      This slave's data phase ends
``ahb_hrdata``     out   32     Read data
``ahb_hresp``      out   1      0: OKAY, 1: ERROR (two-cycle response)
=================  ====  =====  =================================================

Burst and protection signals are not used, so they are not ports. A transfer
gets an ERROR response when its address is not in the map below, when
``ahb_hsize`` is not 2, when ``ahb_haddr[1:0]`` is not zero, or when it reaches a
``clk_tbu`` register while the ``clk_tbu`` domain is in reset. Writes to
read-only registers are ignored with OKAY. A ``clk_tbu`` register access crosses
to ``clk_tbu`` and back and takes several wait states (``ahb_hreadyout`` low);
``clk_fab`` registers answer with no wait state.

Register map
~~~~~~~~~~~~

``s`` is the slice number, 0 to 3.

================================  ======  ======  =====  ====================================
Address                           Name    Access  Clock  Reset
================================  ======  ======  =====  ====================================
0x000                             ID      RO      fab    0x5442_0100
0x004                             STATUS  RO      fab    bit 0 TBU_RUN: ``clk_tbu`` out of reset
0x400 + 0x200 s + 0x20 e + 0x00   RBASE   RW      tbu    0; range entry ``e`` base VPN[31:0]
0x400 + 0x200 s + 0x20 e + 0x04   RBASEH  RW      tbu    0; bits 3:0 base VPN[35:32]
0x400 + 0x200 s + 0x20 e + 0x08   RLIM    RW      tbu    0; limit VPN[31:0], inclusive
0x400 + 0x200 s + 0x20 e + 0x0C   RLIMH   RW      tbu    0; bits 3:0 limit VPN[35:32]
0x400 + 0x200 s + 0x20 e + 0x10   RPFN    RW      tbu    0; bits 27:0 frame of the base page
0x400 + 0x200 s + 0x20 e + 0x14   RCTX    RW      tbu    0; bits 15:0 context, bits 23:16 attributes
0x400 + 0x200 s + 0x20 e + 0x18   RCTRL   RW      tbu    0; bit 0 valid
0x400 + 0x200 s + 0x100           SCTRL   RW      tbu    0x3; bit 0 PREFETCH_EN, bit 1 RANGE_EN
0x400 + 0x200 s + 0x110           CXLAT   RO      tbu    0; responses transferred
0x400 + 0x200 s + 0x114           CWALK   RO      tbu    0; demand walk requests sent to the top
0x400 + 0x200 s + 0x118           CPFI    RO      tbu    0; prefetches looked up or written
0x400 + 0x200 s + 0x11C           CPFU    RO      tbu    0; prefetched entries later hit by a demand
================================  ======  ======  =====  ====================================

Unused bits read as zero and ignore writes. Every entry that CPFU counts was
written by a prefetch that CPFI counted, so CPFU never exceeds CPFI. Word 0x1C of each range entry is
reserved and reads as zero. Counters wrap at 2\ :sup:`32`. All other addresses
are outside the map.

A write to any word of a range entry, the reserved word 0x1C included, takes
effect on one field at a time, at one ``clk_tbu`` edge of the slice, six or
seven ``clk_tbu`` cycles (six to eight in the 1000 MHz grade) before the
``clk_fab`` edge that ends the AHB data phase. A write to word 0x1C changes no
field. ``m<i>_req_ready`` is low in
the cycle before that edge, so no request is accepted with the write. A request
accepted earlier is translated through the entry as it was before the write,
and one accepted later through the entry as written. To change an entry under
traffic, software clears ``RCTRL.valid``, writes the fields and sets it again;
requests meanwhile may translate through the old fields, through the new ones,
or through the page tables, but never through a mix of fields. A translation
taken from the range table is never cached.

Scan
----

===============  ====  =====  ====================================================
Port             Dir   Width  Description
===============  ====  =====  ====================================================
``scan_en``      in    1      Shift enable; also enables every clock gate
``scan_in``      in    19     Chain inputs
``scan_out``     out   19     Chain outputs; to be ignored in functional mode
===============  ====  =====  ====================================================

Chains 4s to 4s+3 run through slice ``s``, chains 16 and 17 through the top's
``clk_tbu`` registers and chain 18 through its ``clk_fab`` registers. Each chain
shifts on the rising edge of its clock. The scan flops have only an inverted
output, so every flop inverts the data that passes it; the chain order and
polarity are given in the hand-off netlist. In functional mode ``scan_en`` is
low and ``scan_out`` follows the last flop of each chain.

Resets of one domain
--------------------

**``clk_tbu`` alone.** Every micro-TLB, main TLB, range table, stream tracker,
prefetch tracker, walk queue and walk-cache entry is emptied, and all
configuration in the ``clk_tbu`` domain (SCTRL, the range table, the counters)
returns to its reset value. Requests and responses in flight are lost. ``m<i>_req_ready``,
``walk_rsp_ready`` and ``inv_req_ready`` are low from the first edge of the
reset, and ``m<i>_rsp_valid`` and ``walk_req_valid`` from the second.
The masters' ports and the TCU's side of the walk and invalidation interfaces
belong to this reset domain and must be reset with it (see the integration
notes). The block still drops any walk response whose ID is not outstanding, so
a response to a walk sent before the reset is harmless. An invalidation cut by
the reset is still held by the TCU and is applied again after it. During the
reset the register port answers ``clk_tbu`` registers with ERROR and ``clk_fab``
registers as usual.

**``clk_fab`` alone.** The AHB-Lite slave is reset. While it is in reset,
``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and transfers are ignored. A
register transfer that had already crossed to ``clk_tbu`` is completed there:
a write that was cut by the reset may still land. The first transfer after the
reset is held with ``ahb_hreadyout`` low until the crossing is idle. The
``clk_tbu`` configuration is kept.

Where requests meet
-------------------

=========================================  ================================================
Case                                       Outcome
=========================================  ================================================
A fill and a lookup on one main-TLB slot   The lookup sees the slot as it was before the
in the same cycle                          fill, and misses or hits on the old entry
Invalidation against a waiting response    The completion waits until the response has left
                                           the port
Invalidation against an outstanding walk   The walk's result is not cached; a demand that
it covers                                  waits on it walks again
Invalidation against a prefetch lookup     A covered prefetch is dropped; its walk, if
                                           sent, is treated as outstanding
Invalidation against a fill not yet        The fill is dropped
written
Invalidation against a fill that it does   The fill's entry stays cached, wherever its
not cover, on one main-TLB slot            write falls in the invalidation's scan
Demand lookup while an invalidation is     Lookups it could cover miss at every level and
open                                       walk again (every lookup for "all", every
                                           lookup of the context for "context", every
                                           lookup in the 64 KB region and context for
                                           "page"); others are served as usual
Two slices miss on one page                Each may walk; both get the same translation, in
                                           a free order
Demand and prefetch on one page in a       They share one walk, which then has demand
slice                                      priority
Range-table write and a request in the     No request is accepted in that cycle.
same cycle                                 Earlier requests see the entry before the
                                           write, later ones the entry after it
AHB access to a ``clk_tbu`` register       ERROR, with no effect
while ``clk_tbu`` is in reset
``rst_fab_n`` during a register write      The write lands whole or not at all; read back
                                           shows old or new value, never a mix
Walk response with an ID not outstanding   Transferred and dropped
Copies that cover one address (a           The first of them in that order is returned.
tracker's run, the micro-TLB, a page       They can differ only if the tables changed
entry and a run slot)                      without an invalidation
Two runs of one 64 KB region               The run cached last replaces the other; the
                                           walked page of the older run stays cached as
                                           a page
Page invalidation inside a cached run      The whole run is no longer returned, for every
                                           page of it; pages of the region outside the
                                           run stay cached
=========================================  ================================================

Walk requests from the four slices are served demand first, and among demand
walks the slices take turns. A prefetch walk that has waited 32 cycles in the
walk queue is served as a demand walk, so every walk is sent in bounded time.
