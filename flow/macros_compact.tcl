# ============================================================================
# macros_compact.tcl : compact outline, regfiles in one centre-band row
# ============================================================================

# macros.tcl places the bands, the channel mouths and, for a moment, the
# regfiles by its own rule. The compact centre band is too
# low for a pair of regfiles stacked in each half, so they are moved here
# into one row at the east end of the band.
source [file join [file dirname [info script]] macros.tcl]

# ---------------------------------------------------------------- centre band row
# A regfile has every pin on one face, its write side and its read side
# alike, so each port's two stores face each other across a channel of
# their own, where that port's core_clk and port-clock logic meet. West
# to east: port 1's receive store (pins east), port 1's channel, its
# transmit store (pins west) back to back with port 0's receive store
# (pins east), port 0's channel, its transmit store (pins west), and the
# port-clock strip along the east edge. Port 1's channel lies under the
# mouths of the bank 2 and 3 and bank 6 and 7 channels, so no store
# stands in front of a mouth and their read data runs straight on.
set pair_channel 18.0
set port_strip_min 8.0

set x_rx1 [expr {$x_bank2 + $bank_w - $file_w}]
set x_tx1 $x_bank7
set x_rx0 [expr {$x_tx1 + $file_w + $back_to_back}]
set x_tx0 [expr {$x_rx0 + $file_w + $pair_channel}]

# All four stores hang from the north band at one height, which leaves
# one lane of 24.5 um below the row for the traffic that crosses it, and no
# store stands in front of a mouth. Stores at different heights would
# meet back to back across most of the band's height, and two lanes of
# 12.9 um each lose more of their tracks to the cells in them.
set y_row [expr {$north_bottom - $stack_gap - $back_to_back - $file_h}]

# ---------------------------------------------------------------- centre band sums
# Each store must fit the band with its gaps, port 1's channel must be at
# least a bank channel wide, the east strip must hold the port-clock
# registers, and the row must leave the intake, arbitration and sequencer
# the west part of the band.
set centre_h    [expr {$north_bottom - $south_top}]
set column_h    [expr {$file_h + 2 * ($stack_gap + $back_to_back)}]
set channel_w   [expr {$x_tx1 - $x_rx1 - $file_w}]
set port_strip  [expr {$core_x1 - $x_tx0 - $file_w}]
set centre_west [expr {$x_rx1 - $core_x0}]
puts [format "macros: centre band %.2f um tall, regfile column %.2f um, port 1 channel %.2f um, east strip %.2f um, %.2f um west of the row" \
  $centre_h $column_h $channel_w $port_strip $centre_west]
if {$column_h > $centre_h} {
  error "macros: a regfile column needs [format %.2f $column_h] um and the centre band is [format %.2f $centre_h] um tall"
}
if {$channel_w < $pair_channel} {
  error "macros: port 1's channel is [format %.2f $channel_w] um, less than $pair_channel um"
}
if {$port_strip < $port_strip_min} {
  error "macros: the east strip is [format %.2f $port_strip] um, less than $port_strip_min um"
}
if {$centre_west < 0.5 * $core_w} {
  error "macros: the regfile row leaves [format %.2f $centre_west] um of the centre band, less than half of it"
}

# macros.tcl left them FIRM, which forbids a move
foreach store [list $rx1_store $tx1_store $rx0_store $tx0_store] {
  $store setPlacementStatus PLACED
}

place_memory $rx1_store $x_rx1 $y_row MY down
place_memory $tx1_store $x_tx1 $y_row R0 down
place_memory $rx0_store $x_rx0 $y_row MY down
place_memory $tx0_store $x_tx0 $y_row R0 down
