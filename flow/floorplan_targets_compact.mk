# ============================================================================
# floorplan_targets_compact.mk : floorplan targets of the compact outline
# ============================================================================

# Starting utilization of the scan-inserted netlist's floorplan in the
# compact core, as the specification's compact outline section derives
# it, and the rounding allowed about it.
UTILIZATION_PCT = 65.8
UTILIZATION_TOL = 0.5

# The four regfiles stand in one row at the east end of the centre band
# (row): each port's receive store with its pins east, facing its
# transmit store's pins west across the port's own channel.
REGFILE_PLACEMENT = row
