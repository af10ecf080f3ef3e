# ============================================================================
# report_timing.tcl : setup and hold by clock on a saved stage
# ============================================================================

# Reads a stage's database at the slow and fast corners with the
# functional constraints, on placement-estimated wires and ideal clocks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------- by clock
# worst slack of each capture clock, and the sum and count of its misses
proc clock_summary {side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }

  set total {}
  set count {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set clock [get_name [get_property $path endpoint_clock]]
    dict set total $clock [expr {([dict exists $total $clock] ? [dict get $total $clock] : 0.0) + [get_property $path slack]}]
    dict incr count $clock
  }

  foreach clock [lsort [dict keys $worst]] {
    puts [format "%-10s %-6s %10.1f %12.1f %8d" $clock [expr {$side eq "max" ? "setup" : "hold"}] \
      [dict get $worst $clock] \
      [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}] \
      [expr {[dict exists $count $clock] ? [dict get $count $clock] : 0}]]
  }
}

puts [format "%-10s %-6s %10s %12s %8s" clock check "WNS (ps)" "TNS (ps)" failing]
clock_summary max
clock_summary min
puts ""

# ---------------------------------------------------------------- worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format end
