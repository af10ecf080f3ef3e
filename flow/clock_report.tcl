# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock tree
# ============================================================================

# Latency is the earliest early and latest late arrival at register and
# memory clock pins, derates included, at each corner; skew is between
# registers joined by a path.
foreach scene {slow fast} {
  puts "clock_report: latency at the $scene corner"
  report_clock_latency -scenes $scene -digits 1
}
report_clock_skew -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
