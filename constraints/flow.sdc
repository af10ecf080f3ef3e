# ============================================================================
# flow.sdc : layout additions to the functional constraints
# ============================================================================

# Read after func.sdc by the layout flow only. scan_en is left free, so
# that the scan hops are timed and get their hold repair at the functional
# clocks, which drive the same trees as the test clock. scan_en itself is
# a constant in both sign-off modes, so its own paths carry no check.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

