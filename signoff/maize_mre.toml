# maize_mre: sign-off configuration of the block
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml",
           "signoff/maize_mre_compact.feed_points.toml"]
design  = "build/src/design.json"

# the RTL with the patched bench, its synthesis as the equivalence
# reference, and the layout of the compact outline
[files]
synth = "build/synth/maize_mre.v"
def   = "build/flow/def/compact/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/compact/6_final.gds"

# ---------------------------------------------------------------- goals
# The die is held to the compact outline's area (specification,
# section 10.1).
[[goal]]
figure = "die_area_um2"
max    = 44000
