# ============================================================================
# tapcell.tcl : rows cut round macros, well taps and end caps
# ============================================================================

# Taps stand 25 um apart, staggered between rows, so no cell is further
# than the kit's 30 um from a tap along either of its wells. Rows keep the
# 1 um macro halo.
tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
