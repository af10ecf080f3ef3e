# ============================================================================
# pins.tcl : ports by edge, in interface order
# ============================================================================

source [file join [file dirname [info script]] bands.tcl]

# ---------------------------------------------------------------- port lists
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set host_cmd  [concat host_cmd_valid host_cmd_ready [bus host_cmd_data 128]]
set host_root [list core_clk hif_clk core_rst_n]
set host_wr   [concat host_wr_tvalid host_wr_tready host_wr_tlast [bus host_wr_tdata 128]]
set host_cpl  [concat host_cpl_valid host_cpl_ready [bus host_cpl_data 64]]

proc link_ports {port} {
  set tx [concat ${port}_tx_valid ${port}_tx_ready ${port}_tx_sof ${port}_tx_eof \
    ${port}_tx_half ${port}_tx_abort [bus ${port}_tx_data 64]]
  set rx [concat ${port}_rx_valid ${port}_rx_ready ${port}_rx_sof ${port}_rx_eof \
    ${port}_rx_half ${port}_rx_error [bus ${port}_rx_data 64]]
  concat $tx ${port}_clk ${port}_rst_n $rx
}

set ring_ports [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] \
  ring_out_valid [bus ring_out_data 8]]
set scan_ports [concat scan_en [bus scan_in 16] [bus scan_out 16]]

# ---------------------------------------------------------------- placement
# Pins are spread evenly over a stretch of an edge, in list order from
# 'from' towards 'to'. Side pins are on M4, bottom pins on M5.
proc place_stretch {edge from to pins} {
  set die_x    [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set step     [expr {($to - $from) / double([llength $pins])}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { place_pin -pin_name $pin -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_x $position] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list $position 0] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# west: host between the south-west stack and the command queue, north to south
set west_top    [expr {$core_y1 - $queue_h - 2.0}]
set west_bottom [expr {$south_top + 2.0}]
set west_pins   [concat $host_cmd $host_root $host_wr $host_cpl]
place_stretch west $west_top $west_bottom $west_pins

# east: port 0 in the upper half, port 1 in the lower half
set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_stretch east [expr {$core_y1 - 2.0}] [expr {$middle + 1.0}] [link_ports p0]
place_stretch east [expr {$middle - 1.0}] [expr {$core_y0 + 2.0}] [link_ports p1]

# south: ring and scan east of the port 1 contexts, ring in the corner
set south_west [expr {$x_ctx1 + $small_w + 2.0}]
set south_east [expr {$core_x1 - 2.0}]
place_stretch south $south_west $south_east [concat $scan_ports $ring_ports]

puts "pins: [llength $west_pins] west, [expr {2 * [llength [link_ports p0]]}] east,\
 [expr {[llength $scan_ports] + [llength $ring_ports]}] south"
