# ============================================================================
# hold_share.tcl : hold buffer area by category against the budget
# ============================================================================

# Hold buffers are the repair's hold cells and the write data trunk
# padding. Each is put in the category of the worst hold path through
# it: memory inputs, hif_clk and core_clk paths, scan hops and lock-ups,
# or the rest. The budget is 10% of standard-cell area, split 45, 15, 15
# and 25% between the categories.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

set cell_total 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_total [expr {$cell_total + [cell_area $inst]}]
  if {[regexp {^(hold[0-9]+|write_data_trunk|port_hold)} [$inst getName]]} {
    lappend hold_cells $inst
  }
}

proc hold_category {inst} {
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set path   [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
  if {$path eq ""} {
    return rest
  }
  set end_pin  [get_property $path endpoint]
  set end_cell [get_cells -of_objects $end_pin]
  if {[get_property $end_cell is_macro]} {
    return memory
  }
  if {[get_property $end_pin lib_pin_name] eq "SI" || [string match scan_lockup_* [get_full_name $end_cell]]} {
    return scan
  }
  set clocks [lsort [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]]
  if {$clocks eq {core_clk hif_clk}} {
    return hif_core
  }
  return rest
}

set shares [dict create memory 0.45 hif_core 0.15 scan 0.15 rest 0.25]
set area   [dict create memory 0.0 hif_core 0.0 scan 0.0 rest 0.0]
set count  [dict create memory 0 hif_core 0 scan 0 rest 0]
foreach inst $hold_cells {
  set category [hold_category $inst]
  dict set area  $category [expr {[dict get $area $category] + [cell_area $inst]}]
  dict incr count $category
}

set budget [expr {0.10 * $cell_total}]
puts [format "hold_share: standard cells %.1f um2, hold budget %.1f um2" $cell_total $budget]
puts [format "hold_share: %-9s %6s %10s %9s %10s" category cells "area um2" "of cells" "of share"]
set hold_total 0.0
dict for {category fraction} $shares {
  set used [dict get $area $category]
  set hold_total [expr {$hold_total + $used}]
  puts [format "hold_share: %-9s %6d %10.1f %8.2f%% %9.1f%%" $category [dict get $count $category] $used \
    [expr {100.0 * $used / $cell_total}] [expr {100.0 * $used / ($fraction * $budget)}]]
}
puts [format "hold_share: %-9s %6d %10.1f %8.2f%% %9.1f%%" total [llength $hold_cells] $hold_total \
  [expr {100.0 * $hold_total / $cell_total}] [expr {100.0 * $hold_total / $budget}]]
