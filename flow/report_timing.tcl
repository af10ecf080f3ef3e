# ============================================================================
# report_timing.tcl : setup and hold by clock on a saved stage
# ============================================================================

# Reads a stage's database at the slow and fast corners with the
# constraints the stage wrote: ideal clocks before the tree, propagated
# after it. Wires are extracted where the stage has parasitics, estimated
# from global routes where it has those, else from placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set stage_spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_ODB)].spef
if {[file exists $stage_spef]} {
  read_spef $stage_spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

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

# ---------------------------------------------------------------- clock trees
if {[string index $::env(STAGE_ODB) 0] >= 4} {
  source [file join [file dirname [info script]] clock_report.tcl]
  source [file join [file dirname [info script]] hold_share.tcl]
}
