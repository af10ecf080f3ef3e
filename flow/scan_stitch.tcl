# ============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by placement
# ============================================================================

# Every chain starts and ends on ring_clk registers beside the scan pins, so
# the scan ports keep their ring_clk budget in functional mode. Between the
# two ends a chain takes a stretch of one global order: hif_clk, core_clk,
# p0_clk and p1_clk registers, each clock's registers gate by gate, in
# vertical stripes walked alternately north and south, west to east. A DLLx1 lock-up latch
# on the launching register's clock net sits at each change of clock root.
# Synchronizer stages stay together in stage order, so that no chain ends
# on a first stage and no lock-up latch follows one.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  16
set stripe_width 4.0
set gate_stripe_width 20.0
set body_order   {hif_clk core_clk p0_clk p1_clk}
set end_clock    ring_clk
set lockup_cell  DLLx1_ASAP7_75t_L
set port_buffer  BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- clock roots
# The root of a register is the clock port reached back through clock gates
# and buffers.
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master"
    }
  }
}

# ---------------------------------------------------------------- units
# A unit is one register, or the stages of one synchronizer bit in order.
proc unit_key {name} {
  if {[regexp {^(.*)\.stage([12])(\\?\[[0-9]+\\?\])?\$} $name -> prefix stage bit]} {
    return [list "$prefix$bit" $stage]
  }
  if {[regexp {^(.*)\.stage\\?\[([0-9])\\?\]\$} $name -> prefix stage]} {
    return [list $prefix $stage]
  }
  return [list $name 0]
}

set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already stitched"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [unit_key [$inst getName]] key stage
  lassign [$inst getLocation] x y
  dict lappend units "$root $key" [list $stage $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------- placement order
# Units of one clock in vertical stripes, west to east, alternately walked
# north and south; a unit stands where its first stage stands.
proc sorted_stripes {unit_list stripe_width} {
  set keyed {}
  foreach unit $unit_list {
    lassign [lindex $unit 0] stage inst x y
    set stripe [expr {int(floor($x / $stripe_width))}]
    set along  [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $along $unit]
  }
  set keyed [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order != 0} { return $order }
    expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}
  }}} $keyed]
  lmap entry $keyed { lindex $entry 2 }
}

# Registers behind one clock gate share a branch of the tree, so a
# clock's units go gate by gate, each gate's in stripes, and the gates in
# the stripe order of their centres. Hops between branches, whose
# arrivals differ most, then come once a gate instead of once a stripe.
proc sorted_by_gate {unit_list stripe_width gate_stripe_width} {
  set groups {}
  foreach unit $unit_list {
    set inst [lindex $unit 0 1]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $unit
  }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      set sum_x [expr {$sum_x + [lindex $unit 0 2]}]
      set sum_y [expr {$sum_y + [lindex $unit 0 3]}]
    }
    set count [llength $members]
    lappend centres [list [list 0 $gate [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  }
  set ordered {}
  foreach centre [sorted_stripes $centres $gate_stripe_width] {
    lappend ordered {*}[sorted_stripes [dict get $groups [lindex $centre 0 1]] $stripe_width]
  }
  return $ordered
}

set by_clock {}
dict for {name members} $units {
  set root [lindex $name 0]
  dict lappend by_clock $root [lsort -integer -index 0 $members]
}

foreach clock [concat $body_order $end_clock] {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no registers on $clock"
  }
}
if {[dict size $by_clock] != [llength $body_order] + 1} {
  error "scan_stitch: clock roots [dict keys $by_clock], expected $body_order $end_clock"
}

proc unit_size {unit} {
  llength $unit
}

# ---------------------------------------------------------------- chain ends
# The ring_clk units, in placement order, are dealt alternately to the
# starts and the ends of the chains.
set end_units [sorted_stripes [dict get $by_clock $end_clock] $stripe_width]
set starts {}
set ends   {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set starts $chain {}
  dict set ends   $chain {}
}
set position 0
foreach unit $end_units {
  set chain [expr {($position / 2) % $chain_count}]
  if {$position % 2 == 0} {
    dict lappend starts $chain $unit
  } else {
    dict lappend ends $chain $unit
  }
  incr position
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength [dict get $starts $chain]] == 0 || [llength [dict get $ends $chain]] == 0} {
    error "scan_stitch: too few $end_clock registers for $chain_count chain ends"
  }
}

# ---------------------------------------------------------------- chain bodies
# One order over the other clocks, cut at unit edges so that every chain
# holds its share of all registers.
set body_units {}
foreach clock $body_order {
  lappend body_units {*}[sorted_by_gate [dict get $by_clock $clock] $stripe_width $gate_stripe_width]
}

set register_total 0
dict for {name members} $units {
  incr register_total [llength $members]
}

set bodies {}
set next_unit 0
set placed    0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end_count 0
  foreach unit [concat [dict get $starts $chain] [dict get $ends $chain]] {
    incr end_count [unit_size $unit]
  }
  set target [expr {round(($chain + 1) * double($register_total) / $chain_count)}]
  set body {}
  set count [expr {$placed + $end_count}]
  while {$next_unit < [llength $body_units] &&
         ($chain == $chain_count - 1 || $count + [unit_size [lindex $body_units $next_unit]] / 2.0 <= $target)} {
    set unit [lindex $body_units $next_unit]
    lappend body $unit
    incr count [unit_size $unit]
    incr next_unit
  }
  dict set bodies $chain $body
  set placed $count
}

# ---------------------------------------------------------------- stitching
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "scan_stitch: net $name exists"
  }
  return $net
}

proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# scan_out ports lose the tie cells that held them low
proc free_output {port_name} {
  set net [[ord::get_db_block] findNet $port_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan_stitch: $port_name is driven by [$inst getName]"
    }
  }
  return $net
}

set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file [format "%-6s %-9s %-8s %-10s %s" chain position kind clock instance]
set summary {}
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence {}
  foreach part {starts bodies ends} {
    foreach unit [dict get [set $part] $chain] {
      foreach member $unit {
        lassign $member stage inst x y
        lappend sequence [list $inst $x $y]
      }
    }
  }

  # scan input through a port buffer
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [lindex $sequence 0] first x y
  set buffer [new_cell $port_buffer "scan_in_buffer_$chain" $x $y]
  set net    [new_net "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  [$first findITerm SI] connect $net

  set position 0
  set previous ""
  set previous_clock ""
  set chain_lockups 0
  foreach entry $sequence {
    lassign $entry inst x y
    set clock_net [[$inst findITerm CLK] getNet]
    set clock     [clock_root $clock_net]
    if {$previous ne ""} {
      set net [output_net $previous]
      if {$clock ne $previous_clock} {
        lassign [$previous getLocation] px py
        set latch [new_cell $lockup_cell "scan_lockup_${chain}_$chain_lockups" \
          [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
        set latch_net [new_net "scan_lockup_${chain}_${chain_lockups}_q"]
        [$latch findITerm D]   connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q]   connect $latch_net
        puts $chain_file [format "%-6d %-9d %-8s %-10s %s" $chain $position lockup $previous_clock [$latch getName]]
        incr position
        incr chain_lockups
        set net $latch_net
      }
      [$inst findITerm SI] connect $net
    }
    puts $chain_file [format "%-6d %-9d %-8s %-10s %s" $chain $position flop $clock [$inst getName]]
    incr position
    set previous $inst
    set previous_clock $clock
  }

  # scan output through a port buffer
  set port_net [free_output "scan_out\[$chain\]"]
  lassign [$previous getLocation] px py
  set buffer [new_cell $port_buffer "scan_out_buffer_$chain" [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  [$buffer findITerm A] connect [output_net $previous]
  [$buffer findITerm Y] connect $port_net

  # every flop passes its scan input on inverted; latches and buffers do not
  set flops [llength $sequence]
  lappend summary [list $chain $flops $chain_lockups [expr {$flops % 2}]]
  incr lockups $chain_lockups
}
close $chain_file

# ---------------------------------------------------------------- summary
set summary_file [open $::env(SCAN_SUMMARY_FILE) w]
puts $summary_file [format "%-6s %-13s %-14s %6s %8s %s" chain input output flops lockups inverted]
foreach row $summary {
  lassign $row chain flops chain_lockups inverted
  puts $summary_file [format "%-6d %-13s %-14s %6d %8d %d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    $flops $chain_lockups $inverted]
}
close $summary_file

set lengths [lmap row $summary { lindex $row 1 }]
puts "scan_stitch: $chain_count chains, $register_total registers, $lockups lock-up latches,\
 lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# ---------------------------------------------------------------- supplies
# the buffers and lock-up latches added here join the grid's supplies
global_connect
