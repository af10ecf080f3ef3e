# maize_mre_eco4: sign-off configuration of release 1.4, ECO 4 on release 1.3
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml", "signoff/maize_mre.feed_points.toml"]
design  = "build/eco4/src/design.json"

# the patched sources' synthesis, the equivalence reference, and the
# ECO's layout
[files]
synth = "build/eco4/synth/maize_mre.v"
def   = "build/flow/def/eco4/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/eco4/6_final.gds"

# ---------------------------------------------------------------- frozen
# release 1.3's final layout, from which the ECO starts. The change is
# made in metal alone: no cell, filler included, may differ, and the
# power layers M8 and M9 and the vias that reach them keep every shape.
# ECO 4 uses no spare flop, so no clock leaf gains a sink.
[frozen]
start  = "build/flow/def/eco3/6_final.def"
keep   = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# ---------------------------------------------------------------- goals
# The specification plans the change with release 1.2's spares alone
# (section 17.4).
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
