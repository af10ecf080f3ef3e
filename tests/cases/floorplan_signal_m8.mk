# ============================================================================
# floorplan_signal_m8.mk : layout settings that let signals route on M8
# ============================================================================
# expect: MAX_ROUTING_LAYER is 'M8', signals and clocks must stay on M1 to M7

include flow/config.mk

export MAX_ROUTING_LAYER = M8
