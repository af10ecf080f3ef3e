# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved stage
# ============================================================================

# Taps, end caps and fillers have no function and no timing view, so they
# are left out.
read_db $::env(STAGE_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $::env(STAGE_NETLIST)
