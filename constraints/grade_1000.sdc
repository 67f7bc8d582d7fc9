# 1000 MHz grade: the clk_tbu period, in ps, stated once. The chip's clk_tbu
# port budgets keep their share of the period (plan, "1000 MHz speed grade"):
# master request in 40.0%, response out 45.1%, walk and invalidation 54.5%
# each way. Every other figure of the constraints follows from these in the
# level's body.
set tbu_period 1000
set master_input_budget [expr {0.400 * $tbu_period}]
set master_output_budget [expr {0.451 * $tbu_period}]
set tcu_budget [expr {0.545 * $tbu_period}]
