# ----------------------------------------------------------------------------
# yuv_sampler_1_5.toml    Sign-off configuration of release 1.5
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler_1_4.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1125_phase.toml"]
name    = "yuv_sampler-1.5"
design  = "eco/1.2/design.json"

# Release 1.5 is the routed database of 1.4, unchanged, timed with the
# phase tolerance between the clock pins.
[files]
synth = "build/eco_1_2/functional.v"
def   = "build/eco_1_4/final.def"
gds   = "build/eco_1_4/final.gds"

# ----------------------------------------------------------------------------
# Targets of the release
# ----------------------------------------------------------------------------

# The function of 1.2, so ID reads revision 1.2 and the STATUS bits keep
# their timing.
[[goal]]
figure = "bench_id_revision"
min    = 258
max    = 258

[[goal]]
figure = "bench_status_idle_edges"
min    = 2
max    = 2

[[goal]]
figure = "bench_status_fill_idle_edges"
min    = 3
max    = 3

[[goal]]
figure = "bench_probe_latency_cycles"
min    = 19
max    = 19

[[goal]]
figure = "setup_slack_ns"
min    = 0.013

# Kept for the 4 to 6 ps that flat timing at the top takes
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

[[goal]]
figure = "power_mw"
max    = 68.5

# ----------------------------------------------------------------------------
# Faults of the release
# ----------------------------------------------------------------------------

# A phase tolerance wider than the hold slack of the paths between the
# clocks, in one direction at a time, must fail the slack check, so that
# sign-off times each direction with the tolerance. Nothing is rebuilt.
[[fault]]
name  = "wide_phase_to_aclk"
patch = "constraints/faults/wide_phase_to_aclk.patch"
build = "true"
fails = "slack"

[[fault]]
name  = "wide_phase_to_clk"
patch = "constraints/faults/wide_phase_to_clk.patch"
build = "true"
fails = "slack"

# ----------------------------------------------------------------------------
# Views that integration reads, committed and rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/yuv_sampler.lef"
built     = "build/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/yuv_sampler_*.lib"
built     = "build/views/yuv_sampler_*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

[[rebuilt]]
committed = "views/slice_placement.tcl"
built     = "build/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/slice_slots.txt"
built     = "build/views/slice_slots.txt"
