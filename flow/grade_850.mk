# Settings of the 850 MHz grade (clk_tbu at 1.176 ns), read by the project's
# make files and by both levels' layout settings. The other grade's file holds
# the same names.

# Names: the sign-off configurations and constraints carry no suffix
GRADE_SUFFIX :=
# Results stay where release 1.1 put them
GRADE_DIR :=
# Bench runs of the own checks, in ns
GRADE_PERIOD_NS := 1.176
GRADE_PERIOD_PS := 1176

# Setup margin of the top's repair, in ps: routing left release 1.1's top
# with slack to spare
GRADE_TOP_SETUP_MARGIN := 0

# Clock gates whose enable misses setup once the tree is built keep their
# cell (0), since repair meets every such enable at this period on its own
# (release 1.1, run r15), and the grade keeps release 1.1's slice layout
GRADE_LATE_GATE_SWAP := 0
