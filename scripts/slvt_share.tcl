# ============================================================================
# slvt_share.tcl : share of SLVT cells among the standard cells
# ============================================================================

set measure_name   slvt_share
set layout_def     $::env(MEASURE_DEF)
set layout_corners {}
source [file join [file dirname [info script]] layout_load.tcl]

# the specification's limit, in percent of cells
set limit_pct 35.0

# ---------------------------------------------------------------- count by threshold
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    measure_fail $measure_name "[$inst getName] is a [$master getName], of no known threshold"
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  measure_fail $measure_name "$layout_def holds no standard cells"
}

# ---------------------------------------------------------------- report
puts "slvt_share: $layout_def"
puts [format "  %-9s %8s %8s" threshold cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "  %-9s %8d %7.1f%%" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}

set share_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %.1f%% of %d cells are SLVT, limit %.0f%%" $share_pct $total $limit_pct]
measure_verdict $measure_name [expr {$share_pct <= $limit_pct}]
