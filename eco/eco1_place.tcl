# ============================================================================
# eco1_place.tcl : placement of new cells in filler sites of a routed layout
# ============================================================================

# A new cell's place is the mean of the cells that its nets join, found by
# relaxation over the new cells with every existing cell held. It then
# takes the nearest run of filler sites that it fits; a run that the cell
# fills exactly is preferred, so that few gaps are left to fill again.

# ---------------------------------------------------------------- targets
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {inst_a inst_b} {
  lassign [cell_centre $inst_a] ax ay
  lassign [cell_centre $inst_b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the cell nearest to INST among CANDIDATES
proc nearest {inst candidates} {
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    set d [distance $inst $candidate]
    if {$d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  return $best
}

proc new_net {net} {
  string match eco1_* [$net getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cells that pull on a new cell: every other cell on its new nets, and
# the driver of each existing net that it reads, ten times over, so that
# a new load sits near the existing driver and adds little wire to paths
# that were timed in release 1.0. Supplies, clocks and scan nets are
# joined after placement and pull on nothing.
set driver_weight 10

proc pulling_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[new_net $net]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend cells [$other getInst]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [net_driver $net]
      if {$driver ne ""} {
        lappend cells {*}[lrepeat $::driver_weight $driver]
      }
    }
  }
  return $cells
}

proc place_targets {cells} {
  set new {}
  foreach inst $cells {
    dict set new $inst 1
  }
  set pulls   {}
  set targets {}
  set all_x   0.0
  set all_y   0.0
  set fixed_count 0
  foreach inst $cells {
    set pulling [pulling_cells $inst]
    dict set pulls $inst $pulling
    foreach other $pulling {
      if {![dict exists $new $other]} {
        lassign [cell_centre $other] x y
        set all_x [expr {$all_x + $x}]
        set all_y [expr {$all_y + $y}]
        incr fixed_count
      }
    }
  }
  foreach inst $cells {
    dict set targets $inst [list [expr {$all_x / $fixed_count}] [expr {$all_y / $fixed_count}]]
  }
  for {set round 0} {$round < 60} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $pulls $inst] {
        if {[dict exists $new $other]} {
          lassign [dict get $targets $other] x y
        } else {
          lassign [cell_centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count > 0} {
        dict set targets $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  return $targets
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

# ---------------------------------------------------------------- legalizing
# Cost in microns: distance from the target, plus a fixed amount when the
# cell leaves part of a filler or gap to be filled again.
set gap_penalty 1.5

proc best_site {inst target window} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [[$inst getMaster] getWidth]
  lassign $target target_x target_y
  set reach  [expr {$window * $dbu}]
  set best   ""
  set best_cost 1e30
  foreach y $::row_ys {
    if {abs($y + $::row_height / 2.0 - $target_y) > $reach} {
      continue
    }
    foreach segment [dict get $::row_segments $y] {
      lassign $segment x_min x_max
      if {$x_max < $target_x - 2 * $reach || $x_min > $target_x + 2 * $reach} {
        continue
      }
      foreach run [free_runs $y $x_min $x_max] {
        set count [llength $run]
        for {set first 0} {$first < $count} {incr first} {
          set start [lindex $run $first 0]
          if {abs($start + $width / 2.0 - $target_x) > 2 * $reach} {
            continue
          }
          for {set last $first} {$last < $count && [lindex $run $last 1] - $start < $width} {incr last} {}
          if {$last == $count} {
            break
          }
          set left_over [expr {[lindex $run $last 1] - $start - $width}]
          set cost [expr {(abs($start + $width / 2.0 - $target_x) + abs($y + $::row_height / 2.0 - $target_y)) / $dbu
                          + ($left_over > 0 ? $::gap_penalty : 0.0)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $y $start [lrange $run $first $last]]
          }
        }
      }
    }
  }
  return $best
}

# Places the cell, removes the fillers under it and returns their count.
proc take_site {inst target} {
  set site ""
  for {set window 4.0} {$site eq "" && $window <= 64.0} {set window [expr {$window * 2}]} {
    set site [best_site $inst $target $window]
  }
  if {$site eq ""} {
    error "eco1: no free sites for [$inst getName]"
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

  set items {}
  foreach item [dict get $::row_items $y] {
    if {![dict exists $removed [lindex $item 2]]} {
      lappend items $item
    }
  }
  lappend items [list $start [expr {$start + [[$inst getMaster] getWidth]}] $inst]
  dict set ::row_items $y [lsort -integer -index 0 $items]
  return [dict size $removed]
}
