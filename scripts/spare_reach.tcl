# ============================================================================
# spare_reach.tcl : nearest spare of each kind from every logic cell
# ============================================================================

set measure_name   spare_reach
set layout_def     $::env(MEASURE_DEF)
set spef_file      $::env(MEASURE_SPEF)
set sdc_file       $::env(MEASURE_SDC)
set layout_corners SS
source [file join [file dirname [info script]] layout_load.tcl]

foreach input [list $spef_file $sdc_file] {
  if {![file exists $input]} {
    measure_fail $measure_name "input $input is missing"
  }
}

# reach = (slack - margin - gate) / (2 x wire), in ps, ps/um and um; the
# gate is the NAND2 of the standard (RVT) or the fast (LVT) mix
set wire_ps_per_um 1.5
set margin_ps      10.0
set gate_ps        {R 32.5 L 20.7}
set reach_cap_um   40.0

# ---------------------------------------------------------------- spare kinds
# standard and fast master of each kind; the ties serve their cluster only
set spare_masters {
  flop  {SDFHx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_L}
  reset {NOR2x1_ASAP7_75t_R  NOR2x2_ASAP7_75t_L}
  nand2 {NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_L}
  nor2  {NOR2x1_ASAP7_75t_R  NOR2x2_ASAP7_75t_L}
  and2  {AND2x2_ASAP7_75t_R  AND2x4_ASAP7_75t_L}
  or2   {OR2x2_ASAP7_75t_R   OR2x4_ASAP7_75t_L}
  xor2  {XOR2x2_ASAP7_75t_R  XOR2x2_ASAP7_75t_L}
  nor3  {NOR3x1_ASAP7_75t_R  NOR3x1_ASAP7_75t_L}
  and5  {AND5x1_ASAP7_75t_R  AND5x1_ASAP7_75t_L}
  aoi21 {AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L}
  ao21  {AO21x1_ASAP7_75t_R  AO21x2_ASAP7_75t_L}
  inv   {INVx2_ASAP7_75t_R   INVx4_ASAP7_75t_L}
  buf   {BUFx2_ASAP7_75t_R   BUFx4_ASAP7_75t_L}
  tiehi {TIEHIx1_ASAP7_75t_R}
  tielo {TIELOx1_ASAP7_75t_R}
}
set kinds [lsearch -all -inline -not -regexp [dict keys $spare_masters] {^tie}]

# ---------------------------------------------------------------- timing
set ::clock_tree_built 1
if {[catch {read_spef -corner ss $spef_file} message]} {
  measure_fail $measure_name "cannot read $spef_file: $message"
}
if {[catch {read_sdc $sdc_file} message]} {
  measure_fail $measure_name "cannot read $sdc_file: $message"
}

# A spare's open output drives no net and has no parasitics, which is
# right; every other driver must have them, bar a few open outputs.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  measure_fail $measure_name "cannot read the parasitic annotation report"
}
set open_spares [llength [lsearch -all [split $text \n] { spare_*}]]
set bare [expr {$unannotated - $open_spares}]
set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output"]] - $open_spares}]
if {$bare > 0.01 * $drivers} {
  measure_fail $measure_name "$bare of $drivers drivers have no parasitics from $spef_file"
}

# least setup slack over each instance's pins, in ps
foreach pin [get_pins -hierarchical *] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![info exists cell_slack($inst)] || $slack < $cell_slack($inst)} {
    set cell_slack($inst) $slack
  }
}
if {[array size cell_slack] == 0} {
  measure_fail $measure_name "no pin has a finite setup slack under $sdc_file"
}

# ---------------------------------------------------------------- macros
proc box_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc centre_um {inst} {
  lassign [box_um $inst] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

set core     [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# The regfiles stand in the centre band, every other macro in the band
# on its side of the core's middle.
set files {}
set north {}
set south {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend files $inst
  } elseif {[lindex [centre_um $inst] 1] > $centre_y} {
    lappend north $inst
  } else {
    lappend south $inst
  }
}
if {[llength $files] == 0 || [llength $north] == 0 || [llength $south] == 0} {
  measure_fail $measure_name "$layout_def lacks the regfiles or a macro band"
}

set north_bottom [tcl::mathfunc::min {*}[lmap inst $north { lindex [box_um $inst] 1 }]]
set south_top    [tcl::mathfunc::max {*}[lmap inst $south { lindex [box_um $inst] 3 }]]
set port_west    [tcl::mathfunc::max {*}[lmap inst $files { lindex [box_um $inst] 2 }]]

# bank channels: the gaps between neighbouring banks of a band
proc bank_gaps {insts} {
  set banks {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match u_buffer.* [$inst getName]]} {
      lappend banks [box_um $inst]
    }
  }
  set banks [lsort -real -index 0 $banks]
  set gaps {}
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    lappend gaps [lindex $west 2] [lindex $east 0]
  }
  return $gaps
}
set north_gaps [bank_gaps $north]
set south_gaps [bank_gaps $south]
if {[llength $north_gaps] == 0 || [llength $south_gaps] == 0} {
  measure_fail $measure_name "$layout_def has no data buffer banks side by side in each band"
}

# ring corner: east of the sequencer's contexts in the south band
set contexts {}
foreach inst $south {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match u_sequencer.* [$inst getName]]} {
    lappend contexts $inst
  }
}
if {[llength $contexts] == 0} {
  measure_fail $measure_name "$layout_def has no port 1 contexts in the south band"
}
set ring_west [tcl::mathfunc::max {*}[lmap inst $contexts { lindex [box_um $inst] 2 }]]

# ---------------------------------------------------------------- regions
set regions {centre port bank ring other}
set region_names {
  centre "centre band"
  port   "port-clock logic"
  bank   "bank channels"
  ring   "ring corner"
  other  "other channels"
}

# The ring corner takes the east end of the south band. The rest east of
# the regfiles is port-clock logic, in the north band too.
proc region_of {x y} {
  global north_bottom south_top port_west ring_west north_gaps south_gaps
  if {$y <= $south_top && $x > $ring_west} {
    return ring
  }
  if {$x > $port_west} {
    return port
  }
  if {$y > $south_top && $y < $north_bottom} {
    return centre
  }
  set gaps [expr {$y >= $north_bottom ? $north_gaps : $south_gaps}]
  foreach {west east} $gaps {
    if {$x > $west && $x < $east} {
      return bank
    }
  }
  return other
}

# ---------------------------------------------------------------- cells
# Logic cells are every placed standard cell other than free spares and
# ties, used spares included; unlimited slack reaches as far as the cap.
# A spare is free while every input is on its own cluster's tie nets and
# every output is open, on no net or on a net with no other pin. A spare
# put to use keeps its name, so use is read from the connections alone.
foreach kind $kinds {
  set free_count($kind) 0
  set used_count($kind) 0
  foreach mix {R L} {
    set spare_points($kind,$mix,free) {}
    set spare_points($kind,$mix,all)  {}
  }
}
set spares 0
set used_spares {}
set names  {}
set xs     {}
set ys     {}
set slacks {}
set reaches {}
set cell_regions {}
foreach region $regions {
  set region_count($region) 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {([$master isBlock] || [$master getType] ne "CORE") && ![string match spare_* $name]} {
    continue
  }

  if {[regexp {^spare_c(\d+)_(\w+)$} $name -> tag kind]} {
    if {![dict exists $spare_masters $kind]} {
      measure_fail $measure_name "$name is of no spare kind"
    }
    set masters [dict get $spare_masters $kind]
    if {[$master getName] ni $masters} {
      measure_fail $measure_name "$name is a [$master getName], not one of $masters"
    }
    if {![$inst isPlaced]} {
      measure_fail $measure_name "$name is not placed"
    }
    if {$kind ni $kinds} {
      continue
    }
    lassign [centre_um $inst] x y
    set mix [string index [$master getName] end]
    lappend spare_points($kind,$mix,all) [list $x $y]
    incr spares

    set ties [list spare_c${tag}_tie_hi spare_c${tag}_tie_lo]
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net   [$iterm getNet]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [$net getName] ni $ties} {
          set free 0
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set free 0
      }
    }
    if {$free} {
      lappend spare_points($kind,$mix,free) [list $x $y]
      incr free_count($kind)
      continue
    }
    incr used_count($kind)
    lappend used_spares $name
  } elseif {[string match spare_* $name]} {
    measure_fail $measure_name "$name does not follow the spare naming"
  }
  if {![$inst isPlaced]} {
    continue
  }

  lassign [centre_um $inst] x y
  set region [region_of $x $y]
  incr region_count($region)
  if {[info exists cell_slack($inst)]} {
    set slack  $cell_slack($inst)
    set reach  [dict map {mix gate} $gate_ps {
      expr {min($reach_cap_um, ($slack - $margin_ps - $gate) / (2.0 * $wire_ps_per_um))}
    }]
  } else {
    set slack  inf
    set reach  [dict map {mix gate} $gate_ps { set reach_cap_um }]
  }
  lappend names $name
  lappend xs $x
  lappend ys $y
  lappend slacks $slack
  lappend reaches $reach
  lappend cell_regions $region
}
set cells [llength $names]
if {$cells == 0} {
  measure_fail $measure_name "$layout_def holds no placed logic cells"
}

# ---------------------------------------------------------------- cells by region
puts "spare_reach: $layout_def, functional mode at SS, parasitics from $spef_file"
puts [format "spare_reach: bands below %.2f and above %.2f um, port-clock logic east of %.2f um, ring corner east of %.2f um" \
  $south_top $north_bottom $port_west $ring_west]
puts [format "spare_reach: reach (slack - %.0f - %.1f or %.1f ps) / (2 x %.1f ps/um) to a standard or fast spare, at most %.0f um" \
  $margin_ps [dict get $gate_ps R] [dict get $gate_ps L] $wire_ps_per_um $reach_cap_um]
puts "Logic cells by region, with those whose slack shortens their reach and those no spare can serve:"
puts [format "  %-18s %8s %12s %12s" region cells "under cap" unservable]
foreach region $regions {
  set under_cap($region) 0
  set no_spare($region)  0
}
foreach region $cell_regions reach $reaches {
  if {[dict get $reach R] < $reach_cap_um} {
    incr under_cap($region)
  }
  if {[dict get $reach L] < 0.0} {
    incr no_spare($region)
  }
}
foreach region $regions {
  puts [format "  %-18s %8d %12d %12d" [dict get $region_names $region] $region_count($region) \
    $under_cap($region) $no_spare($region)]
}

if {$spares == 0} {
  puts "spare_reach: $layout_def holds no spare cells"
  measure_verdict $measure_name 0
}

# ---------------------------------------------------------------- nearest spares
# Manhattan distance from each cell to the nearest spare of one kind and
# mix, in um, searched in square bins ring by ring; none is infinitely far.
set bin_um 10.0

proc nearest {xs ys points} {
  global bin_um
  set bins {}
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $bin_um))}] [expr {int(floor($y / $bin_um))}]" $point
  }
  set distances {}
  foreach x $xs y $ys {
    set best Inf
    if {[llength $points] > 0} {
      set column [expr {int(floor($x / $bin_um))}]
      set row    [expr {int(floor($y / $bin_um))}]
      for {set ring 0} {$ring < 100 && ($best == Inf || ($ring - 1) * $bin_um <= $best)} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
          for {set j -$ring} {$j <= $ring} {incr j} {
            set key "[expr {$column + $i}] [expr {$row + $j}]"
            if {max(abs($i), abs($j)) != $ring || ![dict exists $bins $key]} {
              continue
            }
            foreach point [dict get $bins $key] {
              lassign $point sx sy
              set distance [expr {abs($x - $sx) + abs($y - $sy)}]
              if {$distance < $best} {
                set best $distance
              }
            }
          }
        }
      }
    }
    lappend distances $best
  }
  return $distances
}

# Distances to all spares, the used ones counted as free, are needed only
# for the kinds of which a spare is used.
foreach kind $kinds {
  foreach mix {R L} {
    set distances($kind,$mix) [nearest $xs $ys $spare_points($kind,$mix,free)]
    if {$used_count($kind) > 0} {
      set distances_all($kind,$mix) [nearest $xs $ys $spare_points($kind,$mix,all)]
    }
  }
}

# ---------------------------------------------------------------- earlier slack
# MEASURE_BASE_REACH names the listing of this measurement on the layout
# that a metal-only change started from. A cell that misses now, but
# would be served by today's free spares at its slack in that listing,
# lost reach to the slack that the change took, and is listed apart.
set base_slack {}
if {[info exists ::env(MEASURE_BASE_REACH)] && $::env(MEASURE_BASE_REACH) ne ""} {
  set base_path $::env(MEASURE_BASE_REACH)
  if {![file exists $base_path]} {
    measure_fail $measure_name "the earlier listing $base_path is missing"
  }
  set base_file [open $base_path]
  while {[gets $base_file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] < 6 || ![string is double -strict [lindex $line 4]]} {
      measure_fail $measure_name "cannot read the earlier listing line: $line"
    }
    dict set base_slack [lindex $line 0] [lindex $line 4]
  }
  close $base_file
  if {[dict size $base_slack] == 0} {
    measure_fail $measure_name "the earlier listing $base_path holds no cell"
  }
}

# ---------------------------------------------------------------- misses
# A cell is served by a kind when a free standard spare of it lies within
# the standard reach or a free fast one within the fast reach. A cell that
# misses is listed under the kind with the largest shortfall. A kind that
# a used spare served, counted as free, is excepted: the change took the
# cell's last spare of that kind, and the cell is listed apart.
foreach region $regions {
  foreach kind $kinds {
    set farthest($region,$kind) 0.0
  }
}
set misses {}
set excepted {}
set shrunk {}
set unservable 0
for {set index 0} {$index < $cells} {incr index} {
  set region [lindex $cell_regions $index]
  set reach  [lindex $reaches $index]
  set worst_kind ""
  set shortfall 0.0
  foreach kind $kinds {
    set standard [lindex $distances($kind,R) $index]
    set fast     [lindex $distances($kind,L) $index]
    set distance [expr {min($standard, $fast)}]
    if {$distance > $farthest($region,$kind)} {
      set farthest($region,$kind) $distance
    }
    set short [expr {min($standard - [dict get $reach R], $fast - [dict get $reach L])}]
    if {[dict get $reach L] < 0.0 || $short <= 0.0} {
      continue
    }
    if {$used_count($kind) > 0} {
      set short_all [expr {min([lindex $distances_all($kind,R) $index] - [dict get $reach R],
                               [lindex $distances_all($kind,L) $index] - [dict get $reach L])}]
      if {$short_all <= 0.0} {
        lappend excepted [list $index $kind]
        continue
      }
    }
    set name [lindex $names $index]
    if {[dict exists $base_slack $name] && [dict get $base_slack $name] > [lindex $slacks $index]} {
      set before [dict get $base_slack $name]
      set short_before [expr {min($standard - min($reach_cap_um, ($before - $margin_ps - [dict get $gate_ps R]) / (2.0 * $wire_ps_per_um)),
                                  $fast - min($reach_cap_um, ($before - $margin_ps - [dict get $gate_ps L]) / (2.0 * $wire_ps_per_um)))}]
      if {$short_before <= 0.0} {
        lappend shrunk [list $index $kind $before]
        continue
      }
    }
    if {$short > $shortfall} {
      set shortfall  $short
      set worst_kind $kind
    }
  }
  if {[dict get $reach L] < 0.0} {
    incr unservable
  } elseif {$worst_kind ne ""} {
    lappend misses [list $shortfall $index $worst_kind]
  }
}

# ---------------------------------------------------------------- report
set spare_counts [lmap kind $kinds { expr {$free_count($kind) + $used_count($kind)} }]
puts "spare_reach: [tcl::mathop::+ {*}$spare_counts] spares, [join [lmap kind $kinds count $spare_counts { format {%d %s} $count $kind }] {, }]"
set free_total [tcl::mathop::+ {*}[lmap kind $kinds { set free_count($kind) }]]
puts "spare_reach: $free_total free, [llength $used_spares] used and counted as logic cells"
puts "Spares free and used by kind:"
puts [format "  %-18s%s" spares [join [lmap kind $kinds { format %7s $kind }] ""]]
puts [format "  %-18s%s" free [join [lmap kind $kinds { format %7d $free_count($kind) }] ""]]
puts [format "  %-18s%s" used [join [lmap kind $kinds { format %7d $used_count($kind) }] ""]]
puts "Largest distance from a logic cell to the nearest free spare of each kind, in um:"
puts [format "  %-18s%s" region [join [lmap kind $kinds { format %7s $kind }] ""]]
foreach region $regions {
  if {$region_count($region) == 0} {
    puts [format "  %-18s%s" [dict get $region_names $region] [join [lmap kind $kinds { format %7s - }] ""]]
    continue
  }
  puts [format "  %-18s%s" [dict get $region_names $region] \
    [join [lmap kind $kinds { format %7.1f $farthest($region,$kind) }] ""]]
}

set servable [expr {$cells - $unservable}]
puts [format "spare_reach: %d of %d servable cells have a spare kind beyond their reach, %d cells no spare can serve" \
  [llength $misses] $servable $unservable]
if {[llength $misses] > 0} {
  puts "The ten largest shortfalls, in ps and um:"
  puts [format "  %-60s %-18s %8s %8s %8s %-6s %8s %8s" cell region slack standard fast kind standard fast]
  foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 9] {
    lassign $miss shortfall index kind
    set slack [lindex $slacks $index]
    puts [format "  %-60s %-18s %8s %8.1f %8.1f %-6s %8.1f %8.1f" [lindex $names $index] \
      [dict get $region_names [lindex $cell_regions $index]] \
      [expr {$slack eq "inf" ? "inf" : [format %.1f $slack]}] [dict get [lindex $reaches $index] R] \
      [dict get [lindex $reaches $index] L] $kind [lindex $distances($kind,R) $index] [lindex $distances($kind,L) $index]]
  }
}

# cells that lost their last spare of a kind within reach to the change
set excepted_cells [llength [lsort -unique [lmap pair $excepted { lindex $pair 0 }]]]
puts "spare_reach: $excepted_cells cells lost their last spare of a kind within reach to the used spares, [llength $excepted] cell and kind pairs, which do not fail"
if {[llength $excepted] > 0} {
  puts "Each such cell and kind, with the distance to the nearest free spare of the kind and the cell's reach, in um:"
  puts [format "  %-60s %-6s %8s %8s %8s %8s" cell kind standard fast "reach R" "reach L"]
  foreach pair [lsort -index 0 -integer $excepted] {
    lassign $pair index kind
    set reach [lindex $reaches $index]
    puts [format "  %-60s %-6s %8.1f %8.1f %8.1f %8.1f" [lindex $names $index] $kind \
      [lindex $distances($kind,R) $index] [lindex $distances($kind,L) $index] [dict get $reach R] [dict get $reach L]]
  }
}

# cells whose reach shrank with the slack that the change took
if {[dict size $base_slack] > 0} {
  set shrunk_cells [llength [lsort -unique [lmap entry $shrunk { lindex $entry 0 }]]]
  puts "spare_reach: $shrunk_cells cells lost reach to the slack that the change took, [llength $shrunk] cell and kind pairs, which do not fail"
  if {[llength $shrunk] > 0} {
    puts "Each such cell and kind, with its slack before and after in ps and the distance to the nearest free spare of the kind in um:"
    puts [format "  %-60s %-6s %8s %8s %8s %8s" cell kind before after standard fast]
    foreach entry [lsort -index 0 -integer $shrunk] {
      lassign $entry index kind before
      puts [format "  %-60s %-6s %8.1f %8.1f %8.1f %8.1f" [lindex $names $index] $kind $before [lindex $slacks $index] \
        [lindex $distances($kind,R) $index] [lindex $distances($kind,L) $index]]
    }
  }
}

# one line a cell for the placement of clusters
if {[info exists ::env(MEASURE_WORK)]} {
  file mkdir $::env(MEASURE_WORK)
  set listing [open [file join $::env(MEASURE_WORK) spare_reach.txt] w]
  puts $listing "# spare_reach.tcl on $layout_def: cell region x y slack reach, then distance by kind ([join $kinds { }])"
  for {set index 0} {$index < $cells} {incr index} {
    puts $listing [format "%s %s %.3f %.3f %s %.1f %s" [lindex $names $index] [lindex $cell_regions $index] \
      [lindex $xs $index] [lindex $ys $index] [lindex $slacks $index] [dict get [lindex $reaches $index] L] \
      [join [lmap kind $kinds { format %.1f [expr {min([lindex $distances($kind,R) $index], [lindex $distances($kind,L) $index])}] }] { }]]
  }
  close $listing
}

measure_verdict $measure_name [expr {[llength $misses] == 0}]
