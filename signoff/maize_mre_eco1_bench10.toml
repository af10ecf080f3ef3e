# maize_mre_eco1_bench10: release 1.1's layout under release 1.0's bench
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml", "signoff/maize_mre.feed_points.toml"]
design  = "design.json"

# For the power check alone. The bench and its workload come from release
# 1.0's design.json, and every netlist from ECO 1, so the synthesis is the
# patched sources' that the ECO's layout implements.
[files]
synth = "build/eco1/synth/maize_mre.v"
def   = "build/flow/def/eco1/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/eco1/6_final.gds"
