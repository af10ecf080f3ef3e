# ============================================================================
# eco.tcl : tree balance and threshold swap on the routed layout
# ============================================================================

# Reads the detailed route, measures the trees on extracted wires, delays
# the earlier of core_clk and hif_clk at its root, routes the new cells,
# then gives SLVT cells with room to spare their LVT twins and places the
# filler cells. The swap keeps every pin's footprint, so it needs no routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] clock_span.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::spef $::env(RESULTS_DIR)/5_4_eco.spef

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC_FILES) {
  read_sdc $sdc_file
}

# extracted wires at both corners
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_summary {label} {
  puts [format "eco: %-22s setup %8.1f ps  hold %7.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

extract_wires $::spef
slack_summary "routed"

# ---------------------------------------------------------------- tree balance
# core_clk and hif_clk are timed both ways, so their registers are held
# to one domain's skew. The trees were balanced on placement estimates;
# the gap between the midpoints of their spans on extracted wires is
# closed first by taking delay cells off the later root, where the tree
# step put some, and then by adding cells at the earlier root.
set delay_cell   $::env(CLOCK_ROOT_DELAY_CELL)
set balance_step 6.0

proc tree_gap {} {
  set core_mid [clock_midpoint core_clk slow]
  set hif_mid  [clock_midpoint hif_clk slow]
  puts [format "eco: tree midpoints at SS, core_clk %.1f ps, hif_clk %.1f ps" $core_mid $hif_mid]
  expr {$hif_mid - $core_mid}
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

proc route_changes {} {
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set layers     [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route -output_drc $drc_report {*}$layers -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -iterations 3
    detailed_route -output_drc $drc_report {*}$layers -verbose 1
  }
}

# New nets carry no wire until they are routed, so each round changes the
# roots by the timer's view of the cells alone, then routes, extracts and
# measures again.
set removed  0
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  set gap [tree_gap]
  if {abs($gap) <= $balance_step} {
    break
  }
  set early [expr {$gap > 0 ? "core_clk" : "hif_clk"}]
  set late  [expr {$gap > 0 ? "hif_clk" : "core_clk"}]
  global_route -start_incremental
  for {set step 0} {$step < 12} {incr step} {
    set left [expr {[clock_midpoint $late slow] - [clock_midpoint $early slow]}]
    if {$left <= $balance_step} {
      break
    }
    if {[remove_root_delay_cell $late]} {
      incr removed
    } else {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [get_ports $early]] \
        -buffer_name ${early}_eco_balance -net_name ${early}_eco_balance
      incr inserted
    }
  }
  puts [format "eco: round %d, %d delay cells removed and %d added in all, %.1f ps left before routing" \
    $round $removed $inserted $left]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  route_changes
  extract_wires $::spef
}
if {abs([tree_gap]) > $balance_step} {
  puts "eco: the trees are still more than $balance_step ps apart after three rounds"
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

# ---------------------------------------------------------------- finish
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
