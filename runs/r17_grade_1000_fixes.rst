r17: fixes of the 1000 MHz grade
================================

The grade was built from one RTL with both levels synthesized at 1.0 ns
(slice c05fea62, 11,041 um2 against 11,031 at 1176 ps), and each fix of the
classes of r16 was judged at global route before the level was routed. The
top carries the reset stages of design review rows 37 and 39 in every trial.
Utilization is counted as sign-off counts it (standard cells, taps and macros
over the 23,392.9 um2 core). Setup and hold are the layout flow's own figures
at the slow and fast corner, on the global routes and after routing.

Slice
-----

=====  ==============================================  ===========  ==============  ============  ==============
Trial  Change, on top of the row before                Utilization  Global route    Hold buffers  Routed
=====  ==============================================  ===========  ==============  ============  ==============
B      the grade's netlist, release 1.1's flow          53.06%       -0.9 / +0.1     1,450         +11.4 / -0.5
T1     the top's own signals 20 ps after the edge       52.99%       -9.2 / +1.3     1,366         +9.2 / +3.3
T2     T1, SLVT gate where the enable is within 20 ps   53.02%       +11.2 / +10.5   1,309         +28.2 / +5.5
T3     T1, SLVT gate where the enable misses            52.98%       -10.2 / -1.0    1,323         +8.5 / +5.9
=====  ==============================================  ===========  ==============  ============  ==============

Slack pairs are setup / hold in ps. B missed the utilization goal by a
tenth of a point. Half of the slice's hold buffers (about 620) sat behind
its input ports. The master inputs keep their 40 ps early margin, since the
top joins them to its own ports without a row for padding, but the top's own
signals into the slice now arrive no earlier than 20 ps after the mean clock
edge. The top's registers reach every slice pin through a buffer and some
tens of micrometres of wire, and its hold repair sees whatever the slice's
views ask for. T1 took 84 hold buffers and 17 um2 out of each slice.

The walk request's clock gate missed setup on its enable in every trial
until T2, by 9 ps in T1. Timing repair may not size clock gates, so the
post-tree hook gives a gate the SLVT cell of its drive, which wants 40 ps of
setup where the RVT cell wants 70. Taking every gate within 20 ps (T2, 43
gates) bought 20 ps of setup, but repair then spent 6 um2 more and the slice
went over 53.0%. T3 takes only gates that miss (30) and is what the grade
uses.

Top
---

The top was built on the T3 slice. With release 1.1's setup margin of 0
(trial U0), the routed top missed by 5.9 ps at three walk-queue registers:
``walk_req_ready`` comes in 545 ps after the mean edge, the walk queue's
registers are clocked 74 ps ahead of that mean, and the path carries two
hold buffers from the flow's 40 ps early margin on the TCU inputs. The
grade's repair keeps 10 ps of setup margin at the top (U1).

=====  ========================================  ==============  ==============
Trial  Change                                    Global route    Routed
=====  ========================================  ==============  ==============
U0     T3 slice, setup margin 0                  -9.7 / +12.3    -5.9 / +8.1
U1     U0, setup margin 10 ps, access waits for  +27.5 / +11.9   +28.3 / +10.7
       ``TBU_RUN`` (row 39)
=====  ========================================  ==============  ==============

U1 took 866 hold buffers (1,031 in U0) and left 10.7% of its cells SLVT.
The reset stages stand in the row above each slice at x = 69, 213, 357 and
500 um.

Sign-off
--------

The 850 MHz slice, which the grade work leaves as it was (its routed DEF
equals release 1.1's, d12f3d364f9a), gave SIGNOFF PASS with 29 checks in a
whole run of ``signoff run signoff/tbu_slice.toml``
(``excerpts/r17_tbu_slice_signoff.txt``).

A whole run on the T3 slice of the 1000 MHz grade gave SIGNOFF FAIL with 27
checks passed (``excerpts/r17_tbu_slice_1000_signoff.txt``). Hold missed in
scan shift by 8.4 ps at the fast corner, at 56 endpoints behind the top's
own signals (``inv_vpn`` first): the shift constraints still let those
inputs arrive at the clock edge, while the layout and the functional
constraints take them 20 ps later. These are the same wires in both modes,
so the shift constraints now take the grade's earliest arrival too. The
layout does not read them and is unchanged. A run of the slack check alone on
the same layout then passed, 36 of 36. The record check failed because
``runs/signoff.csv`` has no figures for the level yet. They are to be
recorded by the release run.

Not checked
-----------

The tops of both grades were not signed off: U1 was built in a folder of its
own on the T3 slice's views, and the 850 MHz top was laid out with the
reset stages but before the ``TBU_RUN`` wait (routed +60.8 / +9.4 ps) and
has no sign-off run yet. Flat timing, the
own checks, the power of the grade and the hand-off views were not run.
