# maize_mre_compact: sign-off configuration of release 2.0, the compact outline
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml",
           "signoff/maize_mre_compact.feed_points.toml"]
design  = "build/eco3/src/design.json"

# release 1.3's patched sources and their synthesis, the equivalence
# reference, and the layout of the compact outline
[files]
synth = "build/eco3/synth/maize_mre.v"
def   = "build/flow/def/compact/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/compact/6_final.gds"

# ---------------------------------------------------------------- goals
# The layout is new, so nothing is frozen; the die is held to the compact
# outline's limit (specification, section 16.1).
[[goal]]
figure = "die_area_um2"
max    = 44000
