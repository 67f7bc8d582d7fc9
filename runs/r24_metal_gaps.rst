r24: metal gaps beside the slices' edges and the walk cache's pins
==================================================================

The 1000 MHz top of 336a144 (r22's layout, DEF 1cc5f5148d29) held an M3 gap
of 14 nm at (395.540, 178.224) um, where the ASAP7 PDK Design Rule Manual
asks for at least 18 nm (section 3.12, M1-M3 design rules). The end of an
18 nm top-level wire (x = 395.532 to 395.550 um, from y = 178.231 um) faced
the long edge of a 90 x 34 nm M3 pad of slice 2's supply grid, the via stack
on the slice's top rail, which reaches 17 nm past the slice's north edge at
y = 178.200 um.

Why the sign-off command passed it
----------------------------------

``signoff run signoff/colfax_tbu_1000.toml --only drc --seed 1`` on that
layout passed (``runs/excerpts/r24_drc_seed1.txt``):

::

  PASS  drc          3 of 3 items passed, 935 s
          note: the deck ran on 263 of the die's 1311 windows; --seed draws others
          note: 237809 markers lie in 16 rules that stock blocks break too, and are not judged

Its windows hold the place: the markers of the not-judged and auxiliary
rules around it are listed (V2.M3.AUX.2 at (395.499, 178.191), V4.M5.AUX.2,
M4.S.5), and no M3 spacing marker. The flow's ASAP7 deck, which the command
runs, keeps an M3.S.1 marker only when it touches no edge of 36 nm or less
(``not_interacting(m3.edges.with_length(0..36.nm))``), and the wire's end is
18 nm long; M1 and M2 have the same line, and the M8 and M9 spacing lines
keep only markers whose facing parts are 80 nm or longer. A whole run reads
a fifth of the windows of a die over 36 windows. This stands in
``signoff/pending`` as a ``tool:`` row.

The check that stands in
------------------------

``scripts/signoff/metal_gaps.py`` (``make signoff-own``: ``metal_gaps_slice``
and ``metal_gaps_top`` at each grade) reads the level's GDS whole and
measures every gap on M1 to M9 with the projection metric, whatever the
lengths of the two edges, against each layer's smallest spacing in the
manual: 18 nm on M1 to M3, 24 nm on M4 and M5 and 32 nm on M6 and M7 between
any facing edges and 40 nm between facing ends in their routing direction,
and 40 nm on M8 and M9. It measures nothing else (widths, areas, enclosures,
cuts, the M4 to M7 rules S.3 to S.5). Its bad case, a generated layout with
the same M3 pad and wire end 14 nm apart, an M5 end 30 nm from a stub's end
and an M8 end 30 nm from a strap's side, fails on all three, and its good
twin passes (``make own-bad-metal_gaps``, in CI).

On 336a144's layouts, the first form of the check (M1 to M3, M8 and M9 only)
found the 14 nm M3 gap in the 1000 MHz top and nothing in the other five
levels. Once it took in M4 to M7, the tops laid out with the first fix below
showed eight places at each grade where an M4 via pad of the walk cache's
supply grid stood 24 nm from an SRAM pin, against M4.S.2's 40 nm, at x =
529.198 um and y = 184.278 to 198.102 and 222.678 um
(``runs/excerpts/r24_gaps_before.txt``). The flow's deck, run by hand as a
probe on a 3.5 x 17.5 um clip of the 1000 MHz top around those places, gave
14 markers of M4.S.2, a rule that the sign-off command judges. r22's own tops were not measured on M4 to M7
before they were laid out again; their grid and SRAM places are the same.

The fixes
---------

* The slice's LEF is clipped to its outline (``flow/clip_lef_obs.py``),
  because the abstract's obstructions grown 23 nm past it covered every
  pin, and so it does not show the metal beyond the outline.
  ``flow/beyond_outline.py`` writes that metal from the slice's GDS (5,519
  rectangles at either grade: the rails on M1 and M2, their V1 cuts, the
  grid's V2 to V4 cuts and its M3, M4 and M5 pads and strap ends; 6,074 in
  the derivative), and ``flow/colfax_tbu/grt_pre.tcl`` makes those on M2 to
  M7 and the cuts between them routing obstructions at each slice before
  global route (2,252 at either grade, 2,292 in the derivative).
* A trial first put the rectangles into the slice's LEF beyond its ``SIZE``.
  The 850 MHz top routed with it, but the derivative's global route stopped:
  the router found no access point at two south-edge M5 pins of each slice
  (``m_req_ready``, ``m_rsp_pa[23]``), and a single M5 rectangle beyond the
  north edge was enough to take ``m_req_ready``'s. The same rectangles as
  top-level obstructions leave every pin its access (``tools/``).
* ``flow/colfax_tbu/pdn_post.tcl``, after the grid, removes each supply via
  whose M4 pad lies under 40 nm from the end or 24 nm from the side of an
  SRAM's M4 pin: 9 vias at each grade, none in the derivative. Each M4 stripe
  keeps the vias at its other straps, and a stripe left with none stops the
  flow (seen on a probe that took every via within 20 um).

The slices' layouts are unchanged (DEFs 4aa148ccf617, 32793c94195d and
2b72a8c9952c, r22's and r23's), and so are their LEFs. The tops were laid
out again at cd8e917's sources:

================  =============  =============  ========  =============
Top               Setup (ps)     Hold FF (ps)   Overflow  DEF
================  =============  =============  ========  =============
850 MHz           +59.3          +10.2          39        fdd617b4f1c5
1000 MHz          +1.5           -23.8 (1)      20        52a5f54895cb
GPU derivative    +36.2          +5.8           2         2e48363f916b
================  =============  =============  ========  =============

Setup and hold are the layout flow's own figures, with no routing violation
at any level; r22's 850 and 1000 MHz tops read +59.3 / +10.2 and +0.8 /
-17.6 ps with 39 and 20 of overflow, and r23's derivative top +43.1 / +6.0
ps with 3. (1) Against the flow's own extra 40 ps of
hold on the TCU inputs, which the sign-off does not ask for; the sign-off
reads the top's hold below. The 1000 MHz top has 15,402 cells against r22's
15,271.

.. image:: img/r24_colfax_tbu_1000_routed.png
   :width: 600

.. image:: img/r24_m3_place_1000.png
   :width: 300

The 1000 MHz top as routed (the layout flow's picture), and the 0.8 um
around (395.540, 178.224) um after the fix, drawn from the GDS by
``scripts/layout_zoom.py`` (M2 blue, M3 green, M4 orange, M5 red): slice
2's M5 strap and its via stack end at the top of the slice's rail, and no
top-level M3 wire ends above the pad.

Sign-off
--------

Each level ran whole, one at a time, in the development build folder, at
cd8e917's sources and the flow of this run: each slice, then its top with
``--record`` (``runs/excerpts/r24_*``). The slices' layouts are r22's and
r23's, and their figures came out as r23's. The own checks ran for each
grade after its top (``runs/excerpts/r24_own_*.txt``).

================  ==============  ================  ==========  ========  ==================
Level             Verdict         Setup / hold ps   Power mW    IR drop   Mutants caught
================  ==============  ================  ==========  ========  ==================
1000 MHz slice    PASS (29)       +26.9 / +2.3      32.1        0.20%     29 of 30, 20 of 20
1000 MHz top      PASS (29)       +22.5 / +8.6      135.8       0.61%     29 of 30, 19 of 20
850 MHz slice     PASS (29)       +46.2 / +3.2      26.8        0.11%     29 of 30, 20 of 20
850 MHz top       PASS (29)       +56.1 / +9.3      113.6       0.51%     29 of 30, 19 of 20
GPU slice         PASS (29)       +29.7 / +13.5     31.3        0.23%     27 of 30, 20 of 20
GPU top           PASS (29)       +45.7 / +10.1     131.0       0.50%     28 of 30, 19 of 20
================  ==============  ================  ==========  ========  ==================

The 850 MHz top's sign-off figures equal r23's to the last digit of
``runs/signoff.csv``. At 1000 MHz the top's setup fell from +24.2 to +22.5
ps and its cell area rose from 2,340.0 to 2,366.4 um\ :sup:`2`; flat setup
fell from +29.3 to +18.6 ps and the top's SLVT share rose from 8.6% to 14.0%
(own checks). Those changes were not traced to their paths. The
derivative's top went from +50.7 / +9.3 to +45.7 / +10.1 ps, its flat timing
from +65.6 / +6.5 to +51.3 / +10.1 ps and its flat insertion from 567.2 to
565.7 ps.

Own checks, 12 of 12 at each grade:

==================  ================  ================  ================
Check               850 MHz           1000 MHz          GPU derivative
==================  ================  ================  ================
Flat setup / hold   +62.5 / +9.3 ps   +18.6 / +2.3 ps   +51.3 / +10.1 ps
Flat insertion      485.9 ps          489.9 ps          565.7 ps
SLVT share, most    5.4% (top)        14.0% (top)       6.0% (slice)
metal_gaps, slice   no gap            no gap            no gap
metal_gaps, top     no gap            no gap            no gap
==================  ================  ================  ================

``make handoff`` and ``make handoff-check-bad`` ran on this build at both
grades: every view read back and matched its netlist, and each damaged view
failed as it must. ``.ci/run`` on a clean clone of a669e3e with an empty HOME
passed 22 of 22 steps, the metal-gap check's bad case among them, in about 20
minutes beside the sign-off runs, and again on a clean clone of d9c4ec9 in
about 17 minutes. A fresh clone of d9c4ec9 with an empty build folder
rebuilt all six routed DEFs byte for byte (``make layout`` at each grade and
the derivative).

What was not run
----------------

Release 1.0 to 1.3's layouts were not measured by the new check. The
derivative has no hand-off views, and ``make handoff`` was not run for it.
The release bars were not run. Power and IR rest on the SRAMs' stated power and typical-only timing
views, so they are estimates.

On M1 to M3 the check also counts the pairs under the manual's larger values
for short edges read by edge length (S.2 to S.5): 2,070, 2,024 and 1,970
pairs in the 850 MHz, 1000 MHz and derivative tops, all of S.2 (25 nm tip to
side) and each a 21 nm gap between a 34 nm edge and a longer one: in the
places looked at, the side of one of the grid's 90 x 34 nm M3 via pads and a
signal wire on the next track. The slices have none. The technology LEF that the
router follows treats only edges under 25 nm as line ends, and the deck
judges S.2 only between two short edges. These pairs are counted in
``short_edges.txt`` and not judged, and they are not mended.
