# ============================================================================
# eco_ports.tcl : input port hold at one corner on the routed layout
# ============================================================================

# Port budgets count from the clock arrival of the register nearest the
# mean of its domain, and that register is chosen again at each corner.
# With the slow and fast corners in one session, one register serves both,
# and input port hold at FF read 2.3 ps better than in a session of
# FF alone. This stage therefore runs with one corner loaded and the
# constraints of one mode, read afresh on the routed trees.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PORT_HOLD_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set mode        $::env(PORT_HOLD_MODE)
set spef        $::env(RESULTS_DIR)/$::env(PORT_HOLD_OUTPUT).spef

# The mean arrivals are taken on extracted wires, as sign-off takes them.
extract_wires $spef
set ::clock_tree_built 1
source $project_dir/constraints/$mode.sdc

# ---------------------------------------------------------------- endpoints
# Every path from an input port keeps the flow's hold margin plus 2 ps
# for the wires that the new cells bring.
set target  [expr {$::env(HOLD_SLACK_MARGIN) + 2.0}]
set inputs  [all_inputs -no_clocks]

proc port_hold_ends {inputs target} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -from $inputs -slack_max $target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $ends
}

proc worst_port_hold {inputs} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  format "%.1f ps at %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]
}

puts "eco: $mode at $::env(CORNERS), worst input port hold [worst_port_hold $inputs]"

# ---------------------------------------------------------------- delay cells
# A hold buffer goes right before the endpoint, one at a time until the
# path reaches the target. Only the new cells may move when they are
# legalized, so every other wire stays as routed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set ends  [port_hold_ends $inputs $target]
set added 0
global_route -start_incremental
foreach end $ends {
  lassign $end pin slack
  for {set step 0} {$step < 4 && $slack < $target} {incr step} {
    set old_net [[sta::sta_to_db_pin $pin] getNet]
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
      -buffer_name port_hold -net_name port_hold
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
    incr added
    set path  [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    set slack [get_property $path slack]
  }
}
puts [format "eco: %s, %d input port endpoints under %.1f ps, %d hold buffers added" \
  $mode [llength $ends] $target $added]

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt

if {$added > 0} {
  route_changes
  extract_wires $spef
}
puts "eco: $mode at $::env(CORNERS), routed, worst input port hold [worst_port_hold $inputs]"

# ---------------------------------------------------------------- write
# The flow's constraints go on unchanged; this session's are one mode's.
if {[info exists ::env(PORT_HOLD_FILL)] && $::env(PORT_HOLD_FILL)} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(PORT_HOLD_OUTPUT).odb
file copy -force $::env(RESULTS_DIR)/$::env(PORT_HOLD_INPUT).sdc $::env(RESULTS_DIR)/$::env(PORT_HOLD_OUTPUT).sdc
