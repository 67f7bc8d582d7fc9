# Settings of the 1000 MHz grade (clk_tbu at 1.0 ns), read by the project's
# make files and by both levels' layout settings. The other grade's file holds
# the same names.

# Names: the sign-off configurations and constraints end in _1000
GRADE_SUFFIX := _1000
# Results in a folder of their own under the build folder
GRADE_DIR := grade_1000
# Bench runs of the own checks, in ns
GRADE_PERIOD_NS := 1.0
GRADE_PERIOD_PS := 1000

# Setup margin of the top's repair, in ps: without one, routing took the
# walk queue's TCU inputs from met to -5.9 ps (run r17)
GRADE_TOP_SETUP_MARGIN := 10

# Clock gates whose enable misses setup once the tree is built take the SLVT
# cell of their drive (1): 30 of the slice's gates, and the walk request's
# gate missed by 9 ps without it (run r17)
GRADE_LATE_GATE_SWAP := 1

# The slice is synthesized to the 850 MHz grade's constraints and meets 1.0 ns
# by the layout's repair. Synthesized to 1.0 ns, its timing-driven mapping
# gave 48 um2 more logic, which routed to 53.13% (over the 53% ceiling) with
# +1.8 ps of setup slack; from the 850 MHz netlist it routed to 52.86% with
# +13.7 ps (run r21).
GRADE_SLICE_SYNTH_CONFIG := tbu_slice

# The routed slice takes the hold ECO (1): routed without it, the slice came
# to 53.03% utilization with its fill inputs up to 4.7 ps short of setup
# behind hold buffers that their paths no longer needed (run r22)
GRADE_SLICE_HOLD_ECO := 1

# The routed top takes the hold ECO on its paths that miss setup (1): with
# the ECO'd slice's views the top came to -7.5 ps on walk_req_ready into the
# walk queue's ID table, behind two hold buffers a path (run r22). The ECO
# judges hold at the sign-off's constraints, without the flow's 40 ps on the
# TCU inputs, so flat timing is what shows whether those paths keep enough.
GRADE_TOP_HOLD_ECO := 1
