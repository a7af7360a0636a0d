# ----------------------------------------------------------------------------
# yuv_sampler_1_4.toml    Sign-off configuration of release 1.4
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler_1_4.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1125.toml"]
name    = "yuv_sampler-1.4"
design  = "eco/1.2/design.json"

# Release 1.4 changes no source, so its function is that of 1.2 and 1.3.
# The layout is the routed 1.3 database with edge straps of the top supply
# layers, so that a bump pad overhanging any edge of the die feeds its own
# rail.
[files]
synth = "build/eco_1_2/functional.v"
def   = "build/eco_1_4/final.def"
gds   = "build/eco_1_4/final.gds"

# Every cell, signal wire and layer up to M7 of 1.3 stays. The first VSS
# M8 strap is 0.09 um narrower beside the south edge strap, so the V7
# arrays under it hold 24 rows of cuts in place of 26 and their M7 pads are
# that much shorter: the one change on M7.
[frozen]
start  = "build/eco_1_3/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "netlist", "clock_tree", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
except = ["VSS"]
reason = "the V7 arrays under the narrowed first VSS M8 strap have shorter M7 pads"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# ID still reads revision 1.2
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

# The change touches no cell and no signal wire. The two rerouted nets are
# VDD and VSS.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2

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
# Faults of the change
# ----------------------------------------------------------------------------

# A signal wire on M7 taken out must fail the frozen check, which holds
# the layers up to M7 to those of 1.3.
[[fault]]
name  = "signal_wire_dropped"
build = "python3 eco/1.4/faults/damage_def.py --drop-wire M7 build/eco_1_4/final.def"
fails = "frozen"

# A VDD strap on M7 taken out must fail it too: the exception for VSS
# leaves the grid below M8 held to 1.3.
[[fault]]
name  = "supply_strap_dropped"
build = "python3 eco/1.4/faults/damage_def.py --drop-strap M7 build/eco_1_4/final.def"
fails = "frozen"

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
committed = "views/1_4/*.sdc"
built     = "build/views/1_4/*.sdc"

[[rebuilt]]
committed = "views/slice_placement.tcl"
built     = "build/views/slice_placement.tcl"

[[rebuilt]]
committed = "views/slice_slots.txt"
built     = "build/views/slice_slots.txt"
