# ============================================================================
# flow.sdc : layout additions to the functional constraints
# ============================================================================

# Read after func.sdc by the layout flow only. scan_en is left free, so
# that the scan hops are timed and get their hold repair at the functional
# clocks, which drive the same trees as the test clock. scan_en itself is
# a constant in both sign-off modes, so its own paths carry no check.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Scan hops between clock roots pass through lock-up latches. Where the
# functional constraints relate no two such clocks, no functional path
# joins them, and shift mode times the hop on its single test clock, so
# the pairs below are not timed under the functional clocks.
foreach {launch capture} {hif_clk p0_clk  hif_clk p1_clk  hif_clk ring_clk
                          p0_clk p1_clk   p0_clk ring_clk  p1_clk ring_clk} {
  set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -from [get_clocks $capture] -to [get_clocks $launch]
}
