# ----------------------------------------------------------------------------
# yuv_sampler.grade_1200_phase.toml    1.2 GHz modes with the clock phase tolerance
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Every transfer between clk and aclk carries the phase tolerance of the
# two clock pins on top of the common uncertainty.
[[mode]]
name = "func"
sdc  = ["grade/1200/func.sdc", "constraints/clock_phase.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/clock_phase.sdc"]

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
