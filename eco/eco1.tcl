# ============================================================================
# eco1.tcl : ECO 1, port activity in STATUS, on release 1.0's layout
# ============================================================================

# Release 1.1 counts the open exchanges of each port and reads each port's
# activity in STATUS bits 3 and 4. The logic is built here from the
# registers that it reads, placed in free sites beside them and routed on
# the routed layout of release 1.0.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/eco_route.tcl
source [file join [file dirname [file normalize [info script]]] eco1_place.tcl]
source $project_dir/$::env(ECO_WIRING_CHECK)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# every cell as it stands, to count at the end what was moved or changed
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_spef $::env(ECO_BASE_SPEF)
foreach sdc_file $::env(FLOW_SDC_FILES) {
  read_sdc $sdc_file
}

proc slack_summary {label} {
  puts [format "eco1: %-12s setup %7.1f ps  hold %6.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slack_summary "release 1.0"

# ---------------------------------------------------------------- registers
# Registers go by their source name; the suffix that synthesis added
# names the register's kind and is left off.
proc sta_name {inst} {
  string map {\\ ""} [$inst getName]
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$[^$]*$} [sta_name $inst] ""] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name"
  }
  dict get $::registers $name
}

# the register's value is the inverse of its only output
proc inverse {name} {
  [[register $name] findITerm QN] getNet
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $inst_name/$pin is not connected"
  }
  return $net
}

# release 1.0's setup slack at each register's output, to judge the
# loads that the ECO adds there
set start_slack {}
dict for {name inst} $registers {
  dict set start_slack $inst [get_property [get_pins "[sta_name $inst]/QN"] slack_max]
}

# ---------------------------------------------------------------- new cells
# Cells are RVT at the drives that the neighbouring logic uses.
set eco_cells {}

proc master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $master
}

# a gate NAME_gate driving net NAME; inputs are pin and net pairs
proc gate {kind name args} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [master $kind] ${name}_gate]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $out
  lappend ::eco_cells $inst
  return $out
}

# existing nets that new cells read
proc read_nets {} {
  set nets {}
  foreach inst $::eco_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![new_net $net]} {
        dict set nets $net 1
      }
    }
  }
  dict keys $nets
}

# ---------------------------------------------------------------- routing session
global_route -start_incremental

# ---------------------------------------------------------------- entry waiting
# entry_valid and not entry_issued and not rej_valid, shared by both ports
set entry_ready   [gate NAND2x1 eco1_entry_ready A [inverse u_sequencer.entry_issued] B [inverse u_sequencer.rej_valid]]
set entry_waiting [gate NOR2x1 eco1_entry_waiting A [inverse u_sequencer.entry_valid] B $entry_ready]

# ---------------------------------------------------------------- STATUS read
# access_phase 1 with access_index 8'h06
set status_low  [gate NOR3x1 eco1_status_low A [inverse {u_ring.access_phase[0]}] \
  B [inverse {u_ring.access_index[1]}] C [inverse {u_ring.access_index[2]}]]
set status_high [gate AND5x1 eco1_status_high A [inverse {u_ring.access_phase[1]}] \
  B [inverse {u_ring.access_index[0]}] C [inverse {u_ring.access_index[3]}] \
  D [inverse {u_ring.access_index[4]}] E [inverse {u_ring.access_index[5]}]]
set status_read [gate AND4x1 eco1_status_read A [inverse {u_ring.access_index[6]}] \
  B [inverse {u_ring.access_index[7]}] C $status_low D $status_high]

# ---------------------------------------------------------------- each port
set count_bits    9
set count_flops   {}
set reset_n_loads {}
set reset_loads   {}

foreach port {0 1} {
  set pipe   u_sequencer.u_port$port
  set prefix eco1_port${port}_

  # open in stage 1 or 2: valid, and the op's low bits set (3'd3 with bit 2 clear)
  set s1_open_low [gate NOR3x1 ${prefix}s1_open_low A [inverse "$pipe.s1_op\[1\]"] \
    B [inverse "$pipe.s1_op\[0\]"] C [inverse $pipe.s1_valid]]
  set s2_open_low [gate NOR3x1 ${prefix}s2_open_low A [inverse "$pipe.s2_op\[1\]"] \
    B [inverse "$pipe.s2_op\[0\]"] C [inverse $pipe.s2_valid]]

  # every open in stage 2, since an open always finds its context not OPEN
  set opening [gate AND2x2 ${prefix}opening A [inverse "$pipe.s2_op\[2\]"] B $s2_open_low]

  # leaving OPEN is exactly the next value of rsp_valid
  set leaving [[[register $pipe.rsp_valid] findITerm D] getNet]

  # ---------------------------------------------------------------- open count
  # Up on opening, down on leaving; the two never come together. A bit
  # changes when every lower bit equals the direction (1 up, 0 down). The
  # next value of rsp_valid arrives late, behind the reset tree, so it
  # enters three gates before the flop: next = (rst_core_n & bit) ^
  # ((opening | leaving) & rst_core_n & lower bits agree).
  set flops {}
  for {set bit 0} {$bit < $count_bits} {incr bit} {
    set flop [odb::dbInst_create $block [master SDFHx1] "$pipe.open_count\\\[$bit\\\]\$_SDFFE_PP0P_"]
    lappend flops $flop
    lappend ::eco_cells $flop
  }
  dict set count_flops $port $flops
  set count_n {}
  foreach flop $flops {
    set net [odb::dbNet_create $block ${prefix}count_n_[llength $count_n]]
    [$flop findITerm QN] connect $net
    lappend count_n $net
  }

  # each bit as the direction sees it: itself counting up, inverted down
  set follow {}
  for {set bit 0} {$bit < $count_bits - 1} {incr bit} {
    lappend follow [gate XOR2x2 ${prefix}count_follow_$bit A [lindex $count_n $bit] B $opening]
  }

  # lower bits agree, with rst_core_n, in two levels: bits 1 to 4 from
  # the reset net, bits 5 to 8 from bit 4's
  set pins   {B C D E}
  set levels {AND2x2 AND3x1 AND4x1 AND5x1}
  set agree  [list ""]
  for {set bit 1} {$bit <= 4} {incr bit} {
    set inputs {}
    for {set lower 0} {$lower < $bit} {incr lower} {
      lappend inputs [lindex $pins $lower] [lindex $follow $lower]
    }
    lappend agree [gate [lindex $levels [expr {$bit - 1}]] ${prefix}count_agree_$bit {*}$inputs]
    dict lappend reset_n_loads $port [list ${prefix}count_agree_${bit}_gate A]
  }
  for {set bit 5} {$bit < $count_bits} {incr bit} {
    set inputs [list A [lindex $agree 4]]
    for {set lower 4} {$lower < $bit} {incr lower} {
      lappend inputs [lindex $pins [expr {$lower - 4}]] [lindex $follow $lower]
    }
    lappend agree [gate [lindex $levels [expr {$bit - 5}]] ${prefix}count_agree_$bit {*}$inputs]
  }

  # A bit changes on either event when the lower bits agree; bit 0 takes
  # rst_core_n in their place. The reset nets are joined once the cells
  # are placed.
  set enable [gate OR2x2 ${prefix}count_enable A $opening B $leaving]
  for {set bit 0} {$bit < $count_bits} {incr bit} {
    set change_inputs [list A $enable]
    if {$bit == 0} {
      dict lappend reset_n_loads $port [list ${prefix}count_change_0_gate B]
    } else {
      lappend change_inputs B [lindex $agree $bit]
    }
    set change [gate AND2x2 ${prefix}count_change_$bit {*}$change_inputs]
    set kept   [gate NOR2x1 ${prefix}count_kept_$bit B [lindex $count_n $bit]]
    dict lappend reset_loads $port [list ${prefix}count_kept_${bit}_gate A]
    set next   [gate XOR2x2 ${prefix}count_next_$bit A $kept B $change]
    [[lindex $flops $bit] findITerm D] connect $next
  }

  # ---------------------------------------------------------------- port activity
  # Idle needs port_hold low, a zero count, no open in stages 1 and 2, no
  # command entry waiting, the frame builder's clock gate closed and its
  # burst queue empty (free == 5'd16).
  set gate_enable [pin_net u_framer$port.u_gate.u_icg ENA]
  set free        [lmap bit {0 1 2 3 4} { inverse "u_framer$port.u_queue.free\[$bit\]" }]

  set open_idle  [gate AOI221x1 ${prefix}open_idle A1 [inverse "$pipe.s1_op\[2\]"] A2 $s1_open_low \
    B1 [inverse "$pipe.s2_op\[2\]"] B2 $s2_open_low C $entry_waiting]
  set gate_idle  [gate NOR2x1 ${prefix}gate_idle A $gate_enable B [lindex $free 4]]
  set queue_idle [gate AND5x1 ${prefix}queue_idle A [lindex $free 0] B [lindex $free 1] \
    C [lindex $free 2] D [lindex $free 3] E $gate_idle]
  set count_low  [gate AND5x1 ${prefix}lower_idle A [lindex $count_n 0] B [lindex $count_n 1] \
    C [lindex $count_n 2] D [lindex $count_n 3] E [lindex $count_n 4]]
  set count_high [gate AND5x1 ${prefix}upper_idle A [lindex $count_n 5] B [lindex $count_n 6] \
    C [lindex $count_n 7] D [lindex $count_n 8] E [inverse $pipe.port_hold]]
  set tx_idle    [gate AND2x2 ${prefix}tx_idle A $queue_idle B $open_idle]
  set active     [gate NAND3x1 ${prefix}port_active A $count_low B $count_high C $tx_idle]

  # STATUS bit 3 + port: the old next value read 0 for STATUS
  set hold     [register "u_ring.read_hold\[[expr {3 + $port}]\]"]
  set hold_d   [[$hold findITerm D] getNet]
  [$hold findITerm D] disconnect
  set status_d [gate AO21x1 ${prefix}status A1 $status_read A2 $active B $hold_d]
  [$hold findITerm D] connect $status_d
}

puts [format "eco1: %d cells built, %d of them flops" [llength $eco_cells] [expr {2 * $count_bits}]]

# ---------------------------------------------------------------- placement
# Flops first, being the widest; every other cell is locked while the
# new ones are legalized.
set new_cells {}
foreach inst $eco_cells {
  dict set new_cells $inst 1
}
index_rows
set targets [place_targets $eco_cells]
set flops   [concat [dict get $count_flops 0] [dict get $count_flops 1]]
set fillers_removed 0
set offsets {}
foreach inst [concat $flops [lrange $eco_cells 0 end]] {
  if {![$inst isPlaced]} {
    incr fillers_removed [take_site $inst [dict get $targets $inst]]
    lassign [dict get $targets $inst] target_x target_y
    lassign [cell_centre $inst] x y
    lappend offsets [expr {(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
  }
}
puts [format "eco1: new cells %.2f um from their targets on average, %.2f um at most" \
  [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]

# ---------------------------------------------------------------- isolating buffers
# A register output that had little setup slack in release 1.0 keeps its
# wire short. Where the new loads lie so far off that their wire, taken at
# 1.5 ps a micron, would bring the slack under the floor, a buffer beside
# the register takes them. An RVT register is left to the threshold swap
# after routing instead, which costs no cell, and a buffer for loads
# close by would add as much load as they do.
set setup_floor 60.0
set wire_cost   1.5
set near        5.0
set buffers 0
foreach net [read_nets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $start_slack $driver] || [string match *_R [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [$iterm getInst]]} {
      lappend loads $iterm
      set reach [expr {max($reach, [distance $driver [$iterm getInst]])}]
    }
  }
  if {$reach <= $near || [dict get $start_slack $driver] - $wire_cost * $reach >= $setup_floor} {
    continue
  }
  set buffer [odb::dbInst_create $block [master BUFx2] eco1_buffer_$buffers]
  set out    [odb::dbNet_create $block eco1_buffered_$buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  lappend eco_cells $buffer
  dict set new_cells $buffer 1
  incr fillers_removed [take_site $buffer [cell_centre $driver]]
  incr buffers
  puts [format "eco1: %s buffered for %d new loads %.1f um off (release 1.0 setup slack %.1f ps)" \
    [sta_name $driver] [llength $loads] $reach [dict get $start_slack $driver]]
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

# ---------------------------------------------------------------- buffer trees
# Nets of a tree of buffers and inverters from ROOT, each with its
# polarity (1 where an odd number of inverters lies between).
proc tree_nets {root} {
  set nets [list [list $root 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $nets
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# ---------------------------------------------------------------- reset
# The reset synchronizer's last stage gives the inverse of rst_core_n, so
# rst_core_n is on the nets behind an odd number of inverters and its
# inverse on the others. Each port's loads of either polarity join the
# net with a load nearest them, within the tree's largest fanout.
set reset_tree [tree_nets [inverse {u_rst_core.stage[2]}]]
set reset_limit 0
foreach entry $reset_tree {
  set reset_limit [expr {max($reset_limit, [load_count [lindex $entry 0]])}]
}

proc join_reset {loads polarity label} {
  set pins [lmap load $loads {
    lassign $load name pin
    [[ord::get_db_block] findInst $name] findITerm $pin
  }]
  set best ""
  set best_distance 1e30
  foreach entry $::reset_tree {
    lassign $entry net inverted
    if {$inverted != $polarity || [load_count $net] + [llength $pins] > $::reset_limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set d 0.0
        foreach pin $pins {
          set d [expr {$d + [distance [$pin getInst] [$iterm getInst]]}]
        }
        if {$d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco1: no $label net with room for [llength $pins] loads"
  }
  foreach pin $pins {
    $pin connect $best
  }
  puts [format "eco1: %s on net %s, now %d loads (tree's largest %d)" $label [$best getName] [load_count $best] $::reset_limit]
}

foreach port {0 1} {
  join_reset [dict get $reset_n_loads $port] 1 "port $port rst_core_n"
  join_reset [dict get $reset_loads $port]   0 "port $port core reset"
}

# ---------------------------------------------------------------- clocks
set port_leaves {}
# Each new flop takes the leaf net of the nearest flop of its port's
# pipeline behind that port's clock gate, within the largest leaf of the
# gate's tree; no clock buffer is added.
foreach port {0 1} {
  set gate_net [pin_net u_sequencer.u_gate_port$port.u_icg GCLK]
  set leaves   {}
  foreach entry [tree_nets $gate_net] {
    set net [lindex $entry 0]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict incr leaves $net
      }
    }
  }
  set leaf_limit [tcl::mathfunc::max {*}[dict values $leaves]]
  set leaves_used {}
  dict set port_leaves $port $leaves
  set neighbours {}
  dict for {name inst} $registers {
    if {[string match u_sequencer.u_port$port.* $name] && [dict exists $leaves [[$inst findITerm CLK] getNet]]} {
      lappend neighbours $inst
    }
  }
  foreach flop [dict get $count_flops $port] {
    set open $neighbours
    while {1} {
      set neighbour [nearest $flop $open]
      if {$neighbour eq ""} {
        error "eco1: no clock leaf with room for [$flop getName]"
      }
      set leaf [[$neighbour findITerm CLK] getNet]
      if {[dict get $leaves $leaf] < $leaf_limit} {
        break
      }
      set open [lsearch -all -inline -not -exact $open $neighbour]
    }
    [$flop findITerm CLK] connect $leaf
    dict incr leaves $leaf
    dict set leaves_used $leaf 1
  }
  foreach leaf [dict keys $leaves_used] {
    puts [format "eco1: port %d clock leaf %s, now %d sinks (largest %d)" \
      $port [$leaf getName] [dict get $leaves $leaf] $leaf_limit]
  }
}

# ---------------------------------------------------------------- scan enable
# Each new flop joins the scan_en net of its nearest scan flop, within the
# largest fanout of any scan_en net of release 1.0.
set enable_loads {}
foreach inst [dict values $registers] {
  dict incr enable_loads [[$inst findITerm SE] getNet]
}
set enable_limit [tcl::mathfunc::max {*}[dict values $enable_loads]]
foreach flop $flops {
  set open [dict values $registers]
  while {1} {
    set neighbour [nearest $flop $open]
    set enable [[$neighbour findITerm SE] getNet]
    if {[dict get $enable_loads $enable] < $enable_limit} {
      break
    }
    set open [lsearch -all -inline -not -exact $open $neighbour]
  }
  [$flop findITerm SE] connect $enable
  dict incr enable_loads $enable
}
puts "eco1: scan_en nets of the new flops within $enable_limit scan flops each"

# ---------------------------------------------------------------- scan chains
# A port's flops go into a chain between two flops of that port's
# pipeline clock that follow each other there, the pair nearest them, in
# nearest-neighbour order from the first of the pair. The chain gains one
# inversion for each flop.
set chain_entries {}
set chain_file [open $::env(ECO_CHAINS_IN)]
set chain_header [gets $chain_file]
while {[gets $chain_file line] >= 0} {
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain position kind clock name]} {
    error "eco1: cannot read the chain line: $line"
  }
  lappend chain_entries [list $chain $kind $clock $name]
}
close $chain_file

proc point_distance {inst x y} {
  lassign [cell_centre $inst] ix iy
  expr {(abs($ix - $x) + abs($iy - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

foreach port {0 1} {
  set port_flops [dict get $count_flops $port]
  set leaves     [dict get $port_leaves $port]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $port_flops {
    lassign [cell_centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $port_flops]}]
  set centre_y [expr {$sum_y / [llength $port_flops]}]

  set best ""
  set best_cost 1e30
  for {set index 0} {$index < [llength $chain_entries] - 1} {incr index} {
    lassign [lindex $chain_entries $index] chain kind clock name
    lassign [lindex $chain_entries [expr {$index + 1}]] next_chain next_kind next_clock next_name
    if {$chain != $next_chain || $kind ne "flop" || $next_kind ne "flop" || $clock ne "core_clk" || $next_clock ne "core_clk"
        || ![string match u_sequencer.u_port$port.* $name] || ![string match u_sequencer.u_port$port.* $next_name]} {
      continue
    }
    set from [$block findInst $name]
    set to   [$block findInst $next_name]
    if {![dict exists $leaves [[$from findITerm CLK] getNet]] || ![dict exists $leaves [[$to findITerm CLK] getNet]]} {
      continue
    }
    # a link through hold buffers is left as it is
    set link [[$to findITerm SI] getNet]
    if {$link ne [[$from findITerm QN] getNet]} {
      if {[lsearch -exact -index 0 [tree_nets [[$from findITerm QN] getNet]] $link] < 0} {
        error "eco1: the chain file does not match the layout at $name"
      }
      continue
    }
    set cost [expr {[point_distance $from $centre_x $centre_y] + [point_distance $to $centre_x $centre_y]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $index $from $to]
    }
  }
  if {$best eq ""} {
    error "eco1: no chain link between port $port pipeline flops"
  }
  lassign $best index from to

  set order   {}
  set current $from
  set open    $port_flops
  while {[llength $open] > 0} {
    set current [nearest $current $open]
    lappend order $current
    set open [lsearch -all -inline -not -exact $open $current]
  }

  set net [[$from findITerm QN] getNet]
  [$to findITerm SI] disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  [$to findITerm SI] connect $net

  set chain [lindex $chain_entries $index 0]
  set added [lmap flop $order { list $chain flop core_clk [$flop getName] }]
  set chain_entries [linsert $chain_entries [expr {$index + 1}] {*}$added]
  puts [format "eco1: port %d flops in chain %d between %s and %s" $port $chain [$from getName] [$to getName]]
}

# chain orders and lengths, numbered again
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
    error "eco1: cannot read the chain summary line: $line"
  }
  set flops_now [dict get $lengths $chain]
  if {$flops_now != $recorded} {
    puts [format "eco1: chain %d now %d flops, inverted %d" $chain $flops_now [expr {$flops_now % 2}]]
  }
  puts $summary_out [format "%-6d %-13s %-14s %6d %8d %d" $chain $input $output $flops_now $lockups [expr {$flops_now % 2}]]
}
close $summary_in
close $summary_out

# ---------------------------------------------------------------- supplies
global_connect

# ---------------------------------------------------------------- routing
# Every net on a new cell is routed again; the others keep their wires.
set touched {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
route_changes
set drc_count 0
set drc_file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $drc_file
puts "eco1: router DRC violations $drc_count"

set wiring_faults  [wiring_faults]
set antenna_faults [check_antennas]
puts "eco1: wiring faults $wiring_faults, antenna faults $antenna_faults"

# ---------------------------------------------------------------- filler
filler_placement -prefix eco1_filler_ $::env(FILL_CELLS)
check_placement
global_connect

# ---------------------------------------------------------------- timing
extract_wires $::env(RESULTS_DIR)/6_1_eco1.spef
slack_summary "eco 1"

# ---------------------------------------------------------------- threshold swap
# A driver of a net that a new cell reads, whose setup slack at SS fell
# below the floor, takes its LVT twin; the swap keeps every pin's
# footprint, so it needs no routing.

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[sta_name $inst]/[[$iterm getMTerm] getName]"]
    }
  }
}

set swapped 0
foreach net [read_nets] {
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $new_cells $driver]} {
    continue
  }
  set pin    [output_pin $driver]
  set slack  [get_property $pin slack_max]
  set master [[$driver getMaster] getName]
  if {$slack >= $setup_floor || ![regexp {^(.*)_R$} $master -> stem]} {
    continue
  }
  set cell [get_cells [sta_name $driver]]
  replace_cell $cell [lindex [get_lib_cells */${stem}_L] 0]
  set after [get_property $pin slack_max]
  if {$after > $slack} {
    incr swapped
    puts [format "eco1: %s to LVT, setup %.1f ps to %.1f ps" [sta_name $driver] $slack $after]
  } else {
    replace_cell $cell [get_lib_cells */$master]
  }
}
puts "eco1: $swapped drivers to LVT"
slack_summary "swapped"

# the data and scan inputs of the new flops, and the two STATUS bits
set new_ends {}
foreach flop $flops {
  lappend new_ends {*}[get_pins "[sta_name $flop]/D"] {*}[get_pins "[sta_name $flop]/SI"]
}
foreach bit {3 4} {
  lappend new_ends {*}[get_pins "[sta_name [register u_ring.read_hold\[$bit\]]]/D"]
}

proc worst_path {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
foreach side {max min} {
  set worst [worst_path $side -to $new_ends]
  puts [format "eco1: new endpoints, worst %s slack %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay max -to $new_ends -fields {slew cap fanout}
report_checks -path_delay min -to $new_ends -fields {slew cap fanout}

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
  if {[string match eco1_filler_* [$inst getName]]} {
    incr fillers_added
  }
}
puts "eco1: cells added [llength $eco_cells]"
puts "eco1: cells removed $removed"
puts "eco1: cells resized $resized"
puts "eco1: cells moved $moved"
puts "eco1: nets rerouted [dict size $touched]"
puts "eco1: filler cells removed $fillers_removed, added $fillers_added"

# ---------------------------------------------------------------- write
# The flow's finishing steps take 6_1_fill from here; the constraints are
# those of release 1.0.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
