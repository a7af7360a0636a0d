# ----------------------------------------------------------------------------
# yuv_sampler_3_2.toml    Sign-off configuration of release 3.2
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler_3_1.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.grade_1125_phase.toml"]
name    = "yuv_sampler-3.2"
design  = "tall/design.json"

# Release 3.2 is the routed database of 3.1, the tall derivative,
# unchanged, timed with the phase tolerance between the clock pins.
[files]
synth = "build/eco_1_2/src/build/synth/yuv_sampler.v"
def   = "build/tall_3_1/final.def"
gds   = "build/tall_3_1/final.gds"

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

# The tall outline of 3.0
[[goal]]
figure = "core_width_um"
min    = 82.94
max    = 82.95

[[goal]]
figure = "core_height_um"
min    = 132.83
max    = 132.85

# The goals of 3.0
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

[[goal]]
figure = "power_mw"
max    = 69.5

[[goal]]
figure = "cell_area_um2"
max    = 3850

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
# Views that integration reads, committed and rebuilt by make tall31-views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/tall_3_1/yuv_sampler.lef"
built     = "build/tall_3_1/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/tall_3_1/yuv_sampler_*.lib"
built     = "build/tall_3_1/views/yuv_sampler_*.lib"

[[rebuilt]]
committed = "views/tall_3_1/*.sdc"
built     = "build/tall_3_1/views/*.sdc"

[[rebuilt]]
committed = "views/tall_3_1/slice_placement.tcl"
built     = "build/tall_3_1/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/tall_3_1/slice_slots.txt"
built     = "build/tall_3_1/views/slice_slots.txt"
