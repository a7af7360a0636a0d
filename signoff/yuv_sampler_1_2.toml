# ----------------------------------------------------------------------------
# yuv_sampler_1_2.toml    Sign-off configuration of release 1.2
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1125.toml"]
name    = "yuv_sampler-1.2"
design  = "eco/1.2/design.json"

# The 1.2 sources are the 1.1 copy with eco/1.2/change.patch, made by make
# eco-sources. The layout is the metal change on the routed 1.1 database.
# The synthesized netlist is the logic that layout carries: the 1.0
# synthesis with the cones of every endpoint whose function changed since
# 1.0 taken from the 1.2 synthesis (flow/eco_netlist.py, made by make
# eco-1.2). The RTL check compares it with the 1.2 RTL; the final netlist
# is compared with it.
[files]
synth = "build/eco_1_2/functional.v"
def   = "build/eco_1_2/final.def"
gds   = "build/eco_1_2/final.gds"

# Every cell of 1.1 stays, fill included, so only metal and via layers
# change. The change routes on M2 to M4 and branches off wires up to M5, so
# M6 and up and the vias above V4 keep their shapes.
[frozen]
start  = "build/eco_1_1/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# ID reads revision 1.2
[[goal]]
figure = "bench_id_revision"
min    = 258
max    = 258

# IDLE reads 1 first at a read accepted two core edges after the last
# sample, FILL_IDLE three after the last fill.
[[goal]]
figure = "bench_status_idle_edges"
min    = 2
max    = 2

[[goal]]
figure = "bench_status_fill_idle_edges"
min    = 3
max    = 3

# A change of metal alone: no cell is added, removed, moved or resized.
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

# The tie nets of three clusters, the new nets and the nets they read
[[goal]]
figure = "nets_rerouted"
max    = 60

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# The change's patch with the revision of 1.1 must fail the bench.
[[fault]]
patch = "eco/1.2/faults/previous_revision.patch"
build = "make build/eco_1_2/src/.patched"
fails = "bench"

# IDLE taken from the probe queue alone, without the credits, must fail it.
[[fault]]
patch = "eco/1.2/faults/idle_without_credits.patch"
build = "make build/eco_1_2/src/.patched"
fails = "bench"
