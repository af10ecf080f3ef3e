# maize_mre_eco3: sign-off configuration of release 1.3, ECO 3 on release 1.2
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml", "signoff/maize_mre.feed_points.toml"]
design  = "build/eco3/src/design.json"

# the patched sources' synthesis, the equivalence reference, and the
# ECO's layout
[files]
synth = "build/eco3/synth/maize_mre.v"
def   = "build/flow/def/eco3/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/eco3/6_final.gds"

# ---------------------------------------------------------------- frozen
# release 1.2's final layout, from which the ECO starts. The change is
# made in metal alone: no cell, filler included, may differ, and the
# power layers M8 and M9 and the vias that reach them keep every shape.
[frozen]
start  = "build/flow/def/eco2/6_final.def"
keep   = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_c222_flop", "spare_c077_flop"]
reason = "the two spare flops that hold the sense key's taken bit join existing clock leaves as new sinks: spare_c222_flop on clknet_leaf_6__017551_ of the port 0 parser's gated clock, spare_c077_flop on clknet_leaf_6__017556_ of the port 1 parser's gated clock"

# ---------------------------------------------------------------- goals
# The specification plans the change with release 1.2's spares alone
# (section 15.3).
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
