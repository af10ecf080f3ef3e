# ============================================================================
# config.mk : layout settings of maize_mre, by flow stage
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME     = maize_mre
export DESIGN_NICKNAME = maize_mre
export PLATFORM        = asap7
export NUM_CORES      ?= 4

# ---------------------------------------------------------------- netlist and constraints
# The synthesized netlist is copied into the results folder by the project
# Makefile, so the flow starts at its 1_synth step.
export SDC_FILE               = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941.176

# The flow times the functional constraints with scan_en left free; both
# files are read again once the clock trees stand.
export FLOW_SDC_FILES = $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/flow.sdc

# ---------------------------------------------------------------- libraries
# LVT, RVT and SLVT are all available; the slow corner is SS 0.63 V 100 C.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# Setup is repaired at SS and hold later at FF; the memories have one
# typical view, read at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The final report and the port hold ECO take one corner a session, TT
# included, as sign-off does.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's bars, plus DFFHQx4, which has no scan twin, and the plain
# DFFHQN flops, which the floorplan swaps for SDFH. The platform sets this
# variable after the design, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*

# ---------------------------------------------------------------- floorplan
# Standard cells of the scan-inserted netlist, taps and macros fill 54% of
# the core, which is 1.2:1 with west and east the long edges. The floorplan
# measured 9,249 um2 of cells, 236 um2 of taps and 18,831 um2 of macros, so
# the core needs 52,437 um2; on the site grid of 0.054 x 0.27 um it is
# 208.926 x 251.1 um. The die adds a margin of 1.08 um.
export DIE_AREA  = 0 0 211.086 253.26
export CORE_AREA = 1.08 1.08 210.006 252.18

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------- routing layers
# Signals and clocks stay on M1 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_repair.tcl

# ---------------------------------------------------------------- scan chains
# stitched by the first global placement; the chain orders are kept for the
# scan flush simulation
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE      = $(WORK_HOME)/scan_chains.txt
export SCAN_SUMMARY_FILE     = $(WORK_HOME)/scan_summary.txt

# ---------------------------------------------------------------- clock trees
# A tree of LVT BUFx12f per clock, with the skew bound below the
# specification's 80 ps so that routing keeps within it. An SLVT tree
# arrives about a sixth earlier but leaks about six times as much, and
# its leakage was a fifth of the standard cells' power at idle. Timing is
# repaired after the tree by the project's own script, with the
# constraints read again.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export CTS_ARGS               = -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
                                -max_skew 50 -max_slew 60 -useful_skew 0
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_ROOT_DELAY_CELL  = BUFx12f_ASAP7_75t_L

# Hold is repaired at FF with a margin for the difference between the
# flow's timing and sign-off's; setup at SS keeps a little for routing.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10

# ---------------------------------------------------------------- routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ---------------------------------------------------------------- finishing
# The memory abstracts have no layout of their own, regfiles included.
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
export SKIP_REPORT_METRICS  = 1
