# ============================================================================
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

# ---------------------------------------------------------------- synthesis
# $(SYNTHESIZE) OUT_DIR SDC RTL_FILES..., with SYNTH_PARAMETERS="NAME=VALUE .."
# overriding parameters of the top and SYNTH_KEEP_UNITS=1 for a counting run
SYNTHESIZE      := gatesyn tools/synth.tcl
SYNTH_VERSION   := $(shell gatesyn --version 2>/dev/null | head -n 1)

# ---------------------------------------------------------------- layout
# runs the flow's OpenROAD scripts in place of openroad
LAYOUT_EXE      := $(shell command -v laypnr)
LAYOUT_VERSION  := $(shell laypnr -version 2>/dev/null | head -n 1)

# sourced by layout scripts for wiring_faults, the count of open and
# dangling wires
WIRING_CHECK    := tools/wiring.tcl

# ---------------------------------------------------------------- simulation
# $(SIMULATE) -f FILES.f --top TOP --seed N, four-state
SIMULATE        := poppy sim
SIM_VERSION     := $(shell poppy --version 2>/dev/null | head -n 1)

# ---------------------------------------------------------------- equivalence
# $(EQUIVALENCE) --config JOB.yaml
EQUIVALENCE     := eqcheck
EQUIV_VERSION   := $(shell eqcheck --version 2>/dev/null | head -n 1)
