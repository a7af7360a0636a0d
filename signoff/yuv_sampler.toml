# ----------------------------------------------------------------------------
# yuv_sampler.toml    Sign-off configuration of release 1.0
# ----------------------------------------------------------------------------

include = ["signoff/yuv_sampler.limits.toml", "signoff/yuv_sampler.power.toml", "signoff/yuv_sampler.common.toml",
           "signoff/yuv_sampler.outline_wide.toml",
           "signoff/yuv_sampler.grade_1125.toml"]
design  = "design.json"

[files]
synth = "build/synth/yuv_sampler.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
