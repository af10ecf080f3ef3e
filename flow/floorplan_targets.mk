# ============================================================================
# floorplan_targets.mk : floorplan targets of the outline
# ============================================================================

# The die fixed at RTL freeze, in um, as the specification's outline
# section records it.
OUTLINE_DIE = 0 0 211.086 253.26

# Starting utilization of the scan-inserted netlist's floorplan, as the
# requirements set it, and the rounding allowed about it. One point is
# about 520 um2 of cells, some 5% of the standard-cell area: a change that
# large re-derives the outline rather than drifting past it.
UTILIZATION_PCT = 54.0
UTILIZATION_TOL = 0.5

# The four regfiles stand in the centre band, each port's pair in its own
# half (halves), as the specification's centre band section places them.
REGFILE_PLACEMENT = halves
