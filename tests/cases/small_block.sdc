# ============================================================================
# small_block.sdc : clocks of the small layout case
# ============================================================================

create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name hif_clk  -period 1882.353 -waveform {0 941.176} [get_ports hif_clk]
create_clock -name p0_clk   -period 2352.941 [get_ports p0_clk]
create_clock -name p1_clk   -period 2352.941 [get_ports p1_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_input_delay  0 -clock hif_clk [get_ports data_in]
set_output_delay 0 -clock ring_clk [get_ports data_out]
