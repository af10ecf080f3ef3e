# ============================================================================
# mutants.mk : hand mutants of the ECO 4 logic against the bench
# ============================================================================
