# ----------------------------------------------------------------------------
# yuv_sampler_3_0.toml    Sign-off configuration of release 3.0
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler_3_0.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.grade_1125.toml"]
name    = "yuv_sampler-3.0"
design  = "tall/design.json"

# Release 3.0 is the tall derivative: the 1.2 RTL synthesized at 888.9 ps
# and laid out anew in a core of 1:1.6 (width to height), with its own
# floorplan, pins, grid feed points, slice slots and clock tree.
[files]
synth = "build/eco_1_2/src/build/synth/yuv_sampler.v"
def   = "build/tall_3_0/final.def"
gds   = "build/tall_3_0/final.gds"

# The interface is that of 1.2, while outline and pins are new.
[frozen]
start = "build/eco_1_2/final.def"
keep  = ["ports"]

# ----------------------------------------------------------------------------
# Targets of the derivative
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

# The tall outline of the derivative's settings
[[goal]]
figure = "core_width_um"
min    = 82.94
max    = 82.95

[[goal]]
figure = "core_height_um"
min    = 132.83
max    = 132.85

# Kept for the 4 to 6 ps that flat timing at the top takes
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# 1.2's 68.83 mW plus 1 %, and 1.2's cell area of 3,738.6 um2 plus 3 %
[[goal]]
figure = "power_mw"
max    = 69.5

[[goal]]
figure = "cell_area_um2"
max    = 3850

# ----------------------------------------------------------------------------
# Faults of the derivative
# ----------------------------------------------------------------------------

# A port of the derivative's layout renamed must fail the interface check.
[[fault]]
name  = "renamed_port"
build = "python3 tall/faults/damage_def.py --rename sample_valid build/tall_3_0/final.def"
fails = "frozen"

# The sample pins moved to the west edge must fail the own floorplan check,
# which takes the pin sides from the derivative's settings.
[[fault]]
name    = "sample_pins_west"
build   = "python3 tall/faults/damage_def.py --to-west sample_ build/tall_3_0/final.def"
command = "python3 checks/floorplan_check.py --def build/tall_3_0/final.def --floorplan-def build/tall_3_0/floorplan.def --chains build/tall_3_0/scan_chains.txt --setup tall/floorplan.tcl flow/setup.tcl --settings tall/settings.json"
says    = "pins misplaced"
needs   = ["build/tall_3_0/floorplan.def", "build/tall_3_0/scan_chains.txt"]

# ----------------------------------------------------------------------------
# Views that integration reads, committed and rebuilt by make tall-views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/tall/yuv_sampler.lef"
built     = "build/tall_3_0/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/tall/yuv_sampler_*.lib"
built     = "build/tall_3_0/views/yuv_sampler_*.lib"

[[rebuilt]]
committed = "views/tall/*.sdc"
built     = "build/tall_3_0/views/*.sdc"

[[rebuilt]]
committed = "views/tall/slice_placement.tcl"
built     = "build/tall_3_0/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/tall/slice_slots.txt"
built     = "build/tall_3_0/views/slice_slots.txt"
