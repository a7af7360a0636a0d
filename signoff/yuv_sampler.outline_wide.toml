# ----------------------------------------------------------------------------
# yuv_sampler.outline_wide.toml    Outline of the 1.6:1 slot, fixed at RTL freeze
# ----------------------------------------------------------------------------

[[goal]]
figure = "core_width_um"
min    = 133.05
max    = 133.06

[[goal]]
figure = "core_height_um"
min    = 83.15
max    = 83.17
