# ============================================================================
# eco2.tcl : spare cell clusters on a routed layout
# ============================================================================

# Adds clusters of spare cells to a routed layout, so that a later change
# can be made in metal alone. Each spare's
# inputs are held by its cluster's tie cells and its outputs stay open.
# No existing cell is moved, removed or resized, and no existing
# connection changes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/eco_route.tcl
source [file join [file dirname [file normalize [info script]]] eco2_sites.tcl]
source $project_dir/$::env(ECO_WIRING_CHECK)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- start state
# every cell and every routed net as they stand, to count at the end what
# was moved, changed or routed again
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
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
  puts [format "eco2: %-12s setup %7.1f ps  hold %6.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slack_summary "routed"

# ---------------------------------------------------------------- reach
# A metal-only fix that takes a spare D away adds up to 2 D of wire to its
# path, at 1.5 ps a micron, and the spare's own delay. A cell with setup
# slack S can therefore use a spare within (S - margin - delay) / 3 um.
# The margin covers the difference between the flow's timing and
# sign-off's; the delays are the worst arcs of each mix's NAND2 at SS,
# 30 ps input slew and 2 fF. Reach is not asked beyond the coarse pitch.
set wire_cost      1.5
set fix_margin     10.0
set standard_delay 32.5
set fast_delay     20.7
set reach_cap      40.0

proc sta_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc logic_cell {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]}
}

# worst setup slack over the cell's pins, in ps; empty when no path
proc cell_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[sta_name $inst]/[[$iterm getMTerm] getName]"]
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

proc reach {slack delay} {
  if {$slack eq ""} {
    return $::reach_cap
  }
  expr {min($::reach_cap, ($slack - $::fix_margin - $delay) / (2 * $::wire_cost))}
}

# ---------------------------------------------------------------- grid
# The core is cut into tiles of at most 40 um. A square whose cells all
# keep their reach to the middle of their bounding box takes one cluster
# there; any other is cut into four, down to a quarter of a tile. A square
# takes a standard cluster where its cells reach one, and a fast cluster
# where only the fast mix's shorter delay lets them. Squares without logic
# take none.
set core    [$block getCoreArea]
set core_x  [$core xMin]
set core_y  [$core yMin]
set columns [expr {int(ceil(([$core xMax] - $core_x) / ($reach_cap * $dbu)))}]
set rows    [expr {int(ceil(([$core yMax] - $core_y) / ($reach_cap * $dbu)))}]
set tile_w  [expr {double([$core xMax] - $core_x) / $columns}]
set tile_h  [expr {double([$core yMax] - $core_y) / $rows}]

# A cluster spreads about 3 um around its target.
set cluster_spread 3.0
set finest_level   2
set bins_per_tile  [expr {1 << $finest_level}]

# logic cells in bins of the finest squares
set bins {}
set logic_count 0
set unserved    0
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  lassign [cell_centre $inst] x y
  set column [expr {min($bins_per_tile * $columns - 1, int(($x - $core_x) / ($tile_w / $bins_per_tile)))}]
  set row    [expr {min($bins_per_tile * $rows - 1, int(($y - $core_y) / ($tile_h / $bins_per_tile)))}]
  set slack  [cell_slack $inst]
  set standard_reach [reach $slack $standard_delay]
  set fast_reach     [reach $slack $fast_delay]
  if {$fast_reach < 0} {
    incr unserved
  }
  dict lappend bins "$column $row" [list $x $y $standard_reach $fast_reach]
  incr logic_count
}
puts "eco2: $logic_count logic cells, $unserved with too little slack for any spare"

# one square: column and row of its lower-left finest bin, its size in bins
proc square_cells {column row size} {
  set cells {}
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j < $size} {incr j} {
      set key "[expr {$column + $i}] [expr {$row + $j}]"
      if {[dict exists $::bins $key]} {
        lappend cells {*}[dict get $::bins $key]
      }
    }
  }
  return $cells
}

set squares {}
proc cover {column row level} {
  set size  [expr {$::bins_per_tile >> $level}]
  set cells [square_cells $column $row $size]
  if {[llength $cells] == 0} {
    return
  }
  set standard_least 1e9
  set fast_least     1e9
  set x_min 1e30
  set x_max -1e30
  set y_min 1e30
  set y_max -1e30
  foreach cell $cells {
    lassign $cell x y standard_reach fast_reach
    set standard_least [expr {min($standard_least, $standard_reach)}]
    set fast_least     [expr {min($fast_least, $fast_reach)}]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set needed [expr {(($x_max - $x_min) + ($y_max - $y_min)) / 2 / $::dbu + $::cluster_spread}]
  if {$standard_least >= $needed} {
    set mix standard
  } elseif {$fast_least >= $needed} {
    set mix fast
  } elseif {$level < $::finest_level} {
    set half [expr {$size / 2}]
    foreach {i j} {0 0 1 0 0 1 1 1} {
      cover [expr {$column + $i * $half}] [expr {$row + $j * $half}] [expr {$level + 1}]
    }
    return
  } else {
    # A square that no cluster can serve whole keeps its cluster at the
    # middle of the cells that are short of reach, which have the least
    # slack, so that they are served first.
    set mix fast
    set x_min 1e30
    set x_max -1e30
    set y_min 1e30
    set y_max -1e30
    foreach cell $cells {
      lassign $cell x y standard_reach fast_reach
      if {$fast_reach < $needed} {
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
      }
    }
  }
  set target [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  lappend ::squares [list $mix $level $target [llength $cells] $standard_least $fast_least]
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    cover [expr {$bins_per_tile * $column}] [expr {$bins_per_tile * $row}] 0
  }
}

# ---------------------------------------------------------------- mix
# Kind, standard master, fast master and each input's tie level, chosen
# for the least leakage at SS; the flop's level holds whatever state it
# woke in at the lesser of its two leakages.
set mix_table {
  flop   SDFHx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_L  {CLK 1 D 1 SE 0 SI 0}
  reset  NOR2x1_ASAP7_75t_R  NOR2x2_ASAP7_75t_L  {A 1 B 1}
  nand2  NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_L {A 0 B 0}
  nor2   NOR2x1_ASAP7_75t_R  NOR2x2_ASAP7_75t_L  {A 1 B 1}
  and2   AND2x2_ASAP7_75t_R  AND2x4_ASAP7_75t_L  {A 0 B 0}
  or2    OR2x2_ASAP7_75t_R   OR2x4_ASAP7_75t_L   {A 1 B 1}
  xor2   XOR2x2_ASAP7_75t_R  XOR2x2_ASAP7_75t_L  {A 0 B 0}
  nor3   NOR3x1_ASAP7_75t_R  NOR3x1_ASAP7_75t_L  {A 1 B 1 C 1}
  and5   AND5x1_ASAP7_75t_R  AND5x1_ASAP7_75t_L  {A 0 B 0 C 0 D 0 E 0}
  aoi21  AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L {A1 0 A2 0 B 0}
  ao21   AO21x1_ASAP7_75t_R  AO21x2_ASAP7_75t_L  {A1 1 A2 1 B 1}
  inv    INVx2_ASAP7_75t_R   INVx4_ASAP7_75t_L   {A 0}
  buf    BUFx2_ASAP7_75t_R   BUFx4_ASAP7_75t_L   {A 1}
}

# The fast AOI21 leaks least with its inputs high.
set fast_ties {aoi21 {A1 1 A2 1 B 1}}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco2: no cell $name"
  }
  return $master
}

# ---------------------------------------------------------------- routing session
global_route -start_incremental

# ---------------------------------------------------------------- clusters
index_rows
index_m2

set spare_cells {}
set fillers_removed 0
set offsets {}
set cluster_file [open $::env(ECO_CLUSTERS_OUT) w]
puts $cluster_file [format "%-8s %-9s %-6s %9s %9s %6s %12s %12s" \
  cluster mix level x_um y_um cells standard_um fast_um]

set number 0
foreach square $squares {
  lassign $square mix level target cell_count standard_least fast_least
  set cluster [format "c%03d" $number]
  incr number
  lassign $target target_x target_y
  puts $cluster_file [format "%-8s %-9s %-6d %9.2f %9.2f %6d %12.1f %12.1f" $cluster $mix $level \
    [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] $cell_count $standard_least $fast_least]

  # ties first, in the middle of the cluster, then the flop, being the widest
  set tie_high [odb::dbInst_create $block [master TIEHIx1_ASAP7_75t_R] spare_${cluster}_tiehi]
  set tie_low  [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_R] spare_${cluster}_tielo]
  set high_net [odb::dbNet_create $block spare_${cluster}_tie_hi]
  set low_net  [odb::dbNet_create $block spare_${cluster}_tie_lo]
  [$tie_high findITerm H] connect $high_net
  [$tie_low findITerm L] connect $low_net
  incr fillers_removed [take_site $tie_high H $target]
  incr fillers_removed [take_site $tie_low L $target]
  lappend spare_cells $tie_high $tie_low

  foreach {kind standard fast ties} $mix_table {
    if {$mix eq "fast" && [dict exists $fast_ties $kind]} {
      set ties [dict get $fast_ties $kind]
    }
    set inst [odb::dbInst_create $block [master [expr {$mix eq "fast" ? $fast : $standard}]] spare_${cluster}_$kind]
    incr fillers_removed [take_site $inst [dict keys $ties] $target]
    dict for {pin level} $ties {
      [$inst findITerm $pin] connect [expr {$level ? $high_net : $low_net}]
    }
    lassign [cell_centre $inst] x y
    lappend offsets [expr {(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
    lappend spare_cells $inst
  }
}
close $cluster_file

set mixes {}
foreach square $squares {
  dict incr mixes "[lindex $square 0] level [lindex $square 1]"
}
dict for {mix count} $mixes {
  puts "eco2: $count $mix clusters"
}
puts [format "eco2: %d clusters, %d cells, spares %.2f um from their targets on average, %.2f um at most" \
  [llength $squares] [llength $spare_cells] \
  [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]

# ---------------------------------------------------------------- legalizing
# The spares sit on the site grid already; every other cell is locked
# while the legalizer checks them.
set new_cells {}
foreach inst $spare_cells {
  dict set new_cells $inst [list [$inst getLocation] [$inst getOrient]]
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set legalized 0
dict for {inst place} $new_cells {
  if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    incr legalized
  }
}
puts "eco2: spares moved by the legalizer $legalized"

# ---------------------------------------------------------------- supplies
global_connect

# ---------------------------------------------------------------- routing
# Only the tie nets are new, and no existing wire is destroyed.
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend tie_nets $net
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
route_changes
set drc_count 0
set drc_file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $drc_file
puts "eco2: router DRC violations $drc_count"

set wiring_faults  [wiring_faults]
set antenna_faults [check_antennas]
puts "eco2: wiring faults $wiring_faults, antenna faults $antenna_faults"

# existing nets whose wires the router changed
set rerouted {}
dict for {name shapes} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
    lappend rerouted $name
  }
}
# each with the spare nearest its wires, as a hint to the cause
proc box_distance {box x y} {
  expr {(max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax]))
        / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
foreach name $rerouted {
  set box  [[[$block findNet $name] getWire] getBBox]
  set best ""
  set best_distance 1e30
  foreach inst $spare_cells {
    lassign [cell_centre $inst] x y
    set d [box_distance $box $x $y]
    if {$d < $best_distance} {
      set best [$inst getName]
      set best_distance $d
    }
  }
  puts [format "eco2: existing net routed again: %s, nearest spare %s %.1f um from its wires" $name $best $best_distance]
}

# ---------------------------------------------------------------- filler
filler_placement -prefix eco2_filler_ $::env(FILL_CELLS)
check_placement
global_connect

# ---------------------------------------------------------------- timing
extract_wires $::env(RESULTS_DIR)/6_1_eco2.spef
slack_summary "with spares"

# ---------------------------------------------------------------- figures
set removed 0
set resized 0
set moved   0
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
set fillers_added 0
foreach inst [$block getInsts] {
  if {[string match eco2_filler_* [$inst getName]]} {
    incr fillers_added
  }
}
set area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "eco2: cells added [llength $spare_cells]"
puts [format "eco2: spare area %.2f um2" $area]
puts "eco2: cells removed $removed"
puts "eco2: cells resized $resized"
puts "eco2: cells moved $moved"
puts "eco2: new nets [llength $tie_nets]"
puts "eco2: existing nets routed again [llength $rerouted]"
puts "eco2: filler cells removed $fillers_removed, added $fillers_added"

# ---------------------------------------------------------------- write
# The flow's finishing steps take 6_1_fill from here; the constraints are
# those of the layout read.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
