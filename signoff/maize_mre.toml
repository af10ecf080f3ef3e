# maize_mre: sign-off configuration of the block
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml",
           "signoff/maize_mre.feed_points.toml"]
design  = "build/src/design.json"

# the RTL with the patched bench, its synthesis as the equivalence
# reference, and the layout
[files]
synth = "build/synth/maize_mre.v"
def   = "build/flow/def/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/base/6_final.gds"

# ---------------------------------------------------------------- goals
# The die is the outline fixed at RTL freeze, 211.086 x 253.26 um
# (specification, section 10.1).
[[goal]]
figure = "die_area_um2"
min    = 53459
max    = 53460
