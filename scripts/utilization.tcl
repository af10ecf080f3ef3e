# ============================================================================
# utilization.tcl : cells, taps and macros over the core area
# ============================================================================

# MEASURE_STAGE is start, for the floorplan of the scan-inserted netlist,
# which must come to the planned figure (MEASURE_UTILIZATION_PCT
# within MEASURE_UTILIZATION_TOL), or final, for the routed layout, whose
# figure is reported.
set measure_name   utilization
set layout_def     $::env(MEASURE_DEF)
set layout_corners {}
set stage          $::env(MEASURE_STAGE)
source [file join [file dirname [info script]] layout_load.tcl]

if {$stage ni {start final}} {
  measure_fail $measure_name "stage $stage is neither start nor final"
}

# starting figure, in percent, and the rounding allowed about it
if {$stage eq "start"} {
  foreach name {MEASURE_UTILIZATION_PCT MEASURE_UTILIZATION_TOL} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      measure_fail $measure_name "$name gives no figure"
    }
  }
  set start_pct     $::env(MEASURE_UTILIZATION_PCT)
  set tolerance_pct $::env(MEASURE_UTILIZATION_TOL)
}

# ---------------------------------------------------------------- areas
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![is_physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0.0} {
  measure_fail $measure_name "$layout_def has no rows, so no core area"
}
if {$cells == 0} {
  measure_fail $measure_name "$layout_def holds no standard cells"
}

# ---------------------------------------------------------------- report
set used_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts "utilization: $stage, $layout_def"
puts [format "  %-16s %10.1f um2 (%d cells)" "standard cells" $cell_area $cells]
puts [format "  %-16s %10.1f um2" taps $tap_area]
puts [format "  %-16s %10.1f um2" macros $macro_area]
puts [format "  %-16s %10.1f um2 (%.3f x %.3f um)" core $core_area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

if {$stage eq "start"} {
  puts [format "utilization: start %.1f%%, target %.1f%% within %.1f" $used_pct $start_pct $tolerance_pct]
  measure_verdict $measure_name [expr {abs($used_pct - $start_pct) <= $tolerance_pct}]
}

puts [format "utilization: final %.1f%%" $used_pct]
measure_verdict $measure_name 1
