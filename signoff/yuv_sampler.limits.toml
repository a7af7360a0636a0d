# ----------------------------------------------------------------------------
# yuv_sampler.limits.toml    Specification limits of the YUV sampler
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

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
min    = 11000
max    = 12650
