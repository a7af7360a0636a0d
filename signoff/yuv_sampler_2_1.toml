# ----------------------------------------------------------------------------
# yuv_sampler_2_1.toml    Sign-off configuration of release 2.1
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler_1200.limits.toml", "signoff/yuv_sampler.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1200_phase.toml"]
name    = "yuv_sampler-2.1"
design  = "grade/1200/design.json"

# Release 2.1 is the routed database of 2.0, the 1.2 GHz grade, unchanged,
# timed with the phase tolerance between the clock pins.
[files]
synth = "build/grade_2_0/synth/yuv_sampler.v"
def   = "build/grade_2_0/final.def"
gds   = "build/grade_2_0/final.gds"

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

# Kept for the 4 to 6 ps that flat timing at the top takes
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# The bounds of 2.0
[[goal]]
figure = "power_mw"
max    = 72.0

[[goal]]
figure = "cell_area_um2"
max    = 3925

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
# Views that integration reads, committed and rebuilt by make grade-views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1200/yuv_sampler.lef"
built     = "build/grade_2_0/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/1200/yuv_sampler_*.lib"
built     = "build/grade_2_0/views/yuv_sampler_*.lib"

[[rebuilt]]
committed = "views/1200/*.sdc"
built     = "build/grade_2_0/views/*.sdc"

[[rebuilt]]
committed = "views/1200/slice_placement.tcl"
built     = "build/grade_2_0/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/1200/slice_slots.txt"
built     = "build/grade_2_0/views/slice_slots.txt"
