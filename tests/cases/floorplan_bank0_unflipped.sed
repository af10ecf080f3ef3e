# ============================================================================
# floorplan_bank0_unflipped.sed : data bank 0 placed unflipped
# ============================================================================
# expect: u_buffer.g_bank[0].u_ram.u_macro: orientation N puts its pins west, the plan has FN with pins east

s/^\(    - u_buffer\.g_bank\\\[0\\\]\.u_ram\.u_macro fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
