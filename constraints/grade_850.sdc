# 850 MHz grade: the clk_tbu period and the chip's clk_tbu port budgets, in ps
# (plan, "Clocks and port budgets"). Every other figure of the constraints
# follows from these in the level's body.
set tbu_period 1176
set master_input_budget 470
set master_output_budget 530
set tcu_budget 640

# Earliest arrival of the top's own signals at a slice, after the mean clock
set top_input_min_budget 0
