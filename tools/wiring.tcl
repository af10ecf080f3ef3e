# ============================================================================
# wiring.tcl : open and dangling wires by the layout tool's own check
# ============================================================================

# laypnr's check_wiring counts opens, dead ends, rings and joints by metal
# alone and returns the fault count; OpenROAD has no such command.
proc wiring_faults {} {
  check_wiring
}
