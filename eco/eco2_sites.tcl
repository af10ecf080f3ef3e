# ============================================================================
# eco2_sites.tcl : free sites with open pin access on a routed layout
# ============================================================================

# A spare takes a run of filler sites near its cluster's target. A site is
# taken only where every pin that the ECO connects can reach an M2 track
# that no existing wire or via covers, so that routing the new nets need
# not move an existing route.

# ---------------------------------------------------------------- geometry
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {inst_a inst_b} {
  lassign [cell_centre $inst_a] ax ay
  lassign [cell_centre $inst_b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ---------------------------------------------------------------- M2 obstacles
# Every M2 wire and every via with metal on M2, of signal and clock nets,
# as x intervals on each M2 track that it covers.
proc index_m2 {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m2    [$tech findLayer M2]
  set grid  [$block findTrackGrid $m2]
  set ::m2_tracks [lsort -integer -unique [$grid getGridY]]
  set ::m2_pitch  [$m2 getPitch]
  set ::m2_used   {}
  set itr   [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getBottomLayer] getName] ni {M1 M2})} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      foreach y [tracks_in [$shape yMin] [$shape yMax]] {
        dict lappend ::m2_used $y [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

# M2 tracks between two heights
proc tracks_in {y_min y_max} {
  set first [lsearch -integer -sorted -bisect $::m2_tracks $y_min]
  if {$first < 0 || [lindex $::m2_tracks $first] < $y_min} {
    incr first
  }
  set tracks {}
  for {set index $first} {$index < [llength $::m2_tracks]} {incr index} {
    set y [lindex $::m2_tracks $index]
    if {$y > $y_max} {
      break
    }
    lappend tracks $y
  }
  return $tracks
}

# whether the M2 track at Y is free between two x coordinates
proc track_free {y left right} {
  if {[dict exists $::m2_used $y]} {
    foreach span [dict get $::m2_used $y] {
      lassign $span used_left used_right
      if {$used_left < $right && $used_right > $left} {
        return 0
      }
    }
  }
  return 1
}

# A pin is open when one M2 track over it is free for SPAN track pitches
# either side of its metal, and the tracks next to that one for SPAN - 1,
# so that the via and its landing need no room from a neighbour.
proc pin_open {box span} {
  set pitch $::m2_pitch
  set left  [$box xMin]
  set right [$box xMax]
  foreach y [tracks_in [$box yMin] [$box yMax]] {
    set index [lsearch -integer -sorted -exact $::m2_tracks $y]
    set free  [track_free $y [expr {$left - $span * $pitch}] [expr {$right + $span * $pitch}]]
    for {set step 1} {$free && $step < $span} {incr step} {
      foreach neighbour [list [lindex $::m2_tracks [expr {$index - $step}]] [lindex $::m2_tracks [expr {$index + $step}]]] {
        if {$neighbour ne "" && ![track_free $neighbour [expr {$left - ($span - $step) * $pitch}] [expr {$right + ($span - $step) * $pitch}]]} {
          set free 0
        }
      }
    }
    if {$free} {
      return 1
    }
  }
  return 0
}

# the pins of INST that the ECO will connect, at its present place
proc access_open {inst pins} {
  foreach pin $pins {
    if {![pin_open [[$inst findITerm $pin] getBBox] 2]} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------- row contents
proc add_item {box inst} {
  if {[$box yMax] - [$box yMin] == $::row_height} {
    if {[dict exists $::row_items [$box yMin]]} {
      dict lappend ::row_items [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return
  }
  foreach y $::row_ys {
    if {$y + $::row_height > [$box yMin] && $y < [$box yMax]} {
      dict lappend ::row_items $y [list [$box xMin] [$box xMax] $inst]
    }
  }
}

# For each row height: the row segments, their orientation, and every
# cell, macro and blockage over them as {x_min x_max instance}, where the
# instance of a blockage is empty.
proc index_rows {} {
  set block [ord::get_db_block]
  set ::row_segments {}
  set ::row_orient   {}
  set ::row_items    {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set ::row_orient [$box yMin] [$row getOrient]
    dict set ::row_items  [$box yMin] {}
  }
  set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::row_ys     [lsort -integer [dict keys $::row_segments]]
  set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      add_item [$inst getBBox] $inst
    }
  }
  foreach blockage [$block getBlockages] {
    add_item [$blockage getBBox] ""
  }
  dict for {y items} $::row_items {
    dict set ::row_items $y [lsort -integer -index 0 $items]
  }
}

# Runs of free sites in one row segment: each run is a list of pieces
# {x_min x_max filler}, the filler empty for an empty gap.
proc free_runs {y x_min x_max} {
  set runs {}
  set run  {}
  set edge $x_min
  foreach item [dict get $::row_items $y] {
    lassign $item left right inst
    if {$right <= $x_min || $left >= $x_max} {
      continue
    }
    if {$left > $edge} {
      lappend run [list $edge $left ""]
    }
    if {$inst ne "" && [[$inst getMaster] isFiller]} {
      lappend run [list $left $right $inst]
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run {}
    }
    set edge [expr {max($edge, $right)}]
  }
  if {$edge < $x_max} {
    lappend run [list $edge $x_max ""]
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# ---------------------------------------------------------------- site search
# Every site of a free run is tried, nearest the target first, and the
# first whose connected pins are all open is taken. Cost in microns is the
# distance from the target.
proc best_site {inst pins target window} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  lassign $target target_x target_y
  set reach [expr {$window * $dbu}]
  set candidates {}
  foreach y $::row_ys {
    if {abs($y + $::row_height / 2.0 - $target_y) > $reach} {
      continue
    }
    foreach segment [dict get $::row_segments $y] {
      lassign $segment x_min x_max
      if {$x_max < $target_x - $reach || $x_min > $target_x + $reach} {
        continue
      }
      foreach run [free_runs $y $x_min $x_max] {
        set run_left  [lindex $run 0 0]
        set run_right [lindex $run end 1]
        for {set start $run_left} {$start + $width <= $run_right} {incr start $::site_width} {
          set cost [expr {(abs($start + $width / 2.0 - $target_x) + abs($y + $::row_height / 2.0 - $target_y)) / $dbu}]
          if {$cost <= $window} {
            lappend candidates [list $cost $y $start $run]
          }
        }
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost y start run
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $start $y
    if {[access_open $inst $pins]} {
      set pieces {}
      foreach piece $run {
        if {[lindex $piece 1] > $start && [lindex $piece 0] < $start + $width} {
          lappend pieces $piece
        }
      }
      return [list $y $start $pieces]
    }
  }
  return ""
}

# The pins of a placed spare hold their M2 track over them, so that the
# next spare needs access of its own.
proc hold_access {inst pins} {
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    foreach y [tracks_in [$box yMin] [$box yMax]] {
      dict lappend ::m2_used $y [list [expr {[$box xMin] - $::m2_pitch}] [expr {[$box xMax] + $::m2_pitch}]]
    }
  }
}

# Places the cell, removes the fillers under it and returns their count.
proc take_site {inst pins target} {
  set site ""
  for {set window 2.0} {$site eq "" && $window <= 32.0} {set window [expr {$window * 2}]} {
    set site [best_site $inst $pins $target $window]
  }
  if {$site eq ""} {
    error "eco2: no free sites with open pins for [$inst getName]"
  }
  lassign $site y start pieces
  set removed {}
  foreach piece $pieces {
    set filler [lindex $piece 2]
    if {$filler ne ""} {
      dict set removed $filler 1
      odb::dbInst_destroy $filler
    }
  }
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED

  set width [[$inst getMaster] getWidth]
  set items {}
  foreach item [dict get $::row_items $y] {
    if {![dict exists $removed [lindex $item 2]]} {
      lappend items $item
    }
  }
  lappend items [list $start [expr {$start + $width}] $inst]
  dict set ::row_items $y [lsort -integer -index 0 $items]
  hold_access $inst $pins
  return [dict size $removed]
}
