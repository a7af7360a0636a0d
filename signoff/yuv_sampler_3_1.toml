# ----------------------------------------------------------------------------
# yuv_sampler_3_1.toml    Sign-off configuration of release 3.1
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler_3_1.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.grade_1125.toml"]
name    = "yuv_sampler-3.1"
design  = "tall/design.json"

# Release 3.1 is release 3.0 laid out anew from the same netlist in the
# same outline and pins, with the bank tiers lowered from the north edge
# and a grid whose drop meets the limit at every placement of the bump
# array.
[files]
synth = "build/eco_1_2/src/build/synth/yuv_sampler.v"
def   = "build/tall_3_1/final.def"
gds   = "build/tall_3_1/final.gds"

# A chip laid out around 3.0 takes 3.1 unchanged.
[frozen]
start = "build/tall_3_0/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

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

# A pin of the layout moved along its edge must fail the interface check
# against 3.0.
[[fault]]
name  = "moved_pin"
build = "python3 tall/faults/damage_def.py --to-west sample_valid build/tall_3_1/final.def"
fails = "frozen"

# The sample pins moved to the west edge must fail the own floorplan check,
# which takes the pin sides from the derivative's settings.
[[fault]]
name    = "sample_pins_west"
build   = "python3 tall/faults/damage_def.py --to-west sample_ build/tall_3_1/final.def"
command = "python3 checks/floorplan_check.py --def build/tall_3_1/final.def --floorplan-def build/tall_3_1/floorplan.def --chains build/tall_3_1/scan_chains.txt --setup tall_3_1/floorplan.tcl flow/setup.tcl --settings tall_3_1/settings.json"
says    = "pins misplaced"
needs   = ["build/tall_3_1/floorplan.def", "build/tall_3_1/scan_chains.txt"]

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
committed = "views/tall_3_1/3_1/*.sdc"
built     = "build/tall_3_1/views/3_1/*.sdc"

[[rebuilt]]
committed = "views/tall_3_1/slice_placement.tcl"
built     = "build/tall_3_1/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/tall_3_1/slice_slots.txt"
built     = "build/tall_3_1/views/slice_slots.txt"
