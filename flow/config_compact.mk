# ============================================================================
# config_compact.mk : layout settings of the compact outline
# ============================================================================

# The compact outline takes the settings and scripts of config.mk and
# changes only what the smaller die needs. The flow runs it as
# FLOW_VARIANT=compact, so its results, logs and reports have a folder of
# their own.
include $(dir $(DESIGN_CONFIG))config.mk

# ---------------------------------------------------------------- floorplan
# The die is held to 44,000 um2 at 1.2 to 1. On the site grid of 0.054 x
# 0.27 um the widest core within it is 3,508 sites by 842 rows, 189.432 x
# 227.34 um (43,066 um2, height to width 1.2001); the die adds 1.08 um on
# every side, 191.592 x 229.5 um (43,970 um2).
export DIE_AREA  = 0 0 191.592 229.5
export CORE_AREA = 1.08 1.08 190.512 228.42

# The bands keep the order and channels of macros.tcl; the four regfiles stand
# in one row at the east end of the centre band.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_compact.tcl

# The mesh on M8 and M9 has twice the straps, since the compact die loses
# a quarter of its VSS bumps.
export PDN_TCL = $(FLOW_DIR)/pdn_compact.tcl

# ---------------------------------------------------------------- placement
# The area outside the macros is 24,235 um2 against 33,630 in config.mk,
# so the cells of the scan-inserted netlist fill 39% of it at the start and
# about 46% once routed. The target leaves the placer room above that
# average for the centre band.
export PLACE_DENSITY = 0.55

# ---------------------------------------------------------------- scan chains
export SCAN_CHAINS_FILE  = $(WORK_HOME)/scan_chains_compact.txt
export SCAN_SUMMARY_FILE = $(WORK_HOME)/scan_summary_compact.txt
