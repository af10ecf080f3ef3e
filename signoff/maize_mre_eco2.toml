# maize_mre_eco2: sign-off configuration of release 1.2, ECO 2 on release 1.1
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml", "signoff/maize_mre.feed_points.toml"]
design  = "build/eco1/src/design.json"

# The spares carry no function, so the equivalence reference is release
# 1.1's synthesis of its patched sources.
[files]
synth = "build/eco1/synth/maize_mre.v"
def   = "build/flow/def/eco2/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/eco2/6_final.gds"

# ---------------------------------------------------------------- frozen
# release 1.1's final layout, from which the ECO starts
[frozen]
start  = "build/flow/def/eco1/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new, with inputs tied and outputs open; no spare flop joins a clock net or a scan chain"

# ---------------------------------------------------------------- goals
# The specification plans 276 clusters of 4,140 cells (section 14.3).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 4140
