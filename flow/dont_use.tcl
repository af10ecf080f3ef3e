# ============================================================================
# dont_use.tcl : barred cells for the repairs of a flow step
# ============================================================================

# The flow bars cells only in some steps; the floorplan and placement
# repairs read this first, so that no barred cell enters there either.
set_dont_use $::env(DONT_USE_CELLS)
