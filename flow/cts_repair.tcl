# ============================================================================
# cts_repair.tcl : memory clocks, constraints, padding and repair after the tree
# ============================================================================

set flow_dir [file dirname [info script]]
set block    [ord::get_db_block]

# ---------------------------------------------------------------- lock-up latches
# The tree builder leaves latches on the net of their clock's root or
# gate. Each lock-up latch moves to the leaf net of the register that
# launches into it, so it is clocked with that register.
proc launching_register {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "cts_repair: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "cts_repair: [$net getName] is driven by $master"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set register [launching_register [[$inst findITerm D] getNet]]
  set clock    [$inst findITerm CLK]
  $clock disconnect
  $clock connect [[$register findITerm CLK] getNet]
  incr moved
}
puts "cts_repair: $moved lock-up latches on the leaf nets of their launching registers"

# ---------------------------------------------------------------- memory clock pins
# Each memory clock pin gets a copy of the leaf driver nearest to it, fed
# from that driver's own input and placed beside it, so the memory is
# clocked at the leaf level of its own gate's tree, with the registers
# that drive its pins, and the copy drives the wire to a far pin. Leaves
# behind an odd count of inverters are skipped.
proc register_leaves {net} {
  set leaves {}
  set queue  [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set inverted [expr {[regexp {INV} $master] ? 1 : 0}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ $inverted}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks > 0 && $parity == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set dbu   [$block getDbUnitsPerMicron]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts_repair: clock net $net_name of $inst_name/$pin is gone"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest ""
  set reach   ""
  foreach leaf [register_leaves $net] {
    set driver [driver_of $leaf]
    if {$driver eq "" || [$driver getInst] eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$reach eq "" || $distance < $reach} {
      set nearest $driver
      set reach   $distance
    }
  }

  if {$nearest eq ""} {
    $iterm connect $net
    puts [format "cts_repair: %-45s %-4s on its gate's net %s" [string map {\\ {}} $inst_name] $pin $net_name]
    continue
  }

  set leaf_cell [$nearest getInst]
  set copy      [odb::dbInst_create $block [$leaf_cell getMaster] "memory_clock_buffer_$index"]
  set copy_net  [odb::dbNet_create $block "memory_clock_$index"]
  $copy_net setSigType CLOCK
  lassign [$leaf_cell getLocation] leaf_x leaf_y
  $copy setLocation $leaf_x $leaf_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$leaf_cell findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $iterm connect $copy_net
  puts [format "cts_repair: %-45s %-4s beside leaf %s, %.1f um away" [string map {\\ {}} $inst_name] $pin \
    [$leaf_cell getName] [expr {$reach / double($dbu)}]]
  incr index
}

estimate_parasitics -placement

# ---------------------------------------------------------------- constraints
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
foreach sdc_file $::env(FLOW_SDC_FILES) {
  read_sdc $sdc_file
}

# ---------------------------------------------------------------- tree balance
# core_clk and hif_clk paths are timed both ways, and in scan shift every
# root is driven by the one test clock, so that crossings, lock-up hops
# and port registers of all domains meet there. Every tree is therefore
# balanced to the midpoint of core_clk's span, the latest: an earlier
# tree gets delay cells at its root until it is within a few picoseconds.
# The routed layout is balanced again on extracted wires.
source [file join $flow_dir clock_span.tcl]
set root_cell $::env(CLOCK_ROOT_DELAY_CELL)
set target    [clock_midpoint core_clk slow]
puts [format "cts_repair: core_clk span midpoint %.1f ps" $target]

foreach clock {hif_clk p0_clk p1_clk ring_clk} {
  for {set step 0} {$step < 32} {incr step} {
    set arrival [clock_midpoint $clock slow]
    if {$target - $arrival < 6.0} {
      break
    }
    # The first cell mostly sharpens the port's edge, so the gap is
    # measured again after every cell.
    insert_buffer -buffer_cell $root_cell -net [get_nets -of_objects [get_ports $clock]] \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    estimate_parasitics -placement
  }
  puts [format "cts_repair: %s span midpoint %.1f ps after %d delay cells" $clock $arrival $step]
}

# ---------------------------------------------------------------- setup
repair_timing_helper -setup

# ---------------------------------------------------------------- write data padding
# The 128-bit write data reaches all eight banks from one register per
# bit. Its hold padding goes once on the trunk, ahead of the fan-out,
# rather than eight times at the memory pins.
set trunk_cell   $::env(HOLD_BUF_CELL)
set trunk_target [expr {$::env(HOLD_SLACK_MARGIN) + 2.0}]

# the trunk of a memory pin is the net that its register drives, reached
# back through the buffers and inverters on the fan-out
proc trunk_net {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $net
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      return $net
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

set trunks {}
foreach bank [get_cells -hierarchical * -filter "ref_name == fakeram_256x128"] {
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    if {[string match {wd_in*} [get_property $pin lib_pin_name]]} {
      dict lappend trunks [trunk_net $pin] $pin
    }
  }
}

set trunk_buffers 0
dict for {trunk pins} $trunks {
  for {set step 0} {$step < 8} {incr step} {
    set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $trunk_target} {
      break
    }
    insert_buffer -buffer_cell $trunk_cell -net $trunk \
      -buffer_name write_data_trunk -net_name write_data_trunk
    incr trunk_buffers
  }
}
puts "cts_repair: [dict size $trunks] write data trunks, $trunk_buffers padding buffers"

# ---------------------------------------------------------------- hold
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $flow_dir clock_report.tcl]
source [file join $flow_dir hold_share.tcl]
