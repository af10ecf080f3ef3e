# ============================================================================
# eco.tcl : tree balance and threshold swap on the routed layout
# ============================================================================

# Reads the detailed route, measures the trees on extracted wires, moves
# each root back to core_clk's midpoint with delay cells, routes the change,
# then gives SLVT cells with room to spare their LVT twins. The swap keeps
# every pin's footprint, so it needs no routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] clock_span.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::spef $::env(RESULTS_DIR)/5_4_eco.spef

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC_FILES) {
  read_sdc $sdc_file
}

proc slack_summary {label} {
  puts [format "eco: %-22s setup %8.1f ps  hold %7.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

extract_wires $::spef
slack_summary "routed"

# ---------------------------------------------------------------- tree balance
# The tree step balanced every root to core_clk on placement estimates.
# On extracted wires each other tree is brought back to the midpoint of
# core_clk's span: a later tree first loses delay cells at its root, an
# earlier one gains some. core_clk and hif_clk are timed both ways, so if
# hif_clk stays late with no cell left to take, core_clk gains cells.
set balance_step 6.0
set other_clocks {hif_clk p0_clk p1_clk ring_clk}

proc tree_gaps {clocks} {
  set core_mid [clock_midpoint core_clk slow]
  set gaps     {}
  set line     [format "eco: tree midpoints at SS, core_clk %.1f ps" $core_mid]
  foreach clock $clocks {
    set mid [clock_midpoint $clock slow]
    dict set gaps $clock [expr {$mid - $core_mid}]
    append line [format ", %s %.1f ps" $clock $mid]
  }
  puts $line
  return $gaps
}

# the delay cell that a clock's port drives, if any
proc root_delay_cell {clock} {
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ${clock}_*balance* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return $inst
    }
  }
  return ""
}

# The port takes over the cell's loads; the port's net loses its wires
# and is routed again.
proc remove_root_delay_cell {clock} {
  set cell [root_delay_cell $clock]
  if {$cell eq ""} {
    return 0
  }
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set out_net  [[$cell findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  return 1
}

proc add_root_delay_cell {clock} {
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_DELAY_CELL) -net [get_nets -of_objects [get_ports $clock]] \
    -buffer_name ${clock}_eco_balance -net_name ${clock}_eco_balance
}

proc gap_to_core {clock} {
  expr {[clock_midpoint $clock slow] - [clock_midpoint core_clk slow]}
}

# One cell moves a tree by more than twice the step, so a tree is moved
# one cell at a time while that brings it nearer, and a move that
# overshoots farther than the gap it closed is undone. New nets carry no
# wire until they are routed, so each round changes the roots by the
# timer's view of the cells alone, then routes, extracts and measures again.
proc move_tree {clock direction} {
  if {$direction > 0} {
    return [remove_root_delay_cell $clock]
  }
  add_root_delay_cell $clock
  return 1
}

set removed  0
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  tree_gaps $other_clocks
  set moves   0
  set touched 0
  global_route -start_incremental
  foreach clock $other_clocks {
    for {set step 0} {$step < 16} {incr step} {
      set gap [gap_to_core $clock]
      if {abs($gap) <= $balance_step} {
        break
      }
      set direction [expr {$gap > 0 ? 1 : -1}]
      set target    $clock
      if {$direction > 0 && [root_delay_cell $clock] eq ""} {
        if {$clock ne "hif_clk"} {
          break
        }
        set target    core_clk
        set direction -1
      }
      move_tree $target $direction
      set touched 1
      set after [gap_to_core $clock]
      if {abs($after) > abs($gap)} {
        move_tree $target [expr {-$direction}]
        break
      }
      if {$direction > 0} {
        incr removed
      } else {
        incr inserted
      }
      incr moves
    }
  }
  puts [format "eco: round %d, %d moves; %d delay cells removed and %d added in all" \
    $round $moves $removed $inserted]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  if {$touched} {
    route_changes
    extract_wires $::spef
  }
  if {$moves == 0} {
    break
  }
}
dict for {clock gap} [tree_gaps $other_clocks] {
  if {abs($gap) > $balance_step} {
    puts [format "eco: %s ends %.1f ps from core_clk" $clock $gap]
  }
}
slack_summary "balanced"

# ---------------------------------------------------------------- threshold swap
# An SLVT cell leaks about six times its LVT twin at SS. Cells are tried
# from the most setup slack down; a swap stays only while every pin of the
# cell keeps the setup and hold floors. Cells on clock nets are left alone,
# so the trees keep their balance.
set setup_floor 60.0
set hold_floor  [expr {min(10.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_pin_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_SL$} $master -> stem]} {
    continue
  }
  set twin [get_lib_cells -quiet */${stem}_L]
  if {[llength $twin] == 0 || [clock_cell [sta::sta_to_db_inst $cell]]} {
    continue
  }
  lappend candidates [list $cell [lindex $twin 0] [get_lib_cells */$master] [worst_pin_slack $cell max]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]

set swapped 0
set kept    0
foreach candidate $candidates {
  lassign $candidate cell twin original slack
  if {$slack < $setup_floor} {
    incr kept
    continue
  }
  replace_cell $cell $twin
  if {[worst_pin_slack $cell max] < $setup_floor || [worst_pin_slack $cell min] < $hold_floor} {
    replace_cell $cell $original
    incr kept
  } else {
    incr swapped
  }
}
puts [format "eco: %d SLVT cells, %d to LVT, %d kept (setup floor %.0f ps, hold floor %.1f ps)" \
  [llength $candidates] $swapped $kept $setup_floor $hold_floor]
slack_summary "swapped"

# ---------------------------------------------------------------- write
# Hold of the input port paths is repaired next, at FF alone, and the
# filler cells are placed after that.
orfs_write_db $::env(RESULTS_DIR)/5_3_balance.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_3_balance.sdc
