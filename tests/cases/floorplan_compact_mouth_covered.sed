# ============================================================================
# floorplan_compact_mouth_covered.sed : port 1 transmit store at a mouth
# ============================================================================
# expect: u_txc1.u_store.u_macro stands 1.200 um from the mouth of the south bank channel at x 118.680 to 136.680

s/^\(    - u_txc1\.u_store\.u_macro fakeregfile_128x64 + FIXED\) ( [0-9]* [0-9]* ) N ;/\1 ( 127000 86304 ) N ;/
