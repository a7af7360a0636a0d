# ----------------------------------------------------------------------------
# yuv_sampler_4_0.toml    Sign-off configuration of release 4.0
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler_rf64.limits.toml", "signoff/yuv_sampler_4_0.power.toml",
           "signoff/yuv_sampler.common.toml", "signoff/yuv_sampler.grade_1125.toml"]
name    = "yuv_sampler-4.0"
design  = "rf64/design.json"

# Release 4.0 is the register-file derivative: the 1.2 RTL with each bank
# built from two 64-word macros, synthesized at 888.9 ps and laid out anew
# in a core of 1.6:1, with its own floorplan, pins, grid feed points, slice
# slots and clock tree.
[files]
synth = "build/rf64_4_0/src/build/synth/yuv_sampler.v"
def   = "build/rf64_4_0/final.def"
gds   = "build/rf64_4_0/final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rf64/fakeregfile_64x64.sv"]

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

# 1.2's 68.83 mW plus 4.0 mW of allowance and 1.3 mW of leakage for the
# ten added macros, plus 4 %; 1.2's cell area of 3,738.6 um2 plus the
# select, the clock gates and their buffering, about 5.6 %
[[goal]]
figure = "power_mw"
max    = 77.0

[[goal]]
figure = "cell_area_um2"
max    = 3950

# ----------------------------------------------------------------------------
# Faults of the derivative
# ----------------------------------------------------------------------------

# The half select taken from the write address must fail the bank bench,
# which compares the bank with the 1.2 bank on every cycle.
[[fault]]
name    = "select_from_write"
patch   = "rf64/faults/select_from_write.patch"
command = "make bank-bench"
says    = "bank bench: MISMATCH"

# A port of the derivative's layout renamed must fail the interface check.
[[fault]]
name  = "renamed_port"
build = "python3 tall/faults/damage_def.py --rename sample_valid build/rf64_4_0/final.def"
fails = "frozen"

# The sample pins moved to the west edge must fail the own floorplan check,
# which takes the pin sides from the derivative's settings.
[[fault]]
name    = "sample_pins_west"
build   = "python3 tall/faults/damage_def.py --to-west sample_ build/rf64_4_0/final.def"
command = "python3 checks/floorplan_check.py --def build/rf64_4_0/final.def --floorplan-def build/rf64_4_0/floorplan.def --chains build/rf64_4_0/scan_chains.txt --setup rf64/floorplan.tcl flow/setup.tcl --settings rf64/settings.json"
says    = "pins misplaced"
needs   = ["build/rf64_4_0/floorplan.def", "build/rf64_4_0/scan_chains.txt"]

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
committed = "views/rf64/4_0/*.sdc"
built     = "build/rf64_4_0/views/4_0/*.sdc"

[[rebuilt]]
committed = "views/rf64/slice_placement.tcl"
built     = "build/rf64_4_0/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/rf64/slice_slots.txt"
built     = "build/rf64_4_0/views/slice_slots.txt"
