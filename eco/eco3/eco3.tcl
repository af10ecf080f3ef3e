# ============================================================================
# eco3.tcl : ECO 3, metal-only change with release 1.2's spares
# ============================================================================

# Release 1.3 takes the sense key from short sense data and reads a new
# revision in ID. The change is the pin moves of eco/eco3/edits.txt on
# release 1.2's routed layout: no cell is added, removed, moved or
# resized and no filler is touched. Only the nets whose pins change lose
# their wires, and they are routed again on M2 to M7.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_dir/flow/eco_route.tcl
source $project_dir/$::env(ECO_WIRING_CHECK)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- start state
# every instance, fillers too, and every routed net as they stand
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set itr   [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set shapes {}
  $itr begin $wire
  while {[$itr next $shape]} {
    lappend shapes [list [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

set start_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set start_wires [$net getName] [wire_shapes $net]
  }
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_spef $::env(ECO_BASE_SPEF)
foreach sdc_file $::env(FLOW_SDC_FILES) {
  read_sdc $sdc_file
}

proc slack_summary {label} {
  puts [format "eco3: %-12s setup %7.1f ps  hold %6.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slack_summary "release 1.2"

proc sta_name {name} {
  string map {\\ ""} $name
}

# worst setup slack over a net's pins, in ps
proc net_slack {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# ---------------------------------------------------------------- edit table
source [file join [file dirname [file normalize [info script]]] edits.tcl]
lassign [read_edit_table $::env(ECO_EDITS)] pin_edits chain_edits
puts "eco3: [llength $pin_edits] pin moves, [llength $chain_edits] chain insertions"

# the slack of every net that the router may move, before the change
set start_slack {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set start_slack [$net getName] [net_slack $net]
  }
}

# ---------------------------------------------------------------- pin moves
global_route -start_incremental

lassign [apply_pin_edits $pin_edits] touched new_nets used_spares

# a used spare's pins are all on functional nets, or on its cluster's tie
# nets where the function needs a fixed level
dict for {name _} $used_spares {
  set inst [find_inst $name]
  set cluster [lindex [split $name _] 1]
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_${cluster}_tie_* [$net getName]]} {
      lappend tied "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts [format "eco3: spare %-18s %-22s tied %s" $name [[$inst getMaster] getName] [expr {$tied eq "" ? "none" : $tied}]]
}

# ---------------------------------------------------------------- scan chains
# A spare flop that joins a chain follows the flop named in the table;
# the chain gains one flop and one inversion.
set chain_entries {}
set chain_file [open $::env(ECO_CHAINS_IN)]
set chain_header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain position kind clock name]} {
    error "eco3: cannot read the chain line: $line"
  }
  lappend chain_entries [list $chain $kind $clock $name]
}
close $chain_file

foreach edit $chain_edits {
  lassign $edit flop_name after_name
  set flop  [find_inst $flop_name]
  set after [find_inst $after_name]
  set index [lsearch -exact -index 3 $chain_entries [$after getName]]
  if {$index < 0} {
    error "eco3: $after_name is in no chain"
  }
  lassign [lindex $chain_entries $index] chain kind clock
  lassign [lindex $chain_entries [expr {$index + 1}]] next_chain next_kind next_clock next_name
  if {$next_chain != $chain || $next_kind ne "flop"} {
    error "eco3: $after_name ends its chain"
  }
  set next [$block findInst $next_name]
  if {[[$flop findITerm SI] getNet] ne [[$after findITerm QN] getNet]
      || [[$next findITerm SI] getNet] ne [[$flop findITerm QN] getNet]} {
    error "eco3: the pin moves do not put $flop_name between $after_name and $next_name"
  }
  set chain_entries [linsert $chain_entries [expr {$index + 1}] [list $chain flop $clock [$flop getName]]]
  puts [format "eco3: %s in chain %d between %s and %s" $flop_name $chain [$after getName] $next_name]
}

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file $chain_header
set positions {}
set lengths   {}
foreach entry $chain_entries {
  lassign $entry chain kind clock name
  if {![dict exists $positions $chain]} {
    dict set positions $chain 0
  }
  puts $chain_file [format "%-6d %-9d %-8s %-10s %s" $chain [dict get $positions $chain] $kind $clock $name]
  dict incr positions $chain
  if {$kind eq "flop"} {
    dict incr lengths $chain
  }
}
close $chain_file

set summary_in  [open $::env(ECO_SUMMARY_IN)]
set summary_out [open $::env(ECO_SUMMARY_OUT) w]
puts $summary_out [gets $summary_in]
while {[gets $summary_in line] >= 0} {
  if {![regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d)$} $line -> chain input output recorded lockups inverted]} {
    error "eco3: cannot read the chain summary line: $line"
  }
  set flops_now [dict get $lengths $chain]
  if {$flops_now != $recorded} {
    puts [format "eco3: chain %d now %d flops, inverted %d" $chain $flops_now [expr {$flops_now % 2}]]
  }
  puts $summary_out [format "%-6d %-13s %-14s %6d %8d %d" $chain $input $output $flops_now $lockups [expr {$flops_now % 2}]]
}
close $summary_in
close $summary_out

# ---------------------------------------------------------------- routing
# The touched nets lose their wires and are routed again; every other
# wire stays, unless the router moves it to clear a spacing fault.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco3.rpt

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set drc_count 0
set drc_file [open $drc_report]
foreach line [split [read $drc_file] \n] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $drc_file
puts "eco3: router DRC violations $drc_count"

# Antenna repair would add diode cells, which a metal-only change cannot.
set wiring_faults  [wiring_faults]
set antenna_faults [check_antennas]
puts "eco3: wiring faults $wiring_faults, antenna faults $antenna_faults"

# ---------------------------------------------------------------- timing
extract_wires $::env(RESULTS_DIR)/6_1_eco3.spef
slack_summary "eco 3"

# ---------------------------------------------------------------- figures
set touched_names {}
foreach net [dict keys $touched] {
  dict set touched_names [$net getName] 1
}
set rerouted {}
dict for {name shapes} $start_wires {
  if {[dict exists $touched_names $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
    lappend rerouted $name
  }
}
proc slack_text {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}
foreach name $rerouted {
  set net [$block findNet $name]
  puts [format "eco3: neighbouring net routed again: %s, setup slack %s ps before, %s ps after" $name \
    [slack_text [dict get $start_slack $name]] [slack_text [net_slack $net]]]
}
foreach name [lsort [dict keys $touched_names]] {
  set net [$block findNet $name]
  set before [expr {[dict exists $start_slack $name] ? [dict get $start_slack $name] : ""}]
  puts [format "eco3: touched net %s, %d pins, setup slack %s ps before, %s ps after" $name \
    [llength [$net getITerms]] [slack_text $before] [slack_text [net_slack $net]]]
}

set removed 0
set resized 0
set moved   0
set added   0
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign $start location orient master
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "eco3: spares used [dict size $used_spares]"
puts "eco3: cells added $added"
puts "eco3: cells removed $removed"
puts "eco3: cells resized $resized"
puts "eco3: cells moved $moved"
puts "eco3: new nets [dict size $new_nets]"
puts "eco3: nets touched [dict size $touched_names]"
puts "eco3: neighbouring nets routed again [llength $rerouted]"
if {$added || $removed || $resized || $moved || $drc_count || $wiring_faults || $antenna_faults} {
  error "eco3: the change is not metal-only or not clean"
}

# ---------------------------------------------------------------- write
# The flow's finishing steps take 6_1_fill from here; the constraints are
# those of release 1.2.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
