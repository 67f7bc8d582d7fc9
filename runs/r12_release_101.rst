r12: release 1.0.1 from a clean checkout
========================================

Commit 419bcc4 was cloned afresh into a new folder with an empty build
folder, and ``make signoff``, ``make handoff`` and ``make handoff-check-bad``
ran there one after the other. Since release 1.0 the commit adds the
hand-off models from the sign-off extraction with their comparison, the GDS
read-back, path-free layout-input hashes, the message model at the run slot
and four directed phases of the bench's ``cases`` run. The bench is read by
the sign-off command, so the whole sign-off was run again. Run r11, the same
steps at commit 26f40ed, was stopped during the slice's sign-off once the
directed phases were ready, so that one whole run would cover them.

=================================  ==========================================
Step                               Result
=================================  ==========================================
``make signoff``                   exit 0 after 5,934 s (1 h 39 min)
Sign-off of the slice              SIGNOFF PASS, 29 passed
Sign-off of the top                SIGNOFF PASS, 30 passed
Own checks                         10 of 10 pass
``make handoff``                   exit 0 after 668 s
``make handoff-check-bad``         all four damaged views fail, exit 0
=================================  ==========================================

::

    SIGNOFF PASS tbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS colfax_tbu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat_timing          flat_timing: PASS, worst setup 73.0 ps (func slow), worst hold 8.6 ps (func fast)
    PASS clock_insertion      clock_insertion: PASS, latest 502.6 ps (limit 595 ps), ...

Same layout as release 1.0
--------------------------

The routed DEF of each level is equal byte for byte to r09's: its SHA-256
begins 0770915e51cd at the slice and 373e109f890a at the top, as the
sign-off reports of both runs record. Each sign-off report has the same 108
figures at the slice and 115 at the top as r09's, and all of them are equal
except two. The RTL simulation took 17.6 s instead of 15.3 s, and the longest
bench run now takes 45,732 cycles instead of 36,209, because the ``cases``
run has its four new phases. Mutants are caught as before, 29 of 30 and 19 of
20 at each level, and the bench figures are unchanged (0.996 translations a
cycle, 6-cycle hits and run jumps, 0.375 fragmented, 0.899 invalidation burst,
0.975 bank hammer). The layout pictures ``runs/img/r12_*`` show the same
layout as r09's.

The layout-input hashes no longer hold the path of the checkout. The slice's
was 890707b2d0bc both in r12 and in a development build at another path. The
top's was 37762975c0a9 in r12 and 0986e83e0fb0 in the development build: the
top's floorplan hashes the slice's GDS, whose headers carry the time it was
written, and that was the only input that differed. Commit 0426734, after
r12, blanks those dates before hashing, and both builds then give
f4414aa9d199 for the top. The slice's hash did not change.

Hand-off
--------

Both levels' views were collected from this build. The SPEF of each level is
the extraction of a run of the sign-off command's parasitics check alone,
and it was equal to the whole sign-off run's extraction, date line aside, at
both levels. The stand-alone SDC's sessions now time on the parasitics that
sign-off timed: the slice's functional setup at the slow corner is +23.1 ps
there against +21.4 ps at sign-off (+20.2 ps on the flow's extraction in
r10), and the top's functional hold at the fast corner is +8.6 ps, as at
sign-off. The manifest is kept as ``runs/excerpts/r12_handoff.txt``.

=======================================  ==============================================
Hand-off check                           Result
=======================================  ==============================================
SDC against the committed constraints    equal to 1 ps at all 12 levels, modes and
                                         corners
Models against their netlists, 5 ps      slice: 724 slacks each mode and corner,
                                         largest gap 3.8 ps; top: 1,502 slacks,
                                         largest gap 3.4 ps
Listed miss                              slice ``m_req_valid`` setup, model +5.6 to
                                         +6.7 ps optimistic (``signoff/pending``)
Not compared                             ``slice_id`` of the slice, ``rst_tbu_n`` and
                                         ``rst_fab_n`` of the top (bounds without
                                         clock latency)
Read-back                                16 of 16 pass: 2 LEF, 2 GDS, 12 Liberty,
                                         netlist, SPEF and SDC sessions
Crossings found                          125, each in a row of the inventory
=======================================  ==============================================

``make handoff-check-bad`` then failed a Liberty view without ``cfg_ack``, an
SDC without its reference pins (+39.7 ps of setup against +150.3 ps), the
layout flow's slice model in the comparison (87 figures off, up to 11.7 ps)
and a slice GDS without one of its 256x64 SRAMs. Its lines are in
``runs/excerpts/r12_handoff_check_bad.txt``.

Not run or not checked
----------------------

* The release bars (``signoff run --release``) were not run again.
* A model written from the other mode was not used as the failing case: the
  two modes' models are nearly equal and such a model passes the comparison
  (*Colfax-TBU integration notes*, Timing models).
* The bank pipeline model was not run again. The message model was run on the
  committed model outside this run (no error, 6,645,256 states, 159 s), and
  its eight broken variants during its development.
* The SRAM figures rest on typical-only views and stated power, and are
  estimates.
