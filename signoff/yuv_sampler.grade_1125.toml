# ----------------------------------------------------------------------------
# yuv_sampler.grade_1125.toml    Modes and budgets of the 1.125 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Functional budgets beyond the locked ones
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name     = "aresetn"
modes    = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
