# ============================================================================
# floorplan_compact_row_swapped.sed : the two receive stores swapped
# ============================================================================
# expect: the regfile row is not ordered rxc1, txc1, rxc0, txc0 west to east

s/^\(    - u_rxc1\.u_store\.u_macro fakeregfile_128x64 + FIXED\) ( 109130 \([0-9]*\) ) FN ;/\1 ( 146040 \2 ) FN ;/
s/^\(    - u_rxc0\.u_store\.u_macro fakeregfile_128x64 + FIXED\) ( 146040 \([0-9]*\) ) FN ;/\1 ( 109130 \2 ) FN ;/
