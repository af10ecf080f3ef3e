# ============================================================================
# bands.tcl : macro band geometry shared by pin and macro placement
# ============================================================================

# The north and south bands hold the memories west to east, with pin
# channels and back-to-back gaps as the specification's floorplan section
# sums them. What is left of the core width goes to the free strip at the
# east end of each band.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]

# ---------------------------------------------------------------- macro sizes
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "bands: no LEF view of $master_name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

lassign [macro_size fakeram_256x128]    bank_w  bank_h
lassign [macro_size fakeram_256x64]     small_w small_h
lassign [macro_size fakeram7_64x256]    queue_w queue_h
lassign [macro_size fakeregfile_128x64] file_w  file_h

# ---------------------------------------------------------------- spacing
set pin_channel  14.0
set bank_channel 18.0
set back_to_back 1.0
set band_h       $bank_h

# ---------------------------------------------------------------- north band
set x_cmdq  $core_x0
set x_bank0 [expr {$x_cmdq  + $queue_w + $pin_channel}]
set x_bank1 [expr {$x_bank0 + $bank_w  + $bank_channel}]
set x_bank2 [expr {$x_bank1 + $bank_w  + $back_to_back}]
set x_bank3 [expr {$x_bank2 + $bank_w  + $bank_channel}]
set x_ctx0  [expr {$x_bank3 + $bank_w  + $back_to_back}]
set north_used [expr {$x_ctx0 + $small_w + $pin_channel - $core_x0}]

# ---------------------------------------------------------------- south band
set x_partner $core_x0
set x_cplq    [expr {$x_partner + $small_w + $pin_channel}]
set x_bank4   [expr {$x_cplq    + $small_w + $back_to_back}]
set x_bank5   [expr {$x_bank4   + $bank_w  + $bank_channel}]
set x_bank6   [expr {$x_bank5   + $bank_w  + $back_to_back}]
set x_bank7   [expr {$x_bank6   + $bank_w  + $bank_channel}]
set x_ctx1    [expr {$x_bank7   + $bank_w  + $back_to_back}]
set south_used [expr {$x_ctx1 + $small_w + $pin_channel - $core_x0}]

# ---------------------------------------------------------------- band sums
set north_free [expr {$core_w - $north_used}]
set south_free [expr {$core_w - $south_used}]

foreach {band used free} [list north $north_used $north_free south $south_used $south_free] {
  puts [format "bands: %s band %.2f um of macros and channels, free strip %.2f um, core %.2f um" \
    $band $used $free $core_w]
  if {$free < 0} {
    error "bands: the $band band needs [format %.2f $used] um and the core is [format %.2f $core_w] um wide"
  }
}

# ---------------------------------------------------------------- band edges
set north_bottom [expr {$core_y1 - $band_h}]
set south_top    [expr {$core_y0 + $band_h}]
