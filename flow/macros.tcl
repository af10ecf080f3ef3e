# ============================================================================
# macros.tcl : memory bands north and south, regfiles in the centre band
# ============================================================================

source [file join [file dirname [info script]] bands.tcl]

# ---------------------------------------------------------------- queries
# Macros are found by master and by a pattern on the instance name, and
# sorted by name, so bank k is the k-th of the data buffer.
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros: expected $count $master instances matching $pattern, found [llength $found]"
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# FN (MY here) puts a macro's pins on its east edge, R0 on its west edge.
# The pins are on M4, so a macro's height is moved by less than one M4
# pitch, away from the edge or macro it is flush with (up for 'up', down
# for 'down'), until its pins lie on M4 tracks; otherwise the router finds
# no access to them.
proc place_memory {inst x y orient {anchor up}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_pitch

  set pin_y ""
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }

  set y_dbu [expr {round($y * $dbu)}]
  set off   [expr {($y_dbu + $pin_y - $track_origin) % $track_pitch}]
  if {$off != 0} {
    set y_dbu [expr {$anchor eq "up" ? $y_dbu + $track_pitch - $off : $y_dbu - $off}]
  }

  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [string map {\\ {}} [$inst getName]] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set banks      [find_macros fakeram_256x128    {^u_buffer\.}              8]
set cmdq       [find_macros fakeram7_64x256    {^u_intake\.}              1]
set partners   [find_macros fakeram_256x64     {^u_merger\..*partner}     2]
set cplq       [find_macros fakeram_256x64     {^u_merger\.(?!.*partner)} 1]
set contexts0  [find_macros fakeram_256x64     {^u_sequencer\..*0}        2]
set contexts1  [find_macros fakeram_256x64     {^u_sequencer\..*1}        2]
set tx0_store  [find_macros fakeregfile_128x64 {^u_txc0\.}                1]
set rx0_store  [find_macros fakeregfile_128x64 {^u_rxc0\.}                1]
set tx1_store  [find_macros fakeregfile_128x64 {^u_txc1\.}                1]
set rx1_store  [find_macros fakeregfile_128x64 {^u_rxc1\.}                1]

# Stacked memories keep four M4 pitches apart: the lowest pin of the upper
# one sits 0.048 um above its edge, and a wire there against the lower
# one's top breaks M4 spacing. The regfiles keep their 1 um from the band.
set stack_gap 0.192

# ---------------------------------------------------------------- north band
# flush with the north edge; bank pairs face each other across 18 um
set y_north_bank [expr {$core_y1 - $bank_h}]
set y_ctx0_upper [expr {$core_y1 - $small_h}]
set y_ctx0_lower [expr {$core_y1 - 2 * $small_h - $stack_gap}]

place_memory $cmdq                 $x_cmdq  [expr {$core_y1 - $queue_h}] MY down
place_memory [lindex $banks 0]     $x_bank0 $y_north_bank                MY down
place_memory [lindex $banks 1]     $x_bank1 $y_north_bank                R0 down
place_memory [lindex $banks 2]     $x_bank2 $y_north_bank                MY down
place_memory [lindex $banks 3]     $x_bank3 $y_north_bank                R0 down
place_memory [lindex $contexts0 0] $x_ctx0  $y_ctx0_upper                MY down
place_memory [lindex $contexts0 1] $x_ctx0  $y_ctx0_lower                MY down

# ---------------------------------------------------------------- south band
# flush with the south edge; the merger's logic sits above the completion queue
set y_stack_upper [expr {$core_y0 + $small_h + $stack_gap}]

place_memory [lindex $partners 0]  $x_partner $y_stack_upper MY
place_memory [lindex $partners 1]  $x_partner $core_y0       MY
place_memory $cplq                 $x_cplq    $core_y0       R0
place_memory [lindex $banks 4]     $x_bank4   $core_y0       MY
place_memory [lindex $banks 5]     $x_bank5   $core_y0       R0
place_memory [lindex $banks 6]     $x_bank6   $core_y0       MY
place_memory [lindex $banks 7]     $x_bank7   $core_y0       R0
place_memory [lindex $contexts1 0] $x_ctx1    $y_stack_upper MY
place_memory [lindex $contexts1 1] $x_ctx1    $core_y0       MY

# ---------------------------------------------------------------- centre band
# Each port's two regfiles sit at the east end of its half, pins west, with
# a pin channel between them and room for the port-clock logic to the east.
set port_logic_w 20.0
set x_file_east  [expr {$core_x1 - $port_logic_w - $file_w}]
set x_file_west  [expr {$x_file_east - $pin_channel - $file_w}]
set y_file_upper [expr {$north_bottom - $stack_gap - $back_to_back - $file_h}]
set y_file_lower [expr {$south_top + $stack_gap + $back_to_back}]

place_memory $tx0_store $x_file_west $y_file_upper R0 down
place_memory $rx0_store $x_file_east $y_file_upper R0 down
place_memory $tx1_store $x_file_west $y_file_lower R0
place_memory $rx1_store $x_file_east $y_file_lower R0

# ---------------------------------------------------------------- channel mouths
# Soft blockages keep cells out of the last microns of each bank channel,
# where its read data leaves for the centre band, so the mouth stays free
# for wires while the channel's inner part holds the read registers.
set mouth_depth 6.0

proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "macros: soft blockage %8.3f %8.3f %8.3f %8.3f" $x0 $y0 $x1 $y1]
}

foreach {west_bank east_bank} [list $x_bank0 $x_bank1 $x_bank2 $x_bank3] {
  soft_blockage [expr {$west_bank + $bank_w}] $north_bottom $east_bank [expr {$north_bottom + $mouth_depth}]
}
foreach {west_bank east_bank} [list $x_bank4 $x_bank5 $x_bank6 $x_bank7] {
  soft_blockage [expr {$west_bank + $bank_w}] [expr {$south_top - $mouth_depth}] $east_bank $south_top
}

# ---------------------------------------------------------------- utilization
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_w * ($core_y1 - $core_y0)}]
puts [format "macros: %.0f um2 of macros, %.0f um2 of cells before taps, %.1f%% of a %.0f um2 core" \
  $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / $core_area}] $core_area]
