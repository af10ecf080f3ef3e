# ============================================================================
# spare_table.tcl : spare cells of the final layout and their ties
# ============================================================================

# Spare cells are named spare_cNN_KIND, NN being the cluster. A free spare
# has every input on its own cluster's net spare_cNN_tie_hi or
# spare_cNN_tie_lo, which only the cluster's tie cell drives, and its
# output open. A spare put to use by a metal change keeps its name, takes
# functional nets on some inputs and its output, and may keep other inputs
# on its own cluster's tie nets. No spare pin is on another cluster's tie
# net. A layout that breaks this gets no table.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database    $::env(RESULTS_DIR)/6_final.odb
set table_file  $::env(VIEW_DIR)/maize_mre_spares.txt
file delete $table_file

# ---------------------------------------------------------------- layout
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db  $database
read_sdc $::env(PROJECT_SDC_DIR)/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- cells by kind
# kind, standard cluster cell (RVT), fast cluster cell (LVT)
set kind_cells {
  flop   SDFHx1   SDFHx1
  reset  NOR2x1   NOR2x2
  nand2  NAND2x1  NAND2x2
  nor2   NOR2x1   NOR2x2
  and2   AND2x2   AND2x4
  or2    OR2x2    OR2x4
  xor2   XOR2x2   XOR2x2
  nor3   NOR3x1   NOR3x1
  and5   AND5x1   AND5x1
  aoi21  AOI21x1  AOI21x1
  ao21   AO21x1   AO21x2
  inv    INVx2    INVx4
  buf    BUFx2    BUFx4
  tiehi  TIEHIx1  TIEHIx1
  tielo  TIELOx1  TIELOx1
}
set kinds   {}
set masters {}
foreach {kind standard fast} $kind_cells {
  lappend kinds $kind
  dict set masters $kind [list $standard $fast]
}
set faults {}

# ---------------------------------------------------------------- spare names
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_c([0-9]{2,})_([a-z0-9]+)$} $name -> tag kind] || $kind ni $kinds} {
    lappend faults "$name is not named spare_cNN_KIND with a kind of: $kinds"
    continue
  }
  dict set spares $inst [list $tag $kind]
}
if {[dict size $spares] == 0 && [llength $faults] == 0} {
  error "spare_table: no spare cells (spare_cNN_KIND) in $database"
}

# ---------------------------------------------------------------- cells and pins
# A cluster is standard or fast by the threshold of its logic cells. The
# tie cells are RVT in both. An output is open on no net or on a net with
# no other pin. Free or used is read from the connections, never the name.
set flavours {}
set tied     {}
set status   {}
set connects {}
dict for {inst place} $spares {
  lassign $place tag kind
  set name   [$inst getName]
  set master [[$inst getMaster] getName]

  if {$kind ni {tiehi tielo}} {
    if {[string match *_ASAP7_75t_R $master]} {
      dict lappend flavours $tag standard
    } elseif {[string match *_ASAP7_75t_L $master]} {
      dict lappend flavours $tag fast
    }
  }
  set standard_master [lindex [dict get $masters $kind] 0]_ASAP7_75t_R
  set fast_master     [lindex [dict get $masters $kind] 1]_ASAP7_75t_[expr {$kind in {tiehi tielo} ? "R" : "L"}]
  if {$master ni [list $standard_master $fast_master]} {
    lappend faults "$name is $master, a $kind spare is $standard_master or $fast_master"
  }
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }

  set pins    {}
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin   [$mterm getName]
    set net   [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend faults "$name/$pin is not connected"
      } elseif {[$net getName] eq "spare_c${tag}_tie_hi"} {
        lappend pins $pin=1
      } elseif {[$net getName] eq "spare_c${tag}_tie_lo"} {
        lappend pins $pin=0
      } elseif {[regexp {^spare_c([0-9]+)_tie_(hi|lo)$} [$net getName] -> other]} {
        lappend faults "$name/$pin is on [$net getName], a tie net of cluster c$other"
      } else {
        lappend inputs $pin=[$net getName]
      }
    } elseif {$kind eq "tiehi" || $kind eq "tielo"} {
      set tie_net spare_c${tag}_tie_[string range $kind 3 end]
      if {$net eq "NULL" || [$net getName] ne $tie_net} {
        lappend faults "$name/$pin does not drive $tie_net"
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend outputs $pin=[$net getName]
    }
  }

  # A spare with every input tied cannot drive a functional net.
  if {[llength $inputs] == 0 && [llength $outputs] > 0} {
    lappend faults "$name drives [join $outputs {, }] with every input on its cluster's tie nets"
  }
  dict set tied $inst [expr {[llength $pins] ? [join $pins ","] : "-"}]
  if {$kind in {tiehi tielo}} {
    dict set status   $inst tie
  } elseif {[llength $inputs] > 0} {
    dict set status   $inst used
    dict set connects $inst [join [concat $inputs $outputs] ","]
  } else {
    dict set status   $inst free
  }
}

dict for {tag found} $flavours {
  if {[llength [lsort -unique $found]] > 1} {
    lappend faults "cluster c$tag mixes RVT and LVT logic cells"
  }
  dict set flavours $tag [lindex $found 0]
}

# ---------------------------------------------------------------- tie nets
# Every tie net of a cluster carries only that cluster's spares, with its
# tie cell the one driver.
set tags [lsort -unique [lmap place [dict values $spares] {lindex $place 0}]]
foreach tag $tags {
  foreach kind {tiehi tielo} {
    if {[$block findInst spare_c${tag}_$kind] eq "NULL"} {
      lappend faults "cluster c$tag has no spare_c${tag}_$kind"
    }
  }
  if {![dict exists $flavours $tag]} {
    lappend faults "cluster c$tag has no logic spares"
  }
}

foreach net [$block getNets] {
  set net_name [$net getName]
  if {![regexp {^spare_c([0-9]+)_tie_(hi|lo)$} $net_name -> tag level]} {
    continue
  }
  set driver spare_c${tag}_tie$level/[expr {$level eq "hi" ? "H" : "L"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [$inst getName]/[[$iterm getMTerm] getName]
    set own [expr {[dict exists $spares $inst] && [lindex [dict get $spares $inst] 0] eq $tag}]
    if {[$iterm isOutputSignal] && $pin ne $driver} {
      lappend faults "$net_name is driven by $pin, not by $driver alone"
    } elseif {!$own && ![dict exists $spares $inst]} {
      lappend faults "$net_name has the load $pin, which is not a spare of cluster c$tag"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend faults "$net_name reaches port [$bterm getName]"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "spare_table: FAULT $fault"
  }
  error "spare_table: [llength $faults] faults in the spare cells of $database, no table written"
}

# ---------------------------------------------------------------- flop clocks
# A free spare flop takes the clock of the nearest functional flop, read
# at that flop's CLK pin with the functional constraints. A used one whose
# CLK has left the tie net is read at its own CLK pin.
set flops {}
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock] && ![dict exists $spares $inst]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $register]
  }
}

set clocks {}
dict for {inst place} $spares {
  if {[lindex $place 1] ne "flop"} {
    dict set clocks $inst none
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && ![string match spare_c*_tie_* [$clock_net getName]]} {
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set names [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
    if {[llength $names] == 0} {
      error "spare_table: no clock reaches [get_full_name $clock_pin], the CLK of used spare [$inst getName]"
    }
    dict set clocks $inst [join $names "+"]
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest  ""
  set shortest Inf
  foreach flop $flops {
    set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest  [lindex $flop 2]
    }
  }
  if {$nearest eq ""} {
    error "spare_table: no functional flop for [$inst getName]"
  }
  set clock_pin [get_pins -of_objects $nearest -filter "lib_pin_name == CLK"]
  set names [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
  if {[llength $names] == 0} {
    error "spare_table: no clock reaches [get_full_name $clock_pin], the flop nearest [$inst getName]"
  }
  dict set clocks $inst [join $names "+"]
}

# ---------------------------------------------------------------- table
# rows by cluster number, then by kind in the order of the list above
set rows {}
dict for {inst place} $spares {
  lassign $place tag kind
  lappend rows [list [scan $tag %d] [lsearch $kinds $kind] $inst]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]

# Once a spare is used, each row gains its status, and a used spare the
# nets that it connects; a layout with every spare free has no such
# columns.
set used [llength [lsearch -all [dict values $status] used]]
set clock_width [tcl::mathfunc::max 5 {*}[lmap clock [dict values $clocks] {string length $clock}]]
if {$used} {
  set row_format "%-20s %-20s %9s %9s %-6s %-8s %-6s %-4s %-28s %-${clock_width}s %s"
} else {
  set row_format "%-20s %-20s %9s %9s %-6s %-8s %-6s %-4s %-28s %s%.0s"
}
set database_name [string map [list $project_dir/ ""] $database]
set output [open $table_file w]
puts $output "# maize_mre spare cells, written by flow/spare_table.tcl from $database_name"
puts $output [format $row_format instance master x_um y_um orient cluster kind vt tied_pins clock status]

set summary {}
foreach row $rows {
  set inst [lindex $row 2]
  lassign [dict get $spares $inst] tag kind
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set vt     [expr {[string match *_R [$master getName]] ? "RVT" : "LVT"}]
  set row [format $row_format [$inst getName] [$master getName] [format %9.3f [expr {double([$box xMin]) / $dbu}]] \
    [format %9.3f [expr {double([$box yMin]) / $dbu}]] [$inst getOrient] c$tag $kind $vt [dict get $tied $inst] \
    [dict get $clocks $inst] [dict get $status $inst]]
  if {[dict exists $connects $inst]} {
    append row " connects [dict get $connects $inst]"
  }
  puts $output $row

  # cell count, area and bounding box of each cluster
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![dict exists $summary $tag]} {
    dict set summary $tag [list 0 0.0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $summary $tag] count total x0 y0 x1 y1
  dict set summary $tag [list [incr count] [expr {$total + $area}] [expr {min($x0, [$box xMin])}] \
    [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# The centre is that of the cluster's bounding box.
puts $output ""
puts $output "# clusters"
puts $output [format "%-8s %-8s %5s %9s %11s %11s" cluster type cells area_um2 centre_x_um centre_y_um]
dict for {tag cluster} $summary {
  lassign $cluster count total x0 y0 x1 y1
  puts $output [format "%-8s %-8s %5d %9.3f %11.3f %11.3f" c$tag [dict get $flavours $tag] $count $total \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
close $output

puts "spare_table: [dict size $summary] clusters, [llength $rows] cells to $table_file, $used spares used"
