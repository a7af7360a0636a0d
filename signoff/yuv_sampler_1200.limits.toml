# ----------------------------------------------------------------------------
# yuv_sampler_1200.limits.toml    Limits of the 1.2 GHz speed grade
# ----------------------------------------------------------------------------

# The 1.2 GHz grade is the same block in the same outline with the core
# clock at 1.2 GHz and the register clock at 600 MHz. Every port keeps the
# share of its clock period that the 1.125 GHz limits give it, because the
# blocks around it are timed at the same faster clock. Every other limit
# is that of the 1.125 GHz grade.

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
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.6667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Port budgets: 40.5, 49.5, 45 and 45 % of the period
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "probe_*"
modes     = ["func"]
input_ns  = [0.0, 0.3375]
output_ns = [0.0, 0.3375]

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.4125]
output_ns = [0.0, 0.4125]

[[timing.port]]
name      = "sample_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]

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
# Outline of the 1.125 GHz grade: 52 % starting utilization, 1.6:1
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 11000
max    = 12650
