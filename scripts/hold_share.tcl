# ============================================================================
# hold_share.tcl : hold buffer area by category against its budget
# ============================================================================

set measure_name   hold_share
set layout_def     $::env(MEASURE_DEF)
set netlist        $::env(MEASURE_NETLIST)
set sdc_files      $::env(MEASURE_SDC)
set layout_corners FF
source [file join [file dirname [info script]] layout_load.tcl]

foreach input [concat $netlist $sdc_files] {
  if {![file exists $input]} {
    measure_fail $measure_name "input $input is missing"
  }
}

# The whole budget is 10% of standard-cell area, split in shares of the
# budget by the kind of endpoint.
set budget_pct 10.0
set shares {
  sram      {45.0 "SRAM inputs"}
  hif_core  {15.0 "hif_clk and core_clk paths"}
  scan      {15.0 "scan hops and lock-ups"}
  other     {25.0 "other endpoints"}
}

# ---------------------------------------------------------------- cell kinds
# Hold repair names each buffer it inserts holdN, the padding of the write
# data trunk is named after it, and the routed ECO's input port buffers
# port_holdN; all are plain buffers.
set hold_name_pattern  {^(hold[0-9]+|write_data_trunk[_0-9]*|port_hold[0-9]*)$}
set buffer_pattern     {^(BUF|HB)[0-9]*x[0-9p]+[a-z]*_ASAP7_75t_(L|R|SL)$}
set latch_pattern      {^(DHL|DLL)}
set clock_gate_pattern {^ICG}

proc is_sequential {master} {
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

proc is_hold_buffer {inst} {
  expr {[regexp $::hold_name_pattern [$inst getName]]
        && [regexp $::buffer_pattern [[$inst getMaster] getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# ---------------------------------------------------------------- areas
set cell_area  0.0
set hold_insts {}
set misnamed   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[is_hold_buffer $inst]} {
    lappend hold_insts $inst
  } elseif {[regexp $hold_name_pattern [$inst getName]]} {
    lappend misnamed "[$inst getName] ([$master getName])"
  }
}
if {$cell_area <= 0.0} {
  measure_fail $measure_name "$layout_def holds no standard cells"
}
if {[llength $misnamed] > 0} {
  measure_fail $measure_name "hold repair names on cells that are not buffers: [lrange $misnamed 0 9]"
}

# ---------------------------------------------------------------- netlist agreement
# The netlist handed off must hold the same hold buffers as the layout.
set in_netlist {}
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> master name] && [regexp $hold_name_pattern $name]} {
    dict set in_netlist $name $master
  }
}
close $stream

set in_layout {}
foreach inst $hold_insts {
  dict set in_layout [$inst getName] [[$inst getMaster] getName]
}
foreach name [dict keys $in_layout] {
  if {![dict exists $in_netlist $name] || [dict get $in_netlist $name] ne [dict get $in_layout $name]} {
    measure_fail $measure_name "$name ([dict get $in_layout $name]) of the layout differs in $netlist"
  }
}
if {[dict size $in_netlist] != [dict size $in_layout]} {
  measure_fail $measure_name "$netlist holds [dict size $in_netlist] hold buffers, the layout [dict size $in_layout]"
}

# ---------------------------------------------------------------- category of a hold path
# A macro pin, a scan input or lock-up latch, a path between core_clk and
# hif_clk, or the rest, in that order.
proc path_category {end_inst end_pin start_clock end_clock} {
  set master [$end_inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {$end_pin eq "SI" || [regexp $::latch_pattern [$master getName]]} {
    return scan
  }
  if {[lsort [list $start_clock $end_clock]] eq {core_clk hif_clk}} {
    return hif_core
  }
  return other
}

# ---------------------------------------------------------------- hold paths
# Each hold buffer takes the category of the worst hold path through it,
# among the worst paths of every endpoint at FF, with the clock trees
# propagated. Placement wire estimates do for this attribution.
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}
source $platform/setRC.tcl
estimate_parasitics -placement

# the instance of a pin's full name; ports have none
proc instance_name {pin} {
  set name [get_full_name $pin]
  set cut  [string last / $name]
  expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}
}

set by_path {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set slack    [get_property $path slack]
  set end_pin  [get_property $path endpoint]
  set end_term [sta::sta_to_db_pin $end_pin]
  if {$end_term eq "NULL" || $end_term eq ""} {
    continue
  }
  set end_inst [$end_term getInst]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  set kind [path_category $end_inst [get_property $end_pin lib_pin_name] \
    [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]

  foreach point [get_property $path points] {
    set cell_name [instance_name [get_property $point pin]]
    if {![regexp $hold_name_pattern $cell_name]} {
      continue
    }
    if {![dict exists $by_path $cell_name] || $slack < [lindex [dict get $by_path $cell_name] 0]} {
      dict set by_path $cell_name [list $slack $kind]
    }
  }
}

# ---------------------------------------------------------------- clock domains
# A buffer on no endpoint's worst path, such as one on a scan hop that the
# functional mode does not time, is judged by structure. Each clock root is
# followed through buffers, inverters and clock gates to the registers and
# macros that it clocks.
set domain_bits {core_clk 1 hif_clk 2 p0_clk 4 p1_clk 8 ring_clk 16}
set inst_domain {}

dict for {clock bit} $domain_bits {
  set root [$block findBTerm $clock]
  if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    measure_fail $measure_name "$layout_def has no clock port $clock"
  }
  set queue [list [$root getNet]]
  set seen  {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp $clock_gate_pattern [$master getName]] || ![is_sequential $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        set known [expr {[dict exists $inst_domain [$inst getId]] ? [dict get $inst_domain [$inst getId]] : 0}]
        dict set inst_domain [$inst getId] [expr {$known | $bit}]
      }
    }
  }
}

proc domain_of {inst} {
  expr {[dict exists $::inst_domain [$inst getId]] ? [dict get $::inst_domain [$inst getId]] : 0}
}

# ---------------------------------------------------------------- cones
# The domains that launch into a net, as a mask: registers and macros give
# their own, logic the union of its inputs.
set net_launch {}

proc cone_launch {net} {
  set id [$net getId]
  if {[dict exists $::net_launch $id]} {
    return [dict get $::net_launch $id]
  }
  dict set ::net_launch $id 0
  set mask 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential [$inst getMaster]]} {
      set mask [expr {$mask | [domain_of $inst]}]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set mask [expr {$mask | [cone_launch [$input getNet]]}]
      }
    }
  }
  dict set ::net_launch $id $mask
  return $mask
}

# The kinds of endpoint in the fan-out cone of a net, as a mask, since
# hold repair pads a path anywhere along it.
set reach_bits {macro 1 scan 2 core 4 hif 8 register 16}
set net_reach  {}

proc cone_reach {net} {
  set id [$net getId]
  if {[dict exists $::net_reach $id]} {
    return [dict get $::net_reach $id]
  }
  dict set ::net_reach $id 0
  set mask 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$pin eq "SI" || [regexp $::latch_pattern [$master getName]]} {
      set kind scan
    } elseif {[is_sequential $master] && $pin eq "CLK"} {
      continue
    } elseif {[is_sequential $master]} {
      set domain [domain_of $inst]
      set kind [expr {$domain & 1 ? "core" : ($domain & 2 ? "hif" : "register")}]
    } else {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set mask [expr {$mask | [cone_reach $next]}]
      }
      continue
    }
    set mask [expr {$mask | [dict get $::reach_bits $kind]}]
  }
  dict set ::net_reach $id $mask
  return $mask
}

proc structure_category {inst} {
  set reach  [cone_reach [output_net $inst]]
  set launch [cone_launch [[$inst findITerm A] getNet]]
  if {$reach & 1} {
    return sram
  }
  if {$reach & 2} {
    return scan
  }
  if {(($reach & 4) && ($launch & 2)) || (($reach & 8) && ($launch & 1))} {
    return hif_core
  }
  return other
}

# ---------------------------------------------------------------- classify
set area    {sram 0.0 hif_core 0.0 scan 0.0 other 0.0}
set count   {sram 0 hif_core 0 scan 0 other 0}
set by_master {}
set judged  {path 0 structure 0}
foreach inst $hold_insts {
  if {[dict exists $by_path [$inst getName]]} {
    set kind [lindex [dict get $by_path [$inst getName]] 1]
    dict incr judged path
  } else {
    set kind [structure_category $inst]
    dict incr judged structure
  }
  dict set area $kind [expr {[dict get $area $kind] + [master_area [$inst getMaster]]}]
  dict incr count $kind
  dict incr by_master [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- report
set hold_area 0.0
foreach kind [dict keys $area] {
  set hold_area [expr {$hold_area + [dict get $area $kind]}]
}
set budget_area [expr {$cell_area * $budget_pct / 100.0}]

puts "hold_share: $layout_def"
puts [format "  standard cells %.1f um2, hold buffer budget %.1f um2" $cell_area $budget_area]
puts [format "  %d buffers judged by their worst hold path, %d by structure" \
  [dict get $judged path] [dict get $judged structure]]
foreach master [lsort [dict keys $by_master]] {
  puts [format "  %-24s %6d" $master [dict get $by_master $master]]
}
puts [format "  %-28s %7s %9s %7s %8s %7s  %s" category buffers um2 "% area" "% budget" limit verdict]

set pass 1
foreach {kind entry} $shares {
  lassign $entry limit label
  set used [expr {100.0 * [dict get $area $kind] / $budget_area}]
  set ok   [expr {$used <= $limit}]
  set pass [expr {$pass && $ok}]
  puts [format "  %-28s %7d %9.1f %6.2f%% %7.1f%% %6.1f%%  %s" $label [dict get $count $kind] \
    [dict get $area $kind] [expr {100.0 * [dict get $area $kind] / $cell_area}] $used $limit \
    [expr {$ok ? "PASS" : "FAIL"}]]
}

set share_pct [expr {100.0 * $hold_area / $cell_area}]
set pass [expr {$pass && $share_pct <= $budget_pct}]
puts [format "hold_share: %d hold buffers, %.1f um2, %.2f%% of standard-cell area, limit %.0f%%" \
  [llength $hold_insts] $hold_area $share_pct $budget_pct]
measure_verdict $measure_name $pass
