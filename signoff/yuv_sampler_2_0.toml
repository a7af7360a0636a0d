# ----------------------------------------------------------------------------
# yuv_sampler_2_0.toml    Sign-off configuration of release 2.0
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler_1200.limits.toml", "signoff/yuv_sampler.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1200.toml"]
name    = "yuv_sampler-2.0"
design  = "grade/1200/design.json"

# Release 2.0 is the 1.2 GHz grade: the 1.2 RTL synthesized at 833.3 ps and
# laid out anew in the outline, pins and bank placement of 1.2.
[files]
synth = "build/grade_2_0/synth/yuv_sampler.v"
def   = "build/grade_2_0/final.def"
gds   = "build/grade_2_0/final.gds"

# The grade takes the slot of the 1.125 GHz grade: ports, pins, their order
# and the outline are those of the 1.2 final database.
[frozen]
start = "build/eco_1_2/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Targets of the grade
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

# No more energy a cycle than 1.2, and 1.2's cell area plus 5 %. 1.2's
# 68.83 mW scaled by 1.2/1.125 gives 73.4 mW, but the banks' 20 mW
# allowance and the leakage do not scale, so equal energy a cycle is
# 72.0 mW, which is the bound.
[[goal]]
figure = "power_mw"
max    = 72.0

[[goal]]
figure = "cell_area_um2"
max    = 3925

# ----------------------------------------------------------------------------
# Faults of the grade
# ----------------------------------------------------------------------------

# The layout timed with the core clock cut by 20 ps must fail the slack
# check. Nothing is rebuilt.
[[fault]]
patch = "grade/1200/faults/cut_period.patch"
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
committed = "views/1200/2_0/*.sdc"
built     = "build/grade_2_0/views/2_0/*.sdc"

[[rebuilt]]
committed = "views/1200/slice_placement.tcl"
built     = "build/grade_2_0/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/1200/slice_slots.txt"
built     = "build/grade_2_0/views/slice_slots.txt"
