# 1000 MHz grade: the clk_tbu period, in ps, stated once. The chip's clk_tbu
# port budgets keep their share of the period (plan, "1000 MHz speed grade"):
# master request in 40.0%, response out 45.1%, walk and invalidation 54.5%
# each way. Every other figure of the constraints follows from these in the
# level's body.
set tbu_period 1000
set master_input_budget [expr {0.400 * $tbu_period}]
set master_output_budget [expr {0.451 * $tbu_period}]
set tcu_budget [expr {0.545 * $tbu_period}]

# Earliest arrival of the top's own signals at a slice, after the mean clock.
# The top's registers reach every slice pin through at least a buffer and
# some tens of micrometres of wire, and the top's own hold repair sees what
# is left in the slice's views, so 20 ps of hold padding move from each of
# the four slices to the top's shared nets (run r17).
set top_input_min_budget 20
