# maize_mre: sign-off configuration of release 1.0
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml", "signoff/maize_mre.feed_points.toml"]
design  = "design.json"

[files]
synth = "build/synth/maize_mre.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/base/6_final.gds"
