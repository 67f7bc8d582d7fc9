Colfax-TBU plan
===============

Colfax-TBU translates the virtual addresses of four streaming masters into
physical addresses for a GPU and display SoC. Each master has its own slice,
``tbu_slice``, which is hardened once and placed four times as ``u_slice0`` to
``u_slice3`` from west to east. The four slices share one top, ``colfax_tbu``,
which walks the page tables through the translation control unit (TCU), keeps a
walk cache, broadcasts fills and invalidations, and holds the AHB-Lite register
block. The block is built on ASAP7 and runs at 850 MHz.

What is seen at the ports and in the registers is specified in *Colfax-TBU
interface*. This page describes how the block is built, and gives its
floorplan, clocking and budgets.

Slice
-----

A slice serves one master with one demand translation per cycle. It contains
these units.

=================  ===========================================================
Unit               Contents
=================  ===========================================================
``slice_req``      Input register and the fixed-latency demand pipeline
``slice_rsp``      In-order response buffer of 16 entries, with a slot
                   reserved at acceptance
``slice_utlb``     8-entry fully associative micro-TLB, tagged with the
                   context, pseudo-LRU replacement
``slice_range``    8-entry range table (base, limit, PA offset, context,
                   attributes) in flops, written over the configuration bus
``slice_stride``   ``STREAM_TRACKERS`` stream trackers that send prefetch
                   lookups 1 to 4 pages ahead
``slice_bank`` x4  One main-TLB bank: two ``tbu_sram_256x64``, address register,
                   tag compare and PA formation, 256 valid flops
``slice_arb``      Bank arbiter, one grant per bank per cycle
``slice_pftrack``  128-entry prefetch tracker in one ``tbu_sram_128x64`` with
                   128 valid flops
``slice_miss``     8 outstanding walks, merged by page
``slice_inv``      Applies invalidations and reports when the slice is done
=================  ===========================================================

``STREAM_TRACKERS`` may be set from 4 to 12 and is 4. Each tracker follows one
stream, so the sustained throughput is specified for four streams per port. The
parameter moves the slice size more than any other, by about 790 cells a
tracker, and 4 is the value that brings the slice nearest the requirements'
estimate (see `Size`_). The GPU derivative sets it to 12 in every slice (see
`GPU derivative`_).

Demand pipeline
~~~~~~~~~~~~~~~

A demand request passes these register stages. The edges are counted from the
edge at which the request is accepted.

====  ========================================================================
Edge  Register stage
====  ========================================================================
E0    Request accepted into the input register, response-buffer slot taken
E1    Micro-TLB and range-table compare, bank and set computed, stream
      trackers updated, run hit of the trained tracker decided
E2    Arbiter grant of the page slot and the run slot, each set address
      registered in its bank's channel
E3    The macros of both banks sample their addresses, and the frame of a
      micro-TLB, range-table or run hit is registered
E4    Both halves gathered in each bank, tag and context compared, result
      registered in the bank's channel
E5    Micro-TLB, range and bank results merged into the response buffer and
      its output register
E6    Master samples ``m<i>_rsp_valid``, so the hit latency is 6
====  ========================================================================

Every hit takes exactly this path, micro-TLB, range-table and run hits
included. A micro-TLB hit is known at E1 and could answer earlier, but it
would then pass older requests that are still reading a bank. Keeping one path
keeps the responses in order without a reorder table. Micro-TLB and
range-table hits do not read a bank, so their E2 slot is free for other bank
accesses. A run hit (see `Runs`_) still reads both slots, so that the
prefetch tracker's use count and the learning of runs from bank hits see the
bank as before.

The three early frames share the range table's E2 and E3 registers. Without a
range hit the micro-TLB's frame, which is zero on its miss, is loaded as the
offset at E2 and nothing is added to it at E3. A run hit's frame is formed at
E2 and loaded at E3 in place of the sum. A run hit never meets a range hit,
because a page that the range table answers trains no tracker, and the run
frame wins over the micro-TLB's, which can differ from it only if the tables
changed without an invalidation.

A miss keeps its slot in the response buffer, and the slot is completed by the
fill of its walk. Responses behind it wait, because responses leave in request
order.

The macro's read data is valid about 240 ps after E3 (estimate: 218 ps from
the typical-only timing view of the macro, plus 10%). That leaves about 870 ps
(estimate) at the slow corner for the two halves to reach the channel, the tag
and context compare and the PA multiplexer before E4.

Main TLB
~~~~~~~~

The main TLB has 4 banks of 256 entries, 1024 entries per slice. An entry is
128 bits wide and is held in two ``tbu_sram_256x64`` macros, one with the high
half and one with the low half of every entry. The arbiter still sees four
banks, and both macros of a bank are read and written together. The bank and
set of a page are::

   bank = VPN[1:0]
   set  = VPN[9:2] ^ VPN[17:10] ^ VPN[25:18] ^ VPN[33:26] ^ {6'b0, VPN[35:34]}
          ^ ctx[7:0] ^ ctx[15:8]

Consecutive pages therefore fall in different banks, and no two pages of one
context in the same aligned 4 MB block (equal ``VPN[35:10]``) share a slot.
For example, VPN 0x105 in context 0x0003 goes to bank 1, set
0x41 ^ 0x03 = 0x42.

==================  ======  =====  =============================================
Field               Half    Bits   Use
==================  ======  =====  =============================================
Tag                 high    34     VPN[35:2], so that a scan reads an entry's
                                   page without undoing the hash
Context             high    16     Context ID
Run                 high    3      RUN of the descriptor, 0 to 4
Run slot            high    1      Set in the copy of a run at its run slot
Page low bits       high    4      VPN[3:0] of the walked page
PFN                 low     28     Frame of the walked page
Attributes          low     8      ATTR of the descriptor
==================  ======  =====  =============================================

The other bits of both halves are written as zero. Tag, context, run and the
page's low bits are in the high half, so an invalidation scan reads only the
high macro. The valid bits live in 256 flops beside each bank. Reset and
"invalidate all" clear them in one cycle, and a lookup hits only when its
valid flop is set.

Runs
~~~~

A descriptor can state that its page lies in an aligned run of 2, 4, 8 or 16
contiguous pages (*Colfax-TBU interface*, Descriptor). Such a run always lies
inside one aligned 64 KB region (equal ``VPN[35:4]``). The slice writes the
entry at the slot of its own page, as for any page, and also writes a copy of
it at the run slot of its region. A demand lookup reads the page slot and the
run slot in the same cycle, so a demand to any page of a run that the main
TLB holds is a hit in 6 cycles.

The run slot of a region lies at one set in two banks::

   base     = set of the region's first page, {VPN[35:4], 4'b0}
   run_set  = base ^ 8'h80
   pair     = VPN[4]
   banks    = {pair, 0} and {pair, 1}

The 16 page slots of a region use the sets ``base ^ 0`` to ``base ^ 3``, so
the run slot never displaces a page of its own region. A run is written into
both banks of its pair, and a demand to a page in bank ``b`` reads the copy in
bank ``{pair, b[0] ^ (b[1] == pair)}``. That bank always differs from ``b``,
so both reads of one demand never want the same bank. For example, a run of
16 pages at VPN 0x100 in context 0x0003 has ``base = 0x40 ^ 0x03 = 0x43``,
``run_set = 0xc3`` and ``pair = 0``. A demand to VPN 0x107 reads its page slot
in bank 3, set 0x42, and the run slot in bank 1, set 0xc3.

A lookup in the page slot hits on an entry without the run-slot flag whose
tag, context and bank match the page. A lookup in the run slot hits on an
entry with the flag whose context and ``VPN[35:4]`` match, and whose page low
bits match the page's ``VPN[3:RUN]``. The run slot's frame is that of the
walked page, and the page's own frame ``{PFN[27:RUN], vpn[RUN-1:0]}`` is formed
at E5. When both slots hit, the page slot wins. Both compares sit side by side
in each bank, and the one-hot flops of the access kind choose between them,
so the E3 to E4 path only gains one AND-OR level. The selection between the
two banks and the frame splice are done in the E4 to E5 merge, which had slack
to spare.

The pair is taken from ``VPN[4]`` and not from the set, so every set holds a
run slot in both pairs of banks. There are 512 run slots of two entries each,
so runs alone can reach 32 MB. Each run also keeps its walked page in a page
slot, so a slice full of 16-page runs holds about 340 of them (21 MB), against
4 MB for 1,024 single pages.

A region holds one run per context hash, the one filled last. Two runs in one
region (a run of 2 pages at 0x100 and one of 4 at 0x104, for example) take
turns in the run slot, and the page of the older run that was walked keeps
its page slot. A page entry and a run that disagree can only come from tables
changed without an invalidation, which the TCU must not do (*Colfax-TBU
interface*, Invalidation). Run values 5 to 7 are taken as 0 and write no run
slot.

A run fill takes three writes, one after another through the shared write
register: the page slot, then the run slot in bank ``{pair, 0}``, then in bank
``{pair, 1}``. The miss slot holds the descriptor until the last write is
granted, and the next fill is loaded only then, so the writes of two fills
never interleave and both banks of a run slot hold the same run. An
invalidation start drops the write in progress, and a slot that it does not
cover starts its writes again from the page slot. A tracker's run fill writes
a page slot only.

Each stream tracker also keeps the run, frame and attributes of the last entry
of its own context, written by a fill or hit by a demand in the main TLB, whose
run holds the tracker's last page (*Colfax-TBU interface*, Prefetch). When a prefetch lookup (which reads only the page slot)
for a later page misses and the page lies in that run, the slice writes the
page's own entry with ``PFN = {PFN[27:RUN], vpn[RUN-1:0]}`` as a fill, without
a walk. These entries keep the run's pages cached after a second run of the
region has taken the run slot.

A demand page in that run hits from the tracker itself, so a stream keeps
hitting when another stream's pages take its slots. Two streams of one context
whose VPNs differ by ``m << 18 ^ m << 26`` do so on every page, because
``VPN[25:18]`` and ``VPN[33:26]`` enter the set hash and the walk cache's slot
hashes alike. Each tracker keeps one flag that says whether its last page lies
in its run. Learning a run sets it, since a run is learned only when it holds
the last page, and a training step clears it when it leaves the run: a step up
when the last page's bits under the run mask are all ones, a step down when
they are all zeros. When a learn and a step of the same tracker fall in one
cycle, the step is judged against the new run's mask. At E1 the tracker that
the page trains (the first match) gives a run hit when its run is valid, its
flag is set, and the page is its last page or a step that stays in the run. A
tracker that learns a run at the coming edge gives no hit, because the run's
fields are read at E2, and no tracker gives one in an invalidation's start
cycle. The hit and the tracker number are registered at E2, where that
tracker's frame becomes ``{PFN[27:RUN], vpn[RUN-1:0]}`` with its attributes. A
run hit never refills the micro-TLB and never faults, because a run is learned
only from a valid descriptor.

Before the run slot, a demand to another page of a run took 19 cycles through
the walk cache (run r07). The figures before and after are in runs/ (run r08).

Bank arbiter
~~~~~~~~~~~~

Each bank grants one access per cycle. Demand always comes first. Below it,
an access that has waited 16 cycles (an aged access) ranks above every access
that has not aged, and the rest follow in their usual order:

1. demand lookup,
2. aged access, a fill before an invalidation read before a prefetch,
3. walk fill,
4. invalidation read,
5. prefetch lookup, or the write of a page filled from a tracker's run.

The writes share one data register, so at most one write is granted per cycle
in the whole slice. Only one demand lookup arrives per cycle, and its two
reads are always in different banks, so demand is never delayed by a bank
conflict. A demand that the micro-TLB or the range table answers reads no
bank. Otherwise it takes two of the four banks in its cycle, where it took one
before the run slot, so the classes below demand get about half of the bank
cycles under a full demand stream instead of three quarters.

A stream that hits one bank in every cycle would starve the other accesses,
and the fixed 6-cycle path has no stall. An aged access therefore drops
``m_req_ready`` for one cycle, and takes its bank when that empty slot reaches
E2. The bubble counts as contention, so the hit latency of 6 still holds for
every accepted request. Ready drops for one cycle at a time, and the next
bubble can be asked for 5 cycles after the last.

The aged level was added after the bank-pipeline model (*Colfax-TBU model
check*, Aged invalidation access starved by fills) showed a fill that had not
aged taking the bubble of an aged scan read, again and again. On a slice
testbench run that was not kept, with fills and page invalidations on one
hammered bank, the scan's worst wait was 54 to 61 cycles with the old order
and 19 cycles with the new one (16 cycles to age and 3 for the bubble to reach
E2).

The order bounds the wait of a fill and of an invalidation read. The first
aged access on a bank takes it at most 19 cycles after it was first refused. A
second aged access on the same bank (an aged fill ahead of an aged scan read,
for example) waits for the next bubble, about 5 cycles more, so an
invalidation read waits at most about 24 cycles. A page invalidation reads 4
sets in each bank and the run slot in the two banks of its pair, so its scan
of a hammered bank ends within 5 x 24 = 120 cycles. The responses that it must wait for add less than 60 cycles, and the
broadcast and completion a few more, which gives the bound of 200 cycles for a
page invalidation under a one-bank hammer that the ``bank`` run checks
(*Colfax-TBU verification plan*, Model counterexamples). The bound holds for
responses that hit or whose walks are not covered. A demand whose walk is
outstanding and covered walks again after the stale fill, and the
invalidation then also waits for that second walk, which the TCU's latency
bounds and this figure does not.

Miss path
~~~~~~~~~

``slice_miss`` has 8 slots, each holding one outstanding walk. A lookup that
misses at E4, demand or prefetch, takes a free slot, or joins the slot that
already waits for the same page and context. A slot sends one walk request to
the top with ``walk_req_tag`` set to its number, and sends it as demand when a
demand waits on it.

A demand that joins a prefetch slot promotes it. If the slot has not been sent
yet, it is sent as demand. If it was already sent as prefetch, the walk queue's
32-cycle rule bounds its wait. When every slot is pending, sent or held, a
demand miss waits for a slot at the head of the miss path, and a prefetch miss
is dropped.

The fill for a slot arrives on the fill bus with its ``fill_tag``, and every
response that waits on the slot is completed from it in that cycle, before
anything is written. The slot then holds the descriptor until the arbiter has
granted its last bank write (the page slot, and for a run both copies in the
run slot). A descriptor with ``VALID`` clear is never written, the waiting
demands get a fault, and the slot is freed at once. A fill with
``fill_stale`` set is never written, and the slot sends its walk again if a
demand waits on it, or is freed if not.

Written slots
~~~~~~~~~~~~~

A slot whose writes are done is not freed. It keeps its page, context and
descriptor, and answers every later demand miss on the same page and context
from them, with no walk, until the slot is taken for another walk. Such a miss
is one that found neither the page slot nor the run slot in the banks, because
another entry has since been written there or because an open invalidation
forced the lookup to miss. It is answered about 9 cycles after acceptance
when nothing waits ahead of it. A held slot, whose writes are not done yet,
answers such a miss in the same way.

A demand miss takes the lowest free slot, and a written slot only when no slot
is free, so a written slot lasts until 8 walks are outstanding or waiting for
their writes. A prefetch miss takes the highest free or written slot, and only
while at least three are free or written. A prefetch lookup that finds a slot
of its page, written or not, takes no slot and sends no walk.

An invalidation frees every held or written slot that it could cover, in its
start cycle (the first cycle in which the slice sees ``inv_valid``). Slots are
matched as lookups are: every slot for "all", the slots of the context for
"context", and for "page" the slots of the context whose page lies in the 64
KB region of ``inv_vpn``. A freed held slot is never written, and a freed slot
answers no later miss. In the same cycle a covered slot whose walk is out is
marked stale, and a fill that arrives then for a covered slot is taken as
stale. After the start, a held or written slot that the invalidation covers
can therefore only hold the result of a walk that the top sent to the TCU
after it had the invalidation, which the TCU answers from its new tables. A
miss that is answered from a covered slot in the start cycle itself takes the
old descriptor, but it was accepted before the start, so its response is owed
to the invalidation and leaves the port before the completion.

Prefetch path
~~~~~~~~~~~~~

The stream trackers watch the pages of the demand requests at E1. A page that
matches no tracker starts a new stream in a tracker chosen as *Colfax-TBU
interface*, Prefetch, gives: the lowest-numbered free one, else the
lowest-numbered unconfirmed one, else the one a replacement pointer names. When a tracker has seen
the same page step twice, it sends prefetch lookups for the next pages along
that step, up to its lookahead of 1 to 4 pages. A prefetch lookup has the
lowest bank priority. When it misses, it either fills the page from the
tracker's run or takes a miss slot and sends a prefetch walk. Prefetch is on
while ``SCTRL.PREFETCH_EN`` is set. The start of "invalidate all" frees every
tracker, so a page at E1 in that cycle takes none, and the replacement
pointer stays where it is. Other invalidations free no tracker.

The prefetch tracker records each prefetched page with the stream that asked
for it, in one ``tbu_sram_128x64`` with 128 valid flops. It counts, per stream,
the prefetched entries that a demand later hit and those that were evicted
unused. A stream whose prefetches are used gets more lookahead, up to 4, and a
stream whose prefetches are evicted unused gets less, down to 1. The tracker
reads, changes and writes back its entries, and forwards a pending write to a
later read of the same entry. The valid flops are cleared by
reset, so the first lookups after reset never read an unknown count.

Throughput
~~~~~~~~~~

A slice accepts one demand request per cycle and keeps that rate while the
requests hit, because every hit takes the fixed path above and a bank conflict
never delays demand. The sustained rate is measured on the streaming workload
of *Colfax-TBU verification plan* (Sustained workload). Each port plays one
stream per stream tracker, that is 4 streams per port in two contexts, and
picks one of them at random in every cycle. A stream walks up through
contiguous memory mapped in 16-page runs with 16 requests per 4 KB page (one
every 256 bytes). Prefetch is on, ``valid`` and ``rsp_ready`` are held high and
the TCU raises an invalidation every 1,000 to 2,000 cycles.

With four streams taking turns, each stream reaches its next page about every
64 cycles, so a lookahead of one page already hides a walk of 20 to 80 cycles,
and a 16-page run needs one walk for its 16 pages. The bench run
``+test=workload`` on the RTL measured these figures in the sign-off of run
r12.

====================================  ========  ============
Figure                                Measured  Required
====================================  ========  ============
Translations per cycle, lowest port   0.996     at least 0.9
Hit latency                           6 cycles  at most 6
====================================  ========  ============

The workload run also plays, from free trackers, streams whose pages share
every main-TLB and walk-cache slot in pairs (*Colfax-TBU verification plan*,
Sustained workload). Their pages hit from their trackers' runs, and a walk is
left mostly where a stream enters a new run whose first page the other stream
has displaced. The lowest port gives 0.962 at 1.176 ns, 0.940 at 1.0 ns and
0.906 with twelve trackers.

More streams per port than trackers are outside the requirement. The run
``+test=fragmented`` reports how far the rate falls then: 0.375 with 12 streams
per port over 4 KB pages, and 0.899 with 8 streams under a page invalidation to
an unrelated context every 20 cycles (run r12).

Slice boundary
--------------

Every port of ``tbu_slice`` is registered inside the slice, except the
combinational gating of ``m_req_ready`` with ``rst_tbu_n`` that keeps the port
from accepting a transfer in the first edge of a reset. All ports are on
``clk_tbu``.

=====================  ====  =====  ==============================================================
Port                   Dir   Width  Description
=====================  ====  =====  ==============================================================
``clk_tbu``            in    1      Clock
``rst_tbu_n``          in    1      Synchronized reset from the top, active low, used synchronously
``slice_id``           in    2      Position of this copy, 0 to 3, tied by the top
``scan_en``            in    1      Shift enable, also opens the slice's clock gates
``scan_in``            in    4      Chain inputs
``scan_out``           out   4      Chain outputs, driven low in the RTL
``m_req_valid``        in    1      Master request, as ``m<i>_req_valid`` at the top
``m_req_ready``        out   1      As ``m<i>_req_ready``
``m_req_va``           in    48     As ``m<i>_req_va``
``m_req_ctx``          in    16     As ``m<i>_req_ctx``
``m_rsp_valid``        out   1      As ``m<i>_rsp_valid``
``m_rsp_ready``        in    1      As ``m<i>_rsp_ready``
``m_rsp_pa``           out   40     As ``m<i>_rsp_pa``
``m_rsp_attr``         out   8      As ``m<i>_rsp_attr``
``m_rsp_fault``        out   1      As ``m<i>_rsp_fault``
``walk_req_valid``     out   1      Walk request to the top's walk queue
``walk_req_ready``     in    1      The walk queue takes it
``walk_req_vpn``       out   36     Page number
``walk_req_ctx``       out   16     Context
``walk_req_demand``    out   1      1: a demand waits on this walk; 0: prefetch only
``walk_req_tag``       out   3      Outstanding-walk slot in the slice, 0 to 7
``fill_valid``         in    1      Walk result on the broadcast fill bus
``fill_slice``         in    2      Slice that the result is for, compared with ``slice_id``
``fill_tag``           in    3      Slot that the result is for
``fill_desc``          in    64     Descriptor for the slot's own page (format of the walk interface)
``fill_stale``         in    1      An invalidation covered this walk: never cache it, walk again
``inv_valid``          in    1      Invalidation open, held until the top drops it
``inv_op``             in    2      As ``inv_req_op``
``inv_ctx``            in    16     As ``inv_req_ctx``
``inv_vpn``            in    36     As ``inv_req_vpn``
``inv_done``           out   1      This slice has applied the open invalidation and every response
                                    looked up before it has left the port; held until ``inv_valid``
                                    falls
``cfg_valid``          in    1      Register access, one cycle
``cfg_write``          in    1      1: write
``cfg_addr``           in    7      Word address in the slice's 512-byte window
``cfg_wdata``          in    32     Write data
``cfg_ack``            out   1      Access done, one cycle, 2 to 4 cycles after ``cfg_valid``
``cfg_rdata``          out   32     Read data, valid with ``cfg_ack``
``cfg_error``          out   1      The word is outside the map, valid with ``cfg_ack``
=====================  ====  =====  ==============================================================

The slice sends each outstanding-walk slot at most once until its fill
arrives, and a slot that is given a stale fill is sent again. A fill arrives
at most once for each request sent, so the slice needs no back-pressure on the
fill bus: the slot holds the result until the arbiter writes it. A prefetch
slot that a demand joins is sent as demand if it has not been sent yet.

The open invalidation is a level: the top raises ``inv_valid`` with its fields,
each slice raises ``inv_done`` when it is done, and the top drops ``inv_valid``
one cycle after it has seen all four ``inv_done`` and the walk cache done. A
slice drops ``inv_done`` in the cycle after ``inv_valid`` falls. The top raises
``inv_valid`` again no earlier than the cycle after every ``inv_done`` is low.

Top
---

The top holds these units.

===============  ==============================================================
Unit             Contents
===============  ==============================================================
``top_walkq``    Walk requests from the four slices, walk-cache lookup, walks
                 to the TCU with up to 16 outstanding (``walk_req_id``)
``top_wcache``   256-entry direct-mapped walk cache, 128-bit entries split over
                 two ``tbu_sram_256x64`` as in a slice bank, 256 valid flops
``top_fill``     One fill bus to all four slices
``top_inv``      Invalidation unit
``top_regs``     AHB-Lite slave on ``clk_fab``, the crossing to ``clk_tbu`` and
                 the configuration bus to the slices
``top_rst``      One reset synchronizer per clock domain, and a register stage
                 of the ``clk_tbu`` reset beside each slice
===============  ==============================================================

Walk queue
~~~~~~~~~~

The walk queue takes one request from each slice per cycle and serves them by
these rules:

* demand walks before prefetch walks,
* among demand walks, the slices in turn,
* a prefetch walk that has waited 32 cycles is served as a demand walk.

Every walk is therefore sent in bounded time, and a demand that joined a
prefetch walk already sent to the top waits at most 32 cycles longer than a
demand walk. A served request is looked up in the walk cache. A hit goes to
the fill bus, and a miss goes to the TCU with an ID that is not outstanding.
Two slices that miss on one page each send their own walk.

Walk cache
~~~~~~~~~~

A walk result is written at its page's slot, and a result with a run is also
written at the slot of its 64 KB region, the aligned 16 pages that the largest
run can cover. A lookup reads both slots, one after the other, so a run hits
from any of its pages. The fill then carries the descriptor of the requested
page (``PFN = {PFN[27:RUN], vpn[RUN-1:0]}``). The page slot is an 8-bit hash of
the page number and the context, folded like a slice's set. The region slot is
the page slot of the region's first page with bit 7 inverted, so a region
never shares a slot with its own first page. Faults are never written.

Fill bus
~~~~~~~~

The fill bus carries one walk result per cycle to all four slices, with the
slice and the miss slot it is for. It is registered once in the top and once at
each slice input, because it crosses the top to slice 3. A TCU response is
never held back (``walk_rsp_ready`` is high while ``clk_tbu`` is out of
reset). It is kept with its walk ID until the walk-cache port and the fill
register are free. The walk-cache port takes one access per cycle, a
completed walk first, while new lookups and invalidation scans take turns.

Invalidation unit
~~~~~~~~~~~~~~~~~

``top_inv`` takes the TCU's held invalidation request and broadcasts it to the
slices and the walk cache as an open level (``inv_valid``, see `Slice
boundary`_). It marks as stale every walk in flight that the invalidation
covers: the walks outstanding at the TCU, the result in the fill register and
a walk-cache write not yet made. For a page invalidation a walk counts as
covered when its page lies in the same 64 KB region and context, because its
run is not known before the response. It raises ``inv_req_ready`` for one cycle once
all four slices and the walk cache are done.

Invalidation
------------

An invalidation is applied by these rules.

* Covered entries are cleared at every level: micro-TLBs, main TLBs, walk
  cache, the stream trackers' runs, and walk results not yet written.
  "Invalidate all" clears the valid flops in one cycle. A context invalidation
  scans every set of each bank, reading only the high macro. A scan clears
  a covered entry's valid flop three cycles after its read is granted. A
  write granted into the same set in between is newer and cancels that
  clear, and its entry stays.
* An address invalidation reads the slots of all 16 pages of its 64 KB region
  and the region's run slot, and clears every entry of that context whose page
  or run covers the address. A run never leaves its aligned 64 KB region, so a
  neighbour's run entry can't recreate the page afterwards. The 16 pages are 4
  per bank and the run slot adds one read in each bank of the pair, so the
  scan takes 4 reads in two banks and 5 in the other two. The walk cache reads the same 16
  page slots and the region slot, because a run is also kept at the slot of
  the page that was walked.
* While an invalidation is open, every lookup that it could cover misses at
  every level and walks again. The walk cache applies this first, no later
  than the cycle in which the slices see ``inv_valid``, so a level that is
  already cleared can't be refilled from one that is not.
* A walk that is outstanding when the invalidation arrives and that it covers
  is stale and is never cached. A walk sent to the TCU after the invalidation
  arrived is answered from the new tables (*Colfax-TBU interface*,
  Invalidation) and may be cached.
* A slice is done when its scan is finished and every response that was
  looked up before the invalidation was applied has left its master port. A
  bank result read before the clear never refills the micro-TLB and never
  teaches a stream tracker its run, and the start drops a tracker's run fill
  that is not yet granted. The micro-TLB clears every entry of the region of
  a page invalidation, so an entry filled from a run is covered too.
* A demand lookup that the open invalidation could cover (every lookup of
  its context, for a page invalidation every lookup in its 64 KB region) reads
  no bank, so the scan gets those bank cycles.
* The start clears the run of every tracker whose context the invalidation
  could cover, and no run is learned while it is open, so no run hit while
  it is open returns a covered translation. A run hit decided at E1 before
  the start was looked up before the invalidation was applied, and its
  response is among those that the slice waits for.

Only one invalidation is open at a time.

The order of invalidations, fills and responses is the protocol of this block,
and it is model-checked apart from the RTL (*Colfax-TBU model check*). The
message model holds the slices, the walk queue, the walk cache, every fill
queue, the response buffer and the TCU. The bank pipeline model follows one
slice's bank pipeline cycle by cycle.

Clocks and resets
-----------------

=============  ==========  ========================================================
Clock          Period      Drives
=============  ==========  ========================================================
``clk_tbu``    1176 ps     The slices and the top, apart from the register block's
               (1000 ps)   ``clk_fab`` half (the 1000 MHz grade in parentheses)
``clk_fab``    2000 ps     AHB-Lite slave and the ``clk_fab`` half of the crossing,
                           asynchronous to ``clk_tbu``
both           10 ns       Scan shift (mode ``shift``)
=============  ==========  ========================================================

The slices are entirely on ``clk_tbu``. Every crossing is in the top's west
end and is listed in *Colfax-TBU crossing inventory*.

Each reset input is asserted asynchronously and is synchronized in ``top_rst``
(``u_rst.u_tbu_rst_sync`` and ``u_rst.u_fab_rst_sync``). The synchronized
``clk_tbu`` reset reaches each slice through a register stage of its own
(``u_rst.u_slice<i>_rst``), which the layout places just north of the slice's
``rst_tbu_n`` pin. A stage is cleared by the synchronizer's output without a
clock, so it asserts with it, and it releases on the next edge. A slice's
reset input therefore rises one cycle after the top's own registers leave
reset, and the slice's registers follow a cycle later. The register block
starts no access until its ``TBU_RUN`` register is set, one cycle after its
own reset, so a configuration access reaches a slice no earlier than the
slice's first working edge, even after a reset shorter than the interface's
minimum. A fill answers a walk that the slice asked for, and an invalidation
is held until every slice has answered it. Every register that holds state has
a synchronous reset from its domain's synchronizer, because ASAP7 has no scan
flop with an asynchronous reset. The ``clk_tbu`` synchronizer's output is thus
a synchronous reset for the top's registers and the asynchronous clear of the
four reset stages, which Verilator's lint with every warning on reports as
SYNCASYNCNET on ``stage2``. That is intended. The project runs no lint step of
its own, so no waiver is written for it. Registers whose content is read only
under a valid bit with its own reset (pipeline sets and kinds, held slot
numbers, the fill bus's fields) have none, since a reset costs a gate in front
of each flop. What a reset of one domain alone does at the ports is specified
in *Colfax-TBU interface*, Resets of one domain. Inside the block it works as
follows.

Register accesses to ``clk_tbu`` registers cross in a four-phase handshake.
The ``clk_fab`` half raises the request with the address, write data and write
flag held in its registers. The ``clk_tbu`` half synchronizes the request,
makes the access on the configuration bus, and raises the acknowledge with the
read data and error held in its registers. The ``clk_fab`` half then ends the
AHB transfer and drops the request, and the ``clk_tbu`` half drops the
acknowledge.

A reset of ``clk_tbu`` alone empties every TLB, tracker, miss slot, queue and
the walk cache, and returns the ``clk_tbu`` registers to their reset values.
The ``clk_tbu`` half of the handshake then answers every request at once with
ERROR and changes no register, and the bus side, which sees the reset through
a synchronizer (``TBU_RUN``), answers accesses to ``clk_tbu`` registers with
ERROR. The top drops a walk response whose ID is not outstanding, so a
late response to a walk sent before the reset can't be installed for another
page. An invalidation cut by the reset is still held by the TCU and is applied
again after it.

A reset of ``clk_fab`` alone resets the AHB slave and nothing else. The
``clk_fab`` half of the handshake is reset only while both domains are in
reset, not by ``rst_fab_n`` alone, so a transfer under way always completes
whole, and a write cut by the reset may still land. The AHB slave holds its
first access after the reset until the handshake is idle.

No port accepts a transfer while the logic behind it is in reset, counted from
the first edge at which the port's synchronized reset is asserted. In a slice
this is the combinational gating of ``m_req_ready`` described in `Slice
boundary`_, with the slice's reset stage as the port's synchronized reset.

Scan
----

Scan is full scan with muxed-D flops (SDFH) and clock gates (ICG) that
``scan_en`` opens. The SDFH flop has only an inverted output, so every flop
inverts the data that passes it. Each slice has four chains, which the top
passes to its ports as chains 4s to 4s+3. The top adds chains 16 and 17
through its own ``clk_tbu`` registers and chain 18 through its ``clk_fab``
registers, so no chain crosses a clock domain. Both clocks run at 10 ns in
shift.

The chains are stitched by location after the first global placement, each
clock's flops in vertical strips. Once the clock tree is built, each chain is
ordered again by clock leaf: it keeps its flops and its last flop, and takes
the flops of one leaf after another. Neighbours on different leaves see the
skew between the leaves, and in release 1.0.1 such shift paths took 2,476 of
the slice's 3,727 hold buffers (r13).

No chain ends on the first stage of a synchronizer. The four flops of the two
reset synchronizers and the four slices' reset stages are left off the chains,
because their asynchronous reset has no scan flop in the kit.

Every clock gate takes its scan enable from ``scan_en``. Synthesis infers most
of the gates from load enables and ties their scan enable low (400 gates in
the slice and 89 in the top), so in shift their flops clocked only when the
functional enable happened to be set, and every chain of r05 came out
scrambled. The scan-swap step after the floorplan now connects every gate to
``scan_en``, and the floorplan check fails on a gate whose enable is off the
``scan_en`` tree. In r07 the scan shift simulation passed on all four chains
of the slice (8,791 flops) and all 19 chains of the top (38,111 flops).

Clock insertion delay
---------------------

Insertion delay at the slow corner is capped at 595 ps at every register and
macro clock pin, counted flat, with the port's driving cell and the 5% derate
included. The masters' clock trees are balanced to the same figure, because
the master ports run register to register.

============================================  =========
Part                                          Budget
============================================  =========
Port driving cell                             25 ps
``clk_tbu`` port to the slice clock pins      190 ps
Slice clock pin to its registers and macros   280 ps
Sum                                           495 ps
With the 5% derate                            520 ps
Margin to 595 ps                              75 ps
============================================  =========

The top's trunk runs along the north strip under a double-width,
double-spacing rule on M6 and M7, with SLVT x12 to x24 buffers, balanced to
the four slice clock pins. With the kit's default clock-wire estimate, the 440
um from the west edge to slice 3's clock pin in the first cut would take about
350 ps. In the generator's floorplan that pin is at x = 432.24 + 68.32 =
500.56 um on the strip's lower edge (y = 178.20 um), and the ``clk_tbu`` port
is 16.5 um above that edge, so the trunk to slice 3 is about 517 um long. M7
is a vertical layer in this kit, so the trunk can't run east on M7 alone. In
r05, 70% of its length was on M6 and 19% on M7. The top's own registers are
balanced to the slices' registers, because fills, walk requests and the
configuration bus run register to register across the slice boundary.

Trial clock tree of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We built a trial clock tree on the placement of the first synthesis,
``STREAM_TRACKERS`` = 4 (``make cts-slice-trial``). It uses SLVT buffers,
because an LVT tree of an earlier trial came to 320 ps. Its 636 buffers are
under 2% of the slice's cells, well inside the SLVT limit of 35%. The SRAM
clock pins are taken off the clock net before the tree is built and joined to
the register tree afterwards. Otherwise the tree builder gives the macros a
tree of their own, clocked well before the registers around them. Latencies
are at the slow corner with the 5% derate, from the slice's clock pin.

===========================================  ==============================
Figure                                       Trial tree
===========================================  ==============================
Buffers                                      636, SLVT ``BUFx12f`` to ``BUFx24``
Levels                                       8
Skew of the tree as built, without derate    35 ps
Insertion delay, registers and macros        193 to 282 ps
Insertion delay, SRAM clock pins             211 to 282 ps (estimate)
Spread of arrivals with the derate           89 ps
===========================================  ==============================

The SRAM figures are estimates, because the macros have a typical-only timing
view. The spread is larger than the skew of the tree because the clock gates
are reached about 147 ps before their registers and because of the derate.

The 280 ps share is 294 ps with the derate, so the latest pin had 12 ps in
hand before routing, and the tree builder expected routing to add up to 21 ps.
The top's share of 190 ps had the 75 ps margin of the budget above it to take
the slice's overrun.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The routed trees of both levels are built the same way as the trial, with
SLVT buffers and the leaves held to 75 ps of slew at the slow corner. The
slice's small leaves may use x6 and x8 buffers. Each SRAM is clocked through
a clock gate of its own, enabled with the macro's enable, because the macro's
clock pin takes 1.345 pJ on every edge whether it is enabled or not (r13).
The gate is taken off the clock net before the tree is built and is joined to
the register tree afterwards, at the parent of the nearest register leaf,
beside the SRAM's clock pin. There it is sized up to the kit's largest SLVT
gate (``ICGx8DC``), which drives the macro's pin in 35 ps at the slow corner
where the RTL's ``ICGx2`` took 125 ps and put the macros 70 to 100 ps behind
their registers. When the SRAMs hung on the register leaves directly, their
pin and wire slowed the edge at every register of the leaf past the 60 ps
clock slew limit at the typical corner (78.9 ps in r04 and 64.0 ps in r05).

After the tree is built, each slice clock pin is stepped with the buffers that
drive it alone, until it reaches the mean arrival at the top's registers less
the slice's own mean register latency. The slices' registers then arrive near
the mean of the top's registers. In r05 the pins were only balanced to each
other, and the top's registers arrived on average about 45 ps after the
slices', which failed flat hold on the top's north-edge inputs. Figures are at
the slow corner with the 5% derate, and those at SRAM clock pins are
estimates.

=============================================  ==============  ===============  ==========
Figure                                         r04 and r05     r06              Budget
=============================================  ==============  ===============  ==========
Slice registers and SRAMs, from the slice pin  179 to 259 ps   187 to 271 ps    294 ps
``clk_tbu`` port to the slice clock pins       196 to 230 ps   247 to 287 ps    226 ps
Top registers and walk-cache SRAMs             402 to 520 ps   432 to 519 ps
Latest pin, flat                               519.7 ps        558.6 ps         595 ps
=============================================  ==============  ===============  ==========

The flat figure is the later of the top's latest register and the latest slice
pin plus the slice's latest register, so it is an upper bound. In r06 the
split lands near 25 + 260 + 270 ps rather than 25 + 190 + 280
ps. The top's share is over its budget because its own registers, spread over
the 567 um die, are reached at 402 to 520 ps, and the slice pins are now
aligned with them on purpose. The slice stays inside its share. The cap of 595
ps still holds, with 36 ps to spare in r06. In r07 the project's flat
insertion check reads 553.6 ps at the latest pin.

Slice port budgets
------------------

Every slice port is registered inside the slice, so the slice's constraints
give most of the period to the top. Budgets count from the mean clock arrival
at the slice's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slice ports
     - Outside, 850 MHz
     - Inside, 850 MHz
     - Outside, 1000 MHz
   * - Inputs from the top's logic
     - 823 ps (70%)
     - 353 ps
     - 700 ps (70%)
   * - Outputs to the top's logic
     - 823 ps (70%)
     - 353 ps
     - 700 ps (70%)
   * - Master inputs (``m_req_*``, ``m_rsp_ready``)
     - 530 ps
     - 646 ps
     - 460 ps
   * - Master outputs (``m_rsp_*``, ``m_req_ready``)
     - 590 ps
     - 586 ps
     - 511 ps
   * - ``rst_tbu_n``
     - 300 ps
     - 876 ps
     - 200 ps
   * - ``scan_in``, ``scan_out``
     - 150 ps
     - 1026 ps
     - 150 ps
   * - ``scan_en``
     - 0 ps
     - 1176 ps
     - 0 ps
   * - ``slice_id``
     - tied
     - at most 1176 ps from the port, no hold check
     - tied, at most 1000 ps

Inside the slice is the period less the outside, 35 ps less at the master
ports and the reset for the clock uncertainty. The master ports take the top's
budget, 470 ps in and 530 ps out at 850 MHz and 400 and 451 ps at 1000 MHz,
plus 60 ps for the top's buffer and wire between its port and the slice pin.
At the earliest, the master inputs may arrive 40 ps before the mean clock
edge and the top's own signals at the edge. In the 1000 MHz grade the top's
own signals arrive no earlier than 20 ps after it, so that their hold
padding stands on the top's shared nets rather than in each slice (run r17).

``rst_tbu_n`` comes from the slice's reset stage in the top. It gates
``m_req_ready`` without a register, so that no request is accepted at the first
edge of a reset, and it is the synchronous reset of the ``m_rsp_valid`` and
``walk_req_valid`` registers, so that both are low after that edge. The rest of
the slice is reset from a register one cycle later. The budget is what the
ready path leaves: the period less 35 ps of uncertainty, the master output's
budget and about 250 ps in the slice (input buffer, gate, output buffer),
rounded down to 10 ps. That is 300 ps at 850 MHz and 200 ps at 1000 MHz.
Slice 3's reset pin is at x = 501 um, and through the top's reset buffer
tree from the synchronizer the reset reached it 299 ps after the mean clock
edge (run r16), so the stage beside each slice is needed at 1000 MHz.

``scan_en`` switches only between shift cycles, which are 10 ns apart. In
functional mode sign-off holds it at 0 by case analysis, and its buffer tree is
built for slew and load rather than speed. The scan ports get 150 ps outside
for the reason given under `Top port budgets`_. ``slice_id`` is tied to the copy's number by
the top and never switches while the slice runs. It is bounded by one period
from the port and has no hold check. Case analysis can't serve here, because
the four copies share one netlist.

Top port budgets
----------------

The top's ports take the specification's budgets, counted from the mean clock
arrival at the top's registers. In the 1000 MHz grade the ``clk_tbu`` budgets
keep their share of the period.

.. list-table::
   :header-rows: 1
   :widths: 36 14 25 25

   * - Ports
     - Clock
     - Outside, 850 MHz
     - Outside, 1000 MHz
   * - Master requests (``m<i>_req_*``, ``m<i>_rsp_ready``)
     - ``clk_tbu``
     - 470 ps
     - 400 ps (40.0%)
   * - Master responses (``m<i>_rsp_*``, ``m<i>_req_ready``)
     - ``clk_tbu``
     - 530 ps
     - 451 ps (45.1%)
   * - Walk and invalidation interface
     - ``clk_tbu``
     - 640 ps each way
     - 545 ps (54.5%) each way
   * - AHB-Lite
     - ``clk_fab``
     - 1000 ps each way
     - 1000 ps each way
   * - ``scan_in``, ``scan_out`` in functional mode
     - chain's own
     - 150 ps each way
     - 150 ps each way
   * - ``scan_en`` in functional mode
     - both
     - 0 ps
     - 0 ps
   * - ``rst_tbu_n``, ``rst_fab_n``
     - none
     - at most 1176 ps to the reset synchronizers, no hold or removal check
     - at most 1000 ps
   * - Every port in scan shift
     - 10 ns clocks
     - 3 ns each way
     - 3 ns each way

The chain ends are ordinary flops whose values nobody reads while ``scan_en`` is
low, so the scan ports get a short budget outside in functional mode and the
chains may run across the die to the west edge. ``scan_out`` is not held low in
functional mode. It follows the last flop of its chain.

Port buffers and hold margins
-----------------------------

Every port of both levels has a buffer of its own at its pin, so that its load
and edge don't depend on the wiring behind it. The electrical check of
sign-off asks for one at every port that switches, and r04 and r05 failed it
with the ports left unbuffered. The top's master-port buffers stand in a band
of rows under the slices, straight below the slice pin that each one feeds
(`Top floorplan`_).

Hold is repaired at the fast corner with a margin above zero at each level,
for two reasons. Routing takes about 8 ps from the hold slack left after the
clock tree, and flat timing of the whole block reads hold inside a slice 4 to
6 ps worse than the slice alone. Flat timing also counts the top's port
budgets from a mean clock arrival that the slices' registers dominate, so the
top's registers near its ports look earlier than they do to the top alone.

=========  ===========  ======================================
Level      Hold margin  Hold slack at FF, sign-off run r07
=========  ===========  ======================================
Slice      16 ps        +10.7 ps
Top        12 ps        +10.2 ps
=========  ===========  ======================================

In r06, flat timing missed hold at the fast corner by 24.5 ps in the
functional mode and 24.0 ps in shift, on the top's north-edge inputs, whose
registers sit later than the flat mean clock arrival. The layout flow now
gives the walk and invalidation inputs a minimum input delay of -40 ps, which
only the flow reads, so that hold repair delays them. Flat timing of r07:

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      +54.9        +29.5
func    FF      +283.6       +10.2
shift   SS      +629.1       +39.9
shift   FF      +913.3       +10.4
======  ======  ===========  ==========

Hold repair after the clock tree works from placement wires, and a buffer on
a path shared by several endpoints pads them all, so many hold buffers end on
paths with far more slack than the margin. In the 1000 MHz grade that cost
the slice its utilization goal and the setup of its fill inputs (run r22). The
grade's final stage therefore runs a hold ECO on the routed slice and top. It
picks the hold buffers whose removal keeps the fast corner's hold slack at
every load above the level's margin plus 2 ps, on the final database with the
sign-off's constraints, takes them out, routes the joined nets again and
runs the final stage once more. At the top only buffers on paths that miss
setup are tried, and their picks ignore the flow's extra 40 ps on the walk
and invalidation inputs, which flat timing then judges.

Power grid and IR drop
----------------------

The static IR drop limit of 3% per rail is split between the levels, because
their drops add. A slice may drop 1.0% and the top 2.0%. Every macro is taken
as active, at 1.5 mW for each 256x64 and 1.0 mW for each 128x64. That is
13 mW of macro power per slice, 3 mW in the top and 55 mW in all.

The slice routes signals on M1 to M6 and has its supply pins on M6, with
straps on M5 and M6 over the macros. The top's grid is a mesh on M8 and M9,
and reaches down to the slices' M6 pins through M7 straps. The top routes its
signals on M1 to M7.

The static drop of each level is judged with the supply fed where the next
level up connects to it. The top is fed at the 26 M9 shapes of each supply pin,
where the SoC grid connects, and a slice is fed at its M6 pins. Both levels
passed the IR check of sign-off in r04 and r05.

Size
----

The requirements estimate 26,000 cells per slice and 13,000 in the top. The
first synthesis of the slice, with every payload register behind a load-enable
multiplexer, gave these counts.

===================  =======
``STREAM_TRACKERS``  Cells
===================  =======
4                    39,126
8                    42,513
12                   45,411
===================  =======

A tracker costs about 790 cells. Synthesis then turned every load enable of
eight bits or more into a clock gate, which gave 34,839 cells at
``STREAM_TRACKERS`` = 4, with 8,791 flops and 11,196 um\ :sup:`2` of cell area
including the macros. Four is the value within 4 to 12 that comes nearest
26,000, and the slice is still about a third over the estimate, more than the
parameter can move. The planned size of the slice is therefore corrected to
about 35,000 cells. The design is neither padded nor cut to meet the estimate.
The size check allows 1.5 times the locked 52,000 cells, so it is not at risk.

With the slices as black boxes, the top has 10,234 cells at the first synthesis
and 9,895 with the clock gates (2,957 flops), about a quarter under its
estimate. The block holds about 149,000 cells before placement
(4 x 34,839 + 9,895), against the 117,000 of the requirements.

The GPU derivative's first synthesis, with 12 trackers and the clock gates,
gave 40,312 cells and 10,092 flops for the slice, and 6,189.4 um\ :sup:`2` of
standard cells at their LEF sizes. Release 1.3's slice synthesizes to 34,021
cells, 8,416 flops and 5,183.5 um\ :sup:`2`, so the eight trackers added
6,291 cells, 786 a tracker, as the table above led us to expect. The plan
expected about 41,000 cells, and the derivative's limits allow 58,000. Its top
has 10,014 cells and 2,937 flops with the slices as black boxes, the same as
release 1.3's since its logic is unchanged, against the estimate of 13,000.

==========================  ==============  ==============  =================
Level, first synthesis      Release 1.3     GPU derivative  Estimate, limit
==========================  ==============  ==============  =================
Slice cells                 34,021          40,312          41,000, 58,000
Slice flops                 8,416           10,092
Slice cells, um\ :sup:`2`   5,183.5         6,189.4
Top cells                   10,014          10,014          13,000
==========================  ==============  ==============  =================

Layout adds the scan flops' larger cells, the clock trees, the hold buffers
and a buffer at every port. After routing the slice had 41,540 cells in r04
and 42,213 to 43,464 in r06 and r07, which added the port buffers and a
clock buffer for each SRAM. The top had 15,456 cells in r05 and 15,223 in the
latest run. The routed block therefore holds about 182,000 to 189,000 cells.

Floorplan
---------

The top is a 2.5:1 rectangle with the four slices in a row along its south
edge and a strip along its north edge. The floorplan generator
(``flow/floorplan.py``) derives both outlines, the macro sites and the pin
positions from the synthesized netlists and the LEF sizes, so every figure
below follows the cell count and changes with it. It writes its derivation
beside the floorplan (``floorplan.txt`` in each level's floorplan folder). The
figures here are those of the first synthesis with ``STREAM_TRACKERS`` = 4 and
of the first full pass of both levels to GDS (r04 to r07).

Walk-cache macros
~~~~~~~~~~~~~~~~~

ASAP7 is a FinFET process, so a macro turned by 90 degrees would have its
gates run across every other gate on the die. Only R0, R180, MX and MY are
legal for every SRAM, and the floorplan check enforces it. The walk-cache
macros therefore stand upright (42.0 um tall) in the north strip. The strip is
48 um high, the macro height and a band of 3 um above and below it, so that
the strip's rows run past the macros.

Slice size
~~~~~~~~~~

The generator adds up the area that the slice's core must hold and divides it
by the utilization target. Utilization counts standard cells, taps and macros
over the core, without fill or decap.

=====================================================  ====================
Part                                                   Area (um\ :sup:`2`)
=====================================================  ====================
Standard cells of the netlist, at their LEF sizes      5,348.3
Scan flops in place of plain flops                     640.9
Placement growth, 4% (buffers, ``scan_en`` tree)       239.6
Well taps and end caps (estimate)                      188.4
Macros (8 x 16.72 x 42.0 + 16.72 x 21.6)               5,979.1
Sum                                                    12,396.3
Core at 53% (12,396.3 / 0.53)                          23,389
=====================================================  ====================

The shape comes from the top. With slices W wide and H tall, gaps g = 10 um
between them, a core margin m = 1.08 um, a band B = 2.16 um of rows under the
slices for the master-port buffers and a strip S = 48 um, a 2.5:1 top needs

::

   2 m + 4 W + 3 g = 2.5 (2 m + B + H + S)
   W H = 23,389

which gives 2.5 H\ :sup:`2` + 98.64 H - 93,556 = 0 and H = 174.72 um. The
height is rounded up to 174.96 um, a multiple of 2.16 um, where the 0.27 um
rows and the macros' 0.048 um track grid meet, so both bank rows stay on the
grid with the upper one on the north edge. The width is then
23,389 / 174.96 = 133.68 um, rounded to the 0.054 um site, 133.704 um. The
slice is 133.704 x 174.960 um, and its core fills the outline. After routing
the slice's utilization was 54.3% in r04 and 54.5 to 55.0% in the runs after
r05, against the 53% planned. The growth is the clock tree, the hold buffers
and the port buffers, which the 4% allowance only partly covers. Release 1.1
keeps the outline and brings the slice to 52.86% (r15): the SRAM clock gates
move no area, the scan order by clock leaf removes most hold buffers,
smaller leaf buffers shrink the tree, and 417 registers without content of
their own are gone (r13 and r14).

The bank channels take what the four macro columns leave,
(133.704 - 4 x 16.72) / 2 = 33.41 um each. The two bank rows and the 2.16 um
between them take 2 x 42.0 + 2.16 = 86.16 um of the height, and the south
part keeps the remaining 88.80 um.

===========================  ==========================  ==========================
Figure                       First cut (estimate)        Generator, as built
===========================  ==========================  ==========================
Standard cells of the slice  3,400 um\ :sup:`2`          5,348 um\ :sup:`2`
Slice                        119 x 152 um                133.704 x 174.960 um
Bank channels                26 um                       33.41 um
Top                          510 x 204 um                567.054 x 227.340 um
===========================  ==========================  ==========================

Slice floorplan
~~~~~~~~~~~~~~~

Each bank is a column pair: the high half mirrored (MY, pins east) and the low
half upright (R0, pins west), facing a 33.41 um channel that holds the bank's
address register, compare and PA formation. The pinless backs of neighbouring
pairs abut, and the outer backs sit on the core edge. The four banks form a 2
x 2 array in the north part, next to the fill and walk pins, with banks 0 and
1 in the northern row at y = 132.96 um and banks 2 and 3 at y = 88.80 um. The
pairs stand at x = 0 (MY), 50.13 (R0), 66.85 (MY) and 116.98 um (R0). The rows
are 2.16 um apart. When they abutted, the upper macro's lowest read pin sat 48
nm from the lower macro's obstruction, and the first routing of r04 left four
M4 spacing violations there. The demand pipeline, micro-TLB, range table,
trackers, miss slots and response buffer fill the south part next to the
master pins. The 128x64 stands at the south-west corner, at (0, 0), mirrored
(MY, pins east). Every macro has a keep-out of 1.08 um (four rows), which
keeps cells off its M4 pins. The outer macro backs lie on the slice's west and
east edges, which carry no pins. The placed macro origins are given in
*Colfax-TBU rebank record*.

Every pin is on M5. The north pins run from the west edge in the order
configuration, walk, ``scan_in``, ``slice_id``, clock, reset, ``scan_en``,
``scan_out``, fill and invalidation. The south pins start clear of the 128x64
in the corner.

==============================  =====  =====  ===========================
Pins                            Edge   Count  Pitch
==============================  =====  =====  ===========================
Master port (``m_*``)           south  117    0.960 um, x = 20.1 to 131.4
Every other port                north  273    0.480 um, x = 1.6 to 132.2
==============================  =====  =====  ===========================

Top floorplan
~~~~~~~~~~~~~

The slices stand on the M5 track grid, so that the top's master pins line up
with the slices' own. Their pitch is 133.704 + 10 um rounded up to 0.048 um,
143.712 um, which leaves gaps of 10.008 um. Under the slices lies a band of
2.16 um of rows for the master-port buffers, four rows of buffers and four
rows of the slices' keep-out. The slices stand at x = 1.104, 144.816, 288.528
and 432.240 um and y = 3.240 um, all R0. The die is

::

   W = 2 x 1.104 + 3 x 143.712 + 133.704 = 567.048 um, to the site grid 567.054 um
   H = 2 x 1.08 + (2.16 + 174.96 + 48), to the row grid 2.16 + 225.18 = 227.340 um

and W / H = 2.49. The core is 1.08 um inside the die.

The north strip runs from y = 178.20 to 226.26 um. The walk-cache pair stands
at the strip's east end against its north edge, as one column pair with a
20 um channel, at x = 512.514 um (MY) and 549.234 um (R0) and y = 184.224 um.
The walk and invalidation pins are on the north edge just west of it. The
strip also holds the walk queue, the fill register and the invalidation unit.
Its west end holds the register block, the crossings, the reset synchronizers
and the clock entry.

The walk cache was first placed at the strip's centre. In r05 that gave a
global-route overflow of 14,599, because about 820 nets between the slices,
the walk queue and the north pins had to cross the macros, where only M6 and
the two 3 um bands of the strip were free. At the east end the overflow was 2,
and detailed routing cleared it.

=========================================  =====  ======  =====  ============================
Pins                                       Edge   Count   Layer  Placement
=========================================  =====  ======  =====  ============================
Master ports 0 to 3, in slice order        south  468     M5     under the slice pin each feeds
Walk and invalidation interface            north  184     M5     0.816 um, x = 361.8 to 511.1
AHB-Lite, clocks, resets, scan             west   129     M4     0.336 um, y = 181.3 to 224.3
=========================================  =====  ======  =====  ============================

Metal at the slices' edges and the walk cache's pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's supply rails along its north and south edges, and the grid's via
pads and strap ends on them, reach up to 23 nm past the slice's outline (M3
pads 17 nm, M4 12 nm, M5 strap ends 23 nm, the rails 9 nm). The slice's LEF
is clipped to the outline, so that the top's router can reach every pin, and
does not show that metal. ``flow/beyond_outline.py`` writes it from the
slice's GDS, and the top's global route stage makes each rectangle a routing
obstruction at each slice, on M2 to M7 and the cuts between them
(``flow/colfax_tbu/grt_pre.tcl``: 563 rectangles a slice at either grade,
573 in the derivative).
M1 and V1 lie below the top's routing layers and inside the slices' halo,
where the top places no cell. The router then keeps the spacing of the ASAP7
PDK Design Rule Manual from that metal, at least 18 nm on M3 (section 3.12,
M1-M3 design rules).

The walk-cache SRAMs' M4 supply stripes end 24 nm from their M4 signal pins,
and the macro grid puts an M4-M5 via wherever an M5 strap crosses a stripe.
The strap at x = 529.163 um crosses the stripe ends beside the east SRAM's
pins, where a via's M4 pad would stand 24 nm from a pin and the manual asks
for 40 nm between facing ends (M4.S.2, section 3.14). The grid's last step
removes every supply via whose M4 pad lies within those spacings of an SRAM
pin (``flow/colfax_tbu/pdn_post.tcl``: 9 vias at each grade, none in the
derivative's top); each stripe keeps the vias at its other straps, and the
step stops the flow if a stripe is left with none.

Outline for the limits
~~~~~~~~~~~~~~~~~~~~~~

We propose these outlines for the sign-off limits. They follow from 53%
utilization of the synthesized cells plus the growth that the generator
allows, and they are proposed, not locked.

=========  ===========================  =================================================
Level      Outline                      Notes
=========  ===========================  =================================================
Slice      133.704 x 174.960 um         Core and die alike
Top        567.054 x 227.340 um         Aspect 2.49, slices 10.008 um apart
=========  ===========================  =================================================

The rebank gives 9 macros per slice, 36 in the slices and 2 in the top, 38 in
all. None is a 256x128.

RTL freeze
----------

The RTL is frozen at commit 66624cb, the arbiter fix that the bank-pipeline
model called for. Every later change to rtl/ needs a reason from a sign-off
report, a review or a failing test, and its commit message names it. The
review case of a run entry that translates only its own page stays open
(see *Colfax-TBU design review*), and taking it would be such a change.

Release 1.4 is the next RTL revision. It holds ECO 1's fix and the fixes of
design review rows 41 to 43 and 49 to 51, and both grades and the derivative
are laid out anew from it. Its RTL is frozen at commit 6f3ad55, which took
row 51's learning fixes and the derivative's run ahead after the first freeze
at 752335c. The four-tracker slice synthesizes from it to the same netlist,
byte for byte, as from 60419d1, where it was frozen before the run ahead.

GPU derivative
--------------

The GPU units of the SoC see many more concurrent streams per port than the
display and camera unit, so they take a derivative with twelve stream trackers
in every slice, the top of the range that the requirements accept. Release 1.3
stays as it is for the display and camera unit. The derivative's function is
the released design's in every other respect, ECO 1's fix included, except
that each of its trackers also keeps the run ahead of its stream
(``RUN_AHEAD``, *Colfax-TBU design review*, row 51). It is a new layout
at 850 MHz, with release 1.3's clocks, modes, ports, budgets and pin sides, and
no 1000 MHz grade of it is built.

==================================  ============================  ==================================
Item                                Release 1.3                   GPU derivative
==================================  ============================  ==================================
Slice module, macro, cell, GDS      ``tbu_slice``                 ``tbu_slice_gpu``
Top module and GDS structure        ``colfax_tbu``                ``colfax_tbu_gpu``
Stream trackers in each slice       4                             12
Runs kept by each tracker           1                             2 (``RUN_AHEAD``)
Sign-off configurations             ``signoff/tbu_slice.toml``    ``signoff/tbu_slice_gpu.toml``,
                                    and the others                ``signoff/colfax_tbu_gpu.toml``
Build                               ``make GRADE=850``            ``make GRADE=gpu``, results
                                                                  under ``build/gpu``
==================================  ============================  ==================================

The slice's module also names its LEF macro, its Liberty cell and its GDS
structure, so that a chip holding both units has no two of one name.

Sources
~~~~~~~

The derivative keeps no sources of its own. make derives them
(``make gpu-src``, ``gpu/derive.py``) from the checkout's RTL, bench,
reference model and constraints: the slice and top
modules are renamed, the slice's ``STREAM_TRACKERS`` default becomes 12 and
its ``RUN_AHEAD`` default is set, and every other file is copied unchanged. Each substitution must match as often
as the script expects, so a change to the released sources that moves one
stops the derivation. The top declares no tracker count. Its slices take the
count from their module, because a parameter that the top passed down would
be an override in the slice level's bench, which holds the top, and the
sign-off's design check refuses one (row 44 of *Colfax-TBU design review*).

The bench instantiates the top named by its define ``TBU_TOP`` (``colfax_tbu``
unless set) and sizes the reference model's trackers by
``TBU_STREAM_TRACKERS`` (4 unless set). The derivative's design files set
``colfax_tbu_gpu`` and 12. The sustained run then drives one stream per tracker
on every port, 12 per port, and prints the tracker count it ran with.

Floorplan
~~~~~~~~~

The slice keeps release 1.3's arrangement: the four bank pairs as a 2 x 2
array in the north part, the 128x64 at the south-west corner, the master pins
on the south edge and the rest on the north edge. The generator's rule (cells
with scan flops plus 4%, its tap estimate and the macros, at 53%) would leave
the routed derivative near 53.9%, because release 1.3's routed slice holds
8.6% more cell area than its synthesized netlist with scan flops (6,296.9
against 5,797.0 um\ :sup:`2`) and its placed taps take 88.8 um\ :sup:`2`,
0.38% of its core and about half the estimate. The derivative's outline is
therefore sized from those two measurements for 52.5%
(``flow/floorplan.py --outline measured``).

=====================================================  ====================
Part                                                   Area (um\ :sup:`2`)
=====================================================  ====================
Standard cells of the netlist, at their LEF sizes      6,936.5
Scan flops in place of plain flops                     800.4
Layout growth, 8.6% (release 1.3)                      667.2
Macros (8 x 16.72 x 42.0 + 16.72 x 21.6)               5,979.1
Sum                                                    14,383.2
Core, taps at 0.38% of it, at 52.5%                    27,596
(14,383.2 / (0.525 - 0.0038))
=====================================================  ====================

The netlist is release 1.4's with the run ahead (record r23). The shape again
comes from the 2.5:1 top. With W H = 27,596 the equation of `Slice size`_
gives H = 191.32 um, which rounds to 192.24 um on the 2.16 um grid. The width
is 27,596 / 192.24 = 143.55 um, on the site grid 143.532 um. The slice is
143.532 x 192.240 um (27,592.6 um\ :sup:`2`), 9.8 um wider and 17.3 um
taller than release 1.3's, and the bank channels widen from 33.41 to
38.33 um. The bank rows stand at the north edge, and the south part is
106.08 um tall against 88.80 um. The north pins keep the released slice's
phase, 0.156 um past a multiple of their 0.48 um pitch: centred on this
width they would stand within 0.17 um of every VDD strap on M5, so that no
via reached the top VDD rail between the bank macros.

The top keeps release 1.3's rules. The slices stand 153.552 um apart on the
M5 grid, with channels of 10.020 um, on the 2.16 um port band, and the north
strip is as released. The die is

::

   W = 2 x 1.104 + 3 x 153.552 + 143.532 = 606.396 um, to the site grid 606.420 um
   H = 2 x 1.08 + (2.16 + 192.24 + 48), to the row grid 244.620 um

and W / H = 2.479. The walk-cache pair stands at the strip's east end at
y = 201.504 um, and the pins keep their released sides.

Outlines for the limits
~~~~~~~~~~~~~~~~~~~~~~~

We propose these outlines for the derivative's limits, as die-area goals.

=========  ===========================  ============  ==============================
Level      Outline                      Area          Notes
=========  ===========================  ============  ==============================
Slice      143.532 x 192.240 um         27,592.6      Core and die alike; 52.6% routed in r23
Top        606.420 x 244.620 um         148,342.5     Aspect 2.479, channels 10.020 um
=========  ===========================  ============  ==============================

Timing
~~~~~~

The stride detector compares the E1 page (``d1_vpn``, ``d1_vpn_next``,
``d1_vpn_prev``, ``d1_ctx``) against 12 trackers instead of 4 and ends at a
tracker's clock-gate enable. After placement, at the slow corner with scan
flops, clock gates, 5% OCV and the uncertainties, no endpoint of either level
fails: the slice's worst path has +14.7 ps and the top's +107.2 ps, with
ideal clocks and leaving out ``scan_en``, which the flow times only to build
its buffer tree. The E1 class has +139.5 ps to the stride detector's registers and
+201.3 ps to the clock-gate enables, and +92.1 and +81.2 ps at global route
once the tree is built, so no tracker timing fix was made. Run record r20
gives the worst paths by class (``make path-classes GRADE=gpu``).

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first RTL was frozen at commit c48f9a2 (release 1.3's rtl/
with ECO 1's RTL patch, renamed and set to 12 trackers by ``gpu/derive.py``).
It now takes release 1.4's RTL, frozen at commit 60419d1, through the same
derivation, and its derived RTL's hash is in ``build/gpu/src/derive.txt``.
Every later change to the derivative's RTL, in rtl/ or in the derivation,
needs a reason from a sign-off report, a review or a failing test, and its
commit message names it.
