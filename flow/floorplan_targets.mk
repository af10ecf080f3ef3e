# ============================================================================
# floorplan_targets.mk : floorplan targets of releases 1.0 to 1.3
# ============================================================================

# Starting utilization of the scan-inserted netlist's floorplan, as the
# specification's outline section sets it, and the rounding allowed about
# it. One point is about 520 um2 of cells, some 5% of the standard-cell
# area: a change that large re-derives the outline rather than drifting
# past it.
UTILIZATION_PCT = 54.0
UTILIZATION_TOL = 0.5

# The four regfiles stand in the centre band, each port's pair in its own
# half (halves), as the specification's centre band section places them.
REGFILE_PLACEMENT = halves
