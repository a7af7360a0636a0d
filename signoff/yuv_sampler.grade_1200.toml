# ----------------------------------------------------------------------------
# yuv_sampler.grade_1200.toml    Modes and budgets of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["grade/1200/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Functional budgets beyond the locked ones
# ----------------------------------------------------------------------------

# The same shares of the period as in the 1.125 GHz grade
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.1875]

[[timing.port]]
name     = "aresetn"
modes    = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
