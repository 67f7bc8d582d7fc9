# Settings of the GPU derivative (twelve stream trackers, clk_tbu at 1.176 ns),
# read by the project's make files and by both levels' layout settings. The
# grades' files hold the same names.

# Names: the sign-off configurations and constraints end in _gpu, and the
# slice and top are modules of their own
GRADE_SUFFIX := _gpu
GRADE_SLICE_MODULE := tbu_slice_gpu
GRADE_TOP_MODULE := colfax_tbu_gpu
# Results in a folder of their own under the build folder
GRADE_DIR := gpu
# The derivative runs at the 850 MHz grade's clocks and budgets
GRADE_SDC := grade_850
GRADE_PERIOD_NS := 1.176
GRADE_PERIOD_PS := 1176

# Setup margin of the top's repair and the late clock-gate swap, as in the
# 850 MHz grade
GRADE_TOP_SETUP_MARGIN := 0
GRADE_LATE_GATE_SWAP := 0
