# ----------------------------------------------------------------------------
# yuv_sampler_1_3.toml    Sign-off configuration of release 1.3
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1125.toml",
           "signoff/yuv_sampler_1_3.frozen.toml"]
name    = "yuv_sampler-1.3"
design  = "eco/1.2/design.json"

# Release 1.3 changes no source, so its function is that of 1.2: the RTL
# is the 1.2 copy and the synthesized netlist the 1.2 functional netlist.
# The layout is the recovery change on the routed 1.2 database.
[files]
synth = "build/eco_1_2/functional.v"
def   = "build/eco_1_3/final.def"
gds   = "build/eco_1_3/final.gds"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# ID still reads revision 1.2
[[goal]]
figure = "bench_id_revision"
min    = 258
max    = 258

[[goal]]
figure = "power_mw"
max    = 68.0

[[goal]]
figure = "cell_area_um2"
max    = 3660

[[goal]]
figure = "setup_slack_ns"
min    = 0.015

# Kept for the 4 to 6 ps that flat timing at the top takes
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# Removed and resized cells only: no cell of the start moves.
[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# The recovery without its hold padding must fail the slack check. The
# build redoes the recovery and finish stages on the removal stage's
# database, which make takes as it stands.
[[fault]]
patch = "eco/1.3/faults/no_hold_padding.patch"
build = "make -o build/eco_1_3/eco_unpad.odb build/eco_1_3/final.def"
needs = ["build/eco_1_3/eco_unpad.odb", "build/eco_1_3/base_fillers.txt", "build/eco_1_2/floorplan.def",
         "build/eco_1_2/scan_chains.txt", "build/eco_1_2/slice_slots.txt"]
fails = "slack"

# ----------------------------------------------------------------------------
# Views of 1.3, committed and rebuilt by make views-1.3
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1_3/yuv_sampler.lef"
built     = "build/eco_1_3/views/yuv_sampler.lef"

[[rebuilt]]
committed = "views/1_3/yuv_sampler_*.lib"
built     = "build/eco_1_3/views/yuv_sampler_*.lib"

[[rebuilt]]
committed = "views/1_3/*.sdc"
built     = "build/eco_1_3/views/*.sdc"

[[rebuilt]]
committed = "views/1_3/slice_placement.tcl"
built     = "build/eco_1_3/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/1_3/slice_slots.txt"
built     = "build/eco_1_3/views/slice_slots.txt"
