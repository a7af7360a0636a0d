# ----------------------------------------------------------------------------
# yuv_sampler_1_1.toml    Sign-off configuration of release 1.1
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1125.toml",
           "signoff/yuv_sampler_1_1.frozen.toml"]
name    = "yuv_sampler-1.1"
design  = "eco/1.1/design.json"

# The 1.1 sources are the frozen ones with eco/1.1/change.patch, copied by
# make eco-sources. The layout is the change on the routed 1.0 database.
[files]
synth = "build/eco_1_1/src/build/synth/yuv_sampler.v"
def   = "build/eco_1_1/final.def"
gds   = "build/eco_1_1/final.gds"

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# ID reads revision 1.1
[[goal]]
figure = "bench_id_revision"
min    = 257
max    = 257

# Only the read path's gates go, and no start cell moves or changes size.
[[goal]]
figure = "cells_removed"
max    = 30

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The patch, 297 spare cells and the hold buffers of the repair
[[goal]]
figure = "cells_added"
max    = 500

[[goal]]
figure = "nets_rerouted"
max    = 500

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------

# The change's patch with the revision of 1.0 must fail the bench.
[[fault]]
patch = "eco/1.1/faults/previous_revision.patch"
build = "make build/eco_1_1/src/.patched"
fails = "bench"
