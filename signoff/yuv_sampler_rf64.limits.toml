# ----------------------------------------------------------------------------
# yuv_sampler_rf64.limits.toml    Limits of the derivative on 64x64 register files
# ----------------------------------------------------------------------------

# The derivative is the same function at the same clocks and port budgets,
# with each of the ten banks built from two 64x64 1R1W register files
# (twenty macros) in place of one 128x64. Two limits differ from those of
# the 1.125 GHz block:
# - Each 64-word macro is given 1.2 mW beside its view's energy: the two
#   halves of a bank share its accesses, and each has its own decoder,
#   sense amplifiers and I/O on bit lines of half the length, so a pair is
#   given 2.4 mW against 2.0 mW for one 128-word macro.
# - The outline at 52 % starting utilization and 1.6:1 grows with the
#   macro area, 4,682 um2 for twenty macros against 2,809 um2 for ten, so
#   the die area window is that of the larger core.

kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "probe_*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name      = "sample_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.80]
output_ns = [0.0, 0.80]

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_probe_interval_cycles"
max    = 6.0

[[goal]]
figure = "bench_probe_latency_cycles"
max    = 23

# ----------------------------------------------------------------------------
# Outline at RTL freeze: 52 % starting utilization, 1.6:1
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 15000
max    = 16900
