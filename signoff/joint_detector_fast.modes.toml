# Modes of the 90 MHz grade and its B stepping: the grade's SDC of each mode, and the data ports'
# budgets in scan shift, which keep their functional share of the 11.111 ns period.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# The data ports keep their functional budgets in scan shift
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 7.25]
output_ns = [0.0, 7.25]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 4.42]
output_ns = [0.0, 4.42]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]
