# ----------------------------------------------------------------------------
# yuv_sampler_4_1.toml    Sign-off configuration of release 4.1
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler_rf64.limits.toml", "signoff/yuv_sampler_4_0.power.toml",
           "signoff/yuv_sampler.common.toml", "signoff/yuv_sampler.grade_1125_phase.toml"]
name    = "yuv_sampler-4.1"
design  = "rf64/design.json"

# Release 4.1 is the routed database of 4.0, the register-file
# derivative, unchanged, timed with the phase tolerance between the clock
# pins.
[files]
synth = "build/rf64_4_0/src/build/synth/yuv_sampler.v"
def   = "build/rf64_4_0/final.def"
gds   = "build/rf64_4_0/final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rf64/fakeregfile_64x64.sv"]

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

# The 1.6:1 outline of the derivative's settings
[[goal]]
figure = "core_width_um"
min    = 153.79
max    = 153.80

[[goal]]
figure = "core_height_um"
min    = 96.11
max    = 96.13

# Kept for the 4 to 6 ps that flat timing at the top takes
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# The bounds of 4.0
[[goal]]
figure = "power_mw"
max    = 77.0

[[goal]]
figure = "cell_area_um2"
max    = 3950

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
# Views that integration reads, committed and rebuilt by make rf64-views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rf64/yuv_sampler.lef"
built     = "build/rf64_4_0/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/rf64/yuv_sampler_*.lib"
built     = "build/rf64_4_0/views/yuv_sampler_*.lib"

[[rebuilt]]
committed = "views/rf64/*.sdc"
built     = "build/rf64_4_0/views/*.sdc"

[[rebuilt]]
committed = "views/rf64/slice_placement.tcl"
built     = "build/rf64_4_0/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/rf64/slice_slots.txt"
built     = "build/rf64_4_0/views/slice_slots.txt"
