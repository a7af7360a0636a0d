# ----------------------------------------------------------------------------
# yuv_sampler.grade_1125_phase.toml    1.125 GHz modes with the clock phase tolerance
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Every transfer between clk and aclk carries the phase tolerance of the
# two clock pins on top of the common uncertainty.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/clock_phase.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/clock_phase.sdc"]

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
