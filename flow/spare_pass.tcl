# ============================================================================
# spare_pass.tcl : spare clusters near cells beyond spare reach
# ============================================================================

# Adds spare clusters at the cells that the spare reach measurement lists
# beyond the reach of some spare kind, to a routed layout that holds
# clusters already. The clusters copy the masters and tie levels of the
# layout's own first cluster of each mix. No existing cell is moved,
# removed or resized, and no existing connection changes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/eco_route.tcl
source $project_dir/eco/eco2_sites.tcl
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
  puts [format "spare_pass: %-12s setup %7.1f ps  hold %6.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slack_summary "before"

# ---------------------------------------------------------------- cluster list
set cluster_list $::env(ECO_CLUSTERS_OUT)
if {![file exists $cluster_list]} {
  error "spare_pass: no cluster list $cluster_list"
}
set listed_mix {}
set list_file [open $cluster_list]
gets $list_file
while {[gets $list_file line] >= 0} {
  if {[regexp {^(c\d+)\s+(standard|fast)\s} $line -> cluster mix]} {
    dict set listed_mix $cluster $mix
  } elseif {[string trim $line] ne ""} {
    error "spare_pass: cannot read the line '$line' of $cluster_list"
  }
}
close $list_file

# ---------------------------------------------------------------- existing clusters
# A spare is free while every input is on its own cluster's tie nets and
# every output is open.
proc spare_free {inst number} {
  set ties [list spare_c${number}_tie_hi spare_c${number}_tie_lo]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni $ties} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"
              && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set cluster_cells {}
set highest -1
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_(\w+)$} [$inst getName] -> number kind]} {
    dict lappend cluster_cells $number [list [$inst getId] $kind $inst]
    set highest [expr {max($highest, [scan $number %d])}]
  }
}
if {[dict size $cluster_cells] == 0} {
  error "spare_pass: [$block getName] holds no spare clusters"
}

# A list that differs from the layout's clusters belongs to another
# layout, or has been appended to already.
set layout_clusters [lsort [lmap number [dict keys $cluster_cells] { string cat c $number }]]
set listed_clusters [lsort [dict keys $listed_mix]]
if {$layout_clusters ne $listed_clusters} {
  set unlisted {}
  foreach cluster $layout_clusters {
    if {$cluster ni $listed_clusters} {
      lappend unlisted $cluster
    }
  }
  set absent {}
  foreach cluster $listed_clusters {
    if {$cluster ni $layout_clusters} {
      lappend absent $cluster
    }
  }
  set faults {}
  if {[llength $unlisted] > 0} {
    lappend faults "[llength $unlisted] unlisted ([lrange $unlisted 0 4])"
  }
  if {[llength $absent] > 0} {
    lappend faults "[llength $absent] absent from the layout ([lrange $absent 0 4])"
  }
  error "spare_pass: $cluster_list does not list the layout's clusters, [join $faults {, }]"
}

# The first complete, unused cluster of each mix gives that mix's tie
# cells and, in the order of their creation, its kinds with their masters
# and tie levels.
set templates {}
foreach number [lsort -dictionary [dict keys $cluster_cells]] {
  set mix [expr {[dict exists $listed_mix c$number] ? [dict get $listed_mix c$number] : ""}]
  if {$mix eq "" || [dict exists $templates $mix]} {
    continue
  }
  set ties  {}
  set kinds {}
  set usable 1
  foreach cell [lsort -integer -index 0 [dict get $cluster_cells $number]] {
    lassign $cell id kind inst
    set master [[$inst getMaster] getName]
    if {$kind in {tiehi tielo}} {
      set net_name [expr {$kind eq "tiehi" ? "spare_c${number}_tie_hi" : "spare_c${number}_tie_lo"}]
      set pin ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
          set pin [[$iterm getMTerm] getName]
        }
      }
      if {$pin eq ""} {
        set usable 0
      }
      dict set ties $kind [list $master $pin]
      continue
    }
    if {![spare_free $inst $number]} {
      set usable 0
    }
    set levels {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set levels [[$iterm getMTerm] getName] [expr {[[$iterm getNet] getName] eq "spare_c${number}_tie_hi"}]
      }
    }
    lappend kinds $kind $master $levels
  }
  if {$usable && [dict size $ties] == 2} {
    dict set templates $mix [list $ties $kinds]
    puts "spare_pass: $mix mix as cluster c$number, [expr {[llength $kinds] / 3}] kinds"
  }
}
if {![dict exists $templates standard]} {
  error "spare_pass: no complete and unused standard cluster to copy"
}
set kind_names [lmap {kind master levels} [lindex [dict get $templates standard] 1] { set kind }]
dict for {mix template} $templates {
  set mix_kinds [lmap {kind master levels} [lindex $template 1] { set kind }]
  if {[lsort $mix_kinds] ne [lsort $kind_names]} {
    error "spare_pass: the $mix cluster holds $mix_kinds, the standard one $kind_names"
  }
}

# each free spare's centre in um by kind and mix, the mix known by master
set spare_mix {}
dict for {mix template} $templates {
  foreach {kind master levels} [lindex $template 1] {
    dict set spare_mix $kind,$master $mix
  }
}
foreach kind $kind_names {
  foreach mix {standard fast} {
    set free_points($kind,$mix) {}
  }
}
dict for {number cells} $cluster_cells {
  foreach cell $cells {
    lassign $cell id kind inst
    if {$kind in {tiehi tielo} || ![spare_free $inst $number] || ![$inst isPlaced]} {
      continue
    }
    set key $kind,[[$inst getMaster] getName]
    if {![dict exists $spare_mix $key]} {
      error "spare_pass: [$inst getName] is a [[$inst getMaster] getName], a master of no cluster copied"
    }
    lassign [cell_centre $inst] x y
    lappend free_points($kind,[dict get $spare_mix $key]) [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

# ---------------------------------------------------------------- reach
# The reach rule of the specification's spare cell section, in ps, ps/um
# and um, which the measurement's listing must agree with.
set wire_cost      1.5
set fix_margin     10.0
set standard_delay 32.5
set fast_delay     20.7
set reach_cap      40.0

proc reach {slack delay} {
  if {$slack eq "inf"} {
    return $::reach_cap
  }
  expr {min($::reach_cap, ($slack - $::fix_margin - $delay) / (2 * $::wire_cost))}
}

proc nearest {x y points} {
  set best Inf
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------- misses
# The listing gives each cell's distance to the nearest free spare of each
# kind, of either mix, to 0.1 um. A kind that lies clearly within the
# standard reach is served; any other is decided as the measurement does,
# from both mixes' free spares in this layout.
set listing_name $::env(SPARE_LISTING)
set listing [open $listing_name]
if {[gets $listing header] < 0 || ![regexp {distance by kind \(([^)]*)\)} $header -> listed_kinds]} {
  error "spare_pass: $listing_name has no header naming the spare kinds"
}
if {[lsort $listed_kinds] ne [lsort $kind_names]} {
  error "spare_pass: $listing_name lists the kinds $listed_kinds, the layout's clusters hold $kind_names"
}
set listed     0
set unservable 0
set pairs      0
set misses     {}
while {[gets $listing line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6 + [llength $listed_kinds]} {
    error "spare_pass: cannot read the line '$line' of $listing_name"
  }
  set distances [lassign $fields name region x y slack fast_listed]
  foreach value [list $x $y $fast_listed {*}$distances] {
    if {![string is double -strict $value]} {
      error "spare_pass: cannot read the line '$line' of $listing_name"
    }
  }
  if {$slack ne "inf" && ![string is double -strict $slack]} {
    error "spare_pass: cannot read the line '$line' of $listing_name"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_pass: $listing_name lists $name, which [$block getName] lacks"
  }
  lassign [cell_centre $inst] cell_x cell_y
  set cell_x [expr {$cell_x / $dbu}]
  set cell_y [expr {$cell_y / $dbu}]
  if {abs($cell_x - $x) > 0.001 || abs($cell_y - $y) > 0.001} {
    error "spare_pass: $name stands at $x $y in $listing_name, elsewhere in [$block getName]"
  }
  set standard_reach [reach $slack $standard_delay]
  set fast_reach     [reach $slack $fast_delay]
  if {abs($fast_reach - $fast_listed) > 0.06} {
    error [format "spare_pass: %s reaches %.1f um by the listing and %.1f um by this script" $name $fast_listed $fast_reach]
  }
  incr listed
  if {$fast_reach < 0} {
    incr unservable
    continue
  }

  set missed 0
  foreach kind $listed_kinds distance $distances {
    if {$distance <= $standard_reach - 0.05} {
      continue
    }
    set standard [nearest $cell_x $cell_y $free_points($kind,standard)]
    set fast     [nearest $cell_x $cell_y $free_points($kind,fast)]
    set closest  [expr {min($standard, $fast)}]
    if {$closest == Inf ? $distance != Inf : abs($closest - $distance) > 0.06} {
      error [format "spare_pass: %s puts the nearest free %s %s um from %s, this layout %.1f um" \
        $listing_name $kind $distance $name $closest]
    }
    if {min($standard - $standard_reach, $fast - $fast_reach) > 0} {
      incr pairs
      set missed 1
    }
  }
  if {$missed} {
    lappend misses [list $name $cell_x $cell_y $standard_reach $fast_reach]
  }
}
close $listing
if {$listed == 0} {
  error "spare_pass: $listing_name lists no cells"
}
puts "spare_pass: $listed cells listed, $unservable no spare can serve, $pairs cell and kind pairs beyond reach in [llength $misses] cells"
if {[llength $misses] == 0} {
  error "spare_pass: no cell of $listing_name is beyond reach, so there is nothing to add"
}

# ---------------------------------------------------------------- groups
# The missed cells are binned in squares of 20 um from the core's corner.
# A square takes one cluster at the centroid of its missed cells when all
# of them reach it, standard where the standard reach allows and fast
# where only the fast one does; any other square is cut into four, down
# to 5 um. A finest square that still cannot be served takes a fast
# cluster at the centroid of its cells short of reach, which have the
# least slack, and the next measurement shows what is left.
set cluster_spread 3.0
set bin_size       20.0
set finest_size    5.0

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc centroid {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell name x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

set groups {}
proc cover {cells x_min y_min size level} {
  if {[llength $cells] == 0} {
    return
  }
  lassign [centroid $cells] target_x target_y
  set standard_ok 1
  set fast_ok     1
  set short       {}
  set standard_least 1e9
  set fast_least     1e9
  foreach cell $cells {
    lassign $cell name x y standard_reach fast_reach
    set needed [expr {abs($x - $target_x) + abs($y - $target_y) + $::cluster_spread}]
    if {$standard_reach < $needed} {
      set standard_ok 0
    }
    if {$fast_reach < $needed} {
      set fast_ok 0
      lappend short $cell
    }
    set standard_least [expr {min($standard_least, $standard_reach)}]
    set fast_least     [expr {min($fast_least, $fast_reach)}]
  }
  if {$standard_ok} {
    set mix standard
  } elseif {$fast_ok} {
    set mix fast
  } elseif {$size > $::finest_size} {
    set half [expr {$size / 2.0}]
    foreach {i j} {0 0 1 0 0 1 1 1} {
      set x_low [expr {$x_min + $i * $half}]
      set y_low [expr {$y_min + $j * $half}]
      set part {}
      foreach cell $cells {
        lassign $cell name x y
        if {($x >= $x_low || $i == 0) && ($x < $x_low + $half || $i == 1)
            && ($y >= $y_low || $j == 0) && ($y < $y_low + $half || $j == 1)} {
          lappend part $cell
        }
      }
      cover $part $x_low $y_low $half [expr {$level + 1}]
    }
    return
  } else {
    set mix fast
    lassign [centroid $short] target_x target_y
  }
  lappend ::groups [list $mix $level $target_x $target_y [llength $cells] $standard_least $fast_least]
}

set bins {}
foreach cell $misses {
  lassign $cell name x y
  set column [expr {int(floor(($x - $core_x) / $bin_size))}]
  set row    [expr {int(floor(($y - $core_y) / $bin_size))}]
  dict lappend bins "$column $row" $cell
}
# The squares of the 40 um tiles of the first clusters are level 0, so a
# 20 um square is level 1.
foreach key [lsort -dictionary [dict keys $bins]] {
  lassign $key column row
  cover [dict get $bins $key] [expr {$core_x + $column * $bin_size}] [expr {$core_y + $row * $bin_size}] $bin_size 1
}

set mixes {}
foreach group $groups {
  dict incr mixes "[lindex $group 0] level [lindex $group 1]"
}
dict for {mix count} $mixes {
  puts "spare_pass: $count $mix clusters"
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_pass: no cell $name"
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
set added_lines {}
set number [expr {$highest + 1}]
set first_cluster [format "c%03d" $number]
foreach group $groups {
  lassign $group mix level target_x target_y cell_count standard_least fast_least
  if {![dict exists $templates $mix]} {
    error "spare_pass: no complete and unused $mix cluster to copy"
  }
  lassign [dict get $templates $mix] ties kinds
  set cluster [format "c%03d" $number]
  incr number
  lappend added_lines [format "%-8s %-9s %-6d %9.2f %9.2f %6d %12.1f %12.1f" $cluster $mix $level \
    $target_x $target_y $cell_count $standard_least $fast_least]
  set target [list [expr {$target_x * $dbu}] [expr {$target_y * $dbu}]]

  # ties first, in the middle of the cluster, then the kinds in the order
  # of the copied cluster, the flop first
  lassign [dict get $ties tiehi] high_master high_pin
  lassign [dict get $ties tielo] low_master low_pin
  set tie_high [odb::dbInst_create $block [master $high_master] spare_${cluster}_tiehi]
  set tie_low  [odb::dbInst_create $block [master $low_master] spare_${cluster}_tielo]
  set high_net [odb::dbNet_create $block spare_${cluster}_tie_hi]
  set low_net  [odb::dbNet_create $block spare_${cluster}_tie_lo]
  [$tie_high findITerm $high_pin] connect $high_net
  [$tie_low findITerm $low_pin] connect $low_net
  incr fillers_removed [take_site $tie_high $high_pin $target]
  incr fillers_removed [take_site $tie_low $low_pin $target]
  lappend spare_cells $tie_high $tie_low

  foreach {kind master_name levels} $kinds {
    set inst [odb::dbInst_create $block [master $master_name] spare_${cluster}_$kind]
    incr fillers_removed [take_site $inst [dict keys $levels] $target]
    dict for {pin level} $levels {
      [$inst findITerm $pin] connect [expr {$level ? $high_net : $low_net}]
    }
    lassign [cell_centre $inst] x y
    lappend offsets [expr {(abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])) / $dbu}]
    lappend spare_cells $inst
  }
}
puts [format "spare_pass: %d clusters from %s, %d cells, spares %.2f um from their targets on average, %.2f um at most" \
  [llength $groups] $first_cluster [llength $spare_cells] \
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
puts "spare_pass: spares moved by the legalizer $legalized"

# ---------------------------------------------------------------- supplies
global_connect

# ---------------------------------------------------------------- routing
# Only the tie nets are new, and no existing wire is destroyed.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare_pass.rpt
route_changes
set drc_count 0
set drc_file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $drc_file
puts "spare_pass: router DRC violations $drc_count"

set wiring_faults  [wiring_faults]
set antenna_faults [check_antennas]
puts "spare_pass: wiring faults $wiring_faults, antenna faults $antenna_faults"

set rerouted {}
dict for {name shapes} $start_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  puts "spare_pass: existing net routed again: $name"
}
if {$drc_count > 0 || $wiring_faults > 0} {
  error "spare_pass: the router left $drc_count DRC violations and $wiring_faults wiring faults"
}

# ---------------------------------------------------------------- filler
# Each pass names its fillers after its first cluster, so that passes
# never reuse a name.
set filler_prefix reach_${first_cluster}_filler_
filler_placement -prefix $filler_prefix $::env(FILL_CELLS)
check_placement
global_connect

# ---------------------------------------------------------------- timing
extract_wires $::env(RESULTS_DIR)/6_1_spare_pass.spef
slack_summary "after"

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
  if {[string match $filler_prefix* [$inst getName]]} {
    incr fillers_added
  }
}
puts "spare_pass: clusters added [llength $groups]"
puts "spare_pass: cells added [llength $spare_cells]"
puts "spare_pass: cells removed $removed"
puts "spare_pass: cells resized $resized"
puts "spare_pass: cells moved $moved"
puts "spare_pass: new nets [expr {2 * [llength $groups]}]"
puts "spare_pass: existing nets routed again [llength $rerouted]"
puts "spare_pass: filler cells removed $fillers_removed, added $fillers_added"

if {$removed > 0 || $resized > 0 || $moved > 0} {
  error "spare_pass: existing cells changed, $removed removed, $resized resized, $moved moved"
}

# ---------------------------------------------------------------- write
# The cluster list gains the new clusters only once the layout stands.
set list_file [open $cluster_list a]
foreach line $added_lines {
  puts $list_file $line
}
close $list_file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
