# ============================================================================
# eco4.tcl : ECO 4, metal-only change with the spares ECO 3 left
# ============================================================================

# Release 1.4 reports a status byte of 0 in every completion whose code
# is not TARGET and reads a new revision in ID. The change is the pin
# moves of eco/eco4/edits.txt on release 1.3's routed layout: no cell is
# added, removed, moved or resized and no filler is touched. Only the nets
# whose pins change lose their wires, and they are routed again on M2 to
# M7. No flop joins a clock or a scan chain, so the chain records stay
# release 1.3's.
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
  puts [format "eco4: %-12s setup %7.1f ps  hold %6.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slack_summary "release 1.3"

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
if {[llength $chain_edits] > 0} {
  error "eco4: the edit table puts a flop into a chain, which ECO 4 does not plan"
}
puts "eco4: [llength $pin_edits] pin moves"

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
  puts [format "eco4: spare %-18s %-22s tied %s" $name [[$inst getMaster] getName] [expr {$tied eq "" ? "none" : $tied}]]
}

# ---------------------------------------------------------------- routing
# The touched nets lose their wires and are routed again; every other
# wire stays, unless the router moves it to clear a spacing fault.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco4.rpt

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
puts "eco4: router DRC violations $drc_count"

# Antenna repair would add diode cells, which a metal-only change cannot.
set wiring_faults  [wiring_faults]
set antenna_faults [check_antennas]
puts "eco4: wiring faults $wiring_faults, antenna faults $antenna_faults"

# ---------------------------------------------------------------- timing
extract_wires $::env(RESULTS_DIR)/6_1_eco4.spef
slack_summary "eco 4"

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
  puts [format "eco4: neighbouring net routed again: %s, setup slack %s ps before, %s ps after" $name \
    [slack_text [dict get $start_slack $name]] [slack_text [net_slack $net]]]
}
foreach name [lsort [dict keys $touched_names]] {
  set net [$block findNet $name]
  set before [expr {[dict exists $start_slack $name] ? [dict get $start_slack $name] : ""}]
  puts [format "eco4: touched net %s, %d pins, setup slack %s ps before, %s ps after" $name \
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
puts "eco4: spares used [dict size $used_spares]"
puts "eco4: cells added $added"
puts "eco4: cells removed $removed"
puts "eco4: cells resized $resized"
puts "eco4: cells moved $moved"
puts "eco4: new nets [dict size $new_nets]"
puts "eco4: nets touched [dict size $touched_names]"
puts "eco4: neighbouring nets routed again [llength $rerouted]"
if {$added || $removed || $resized || $moved || $drc_count || $wiring_faults || $antenna_faults} {
  error "eco4: the change is not metal-only or not clean"
}

# ---------------------------------------------------------------- write
# The flow's finishing steps take 6_1_fill from here; the constraints are
# those of release 1.3.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
