# maize_mre_eco1: sign-off configuration of release 1.1, ECO 1 on release 1.0
include = ["signoff/maize_mre.limits.toml", "signoff/maize_mre.common.toml", "signoff/maize_mre.feed_points.toml"]
design  = "build/eco1/src/design.json"

# the patched sources' synthesis and the ECO's layout
[files]
synth = "build/eco1/synth/maize_mre.v"
def   = "build/flow/def/eco1/6_final.def"
gds   = "build/flow/results/asap7/maize_mre/eco1/6_final.gds"

# ---------------------------------------------------------------- frozen
# release 1.0's final layout, from which the ECO starts
[frozen]
start  = "build/flow/def/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_sequencer.u_port0.open_count*", "u_sequencer.u_port1.open_count*"]
reason = "the open-exchange count flops are new registers of the RTL change, and new sinks of their port's gated pipeline clock on existing leaves"

# ---------------------------------------------------------------- goals
# The specification estimates the change at 125 cells (section 5.8.3).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 250
