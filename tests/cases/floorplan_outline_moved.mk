# ============================================================================
# floorplan_outline_moved.mk : layout settings with a smaller die
# ============================================================================
# expect: differs from the outline fixed at RTL freeze

include flow/config.mk

export DIE_AREA  = 0 0 191.592 229.5
export CORE_AREA = 1.08 1.08 190.512 228.42
