# ============================================================================
# measure.mk : simulator command of the measurement scripts
# ============================================================================

# $(call simulate_from_x,FILES.f,TOP): one four-state run, every register
# and memory starting unknown
simulate_from_x = $(SIMULATE) -f $(1) --top $(2) --seed 1
