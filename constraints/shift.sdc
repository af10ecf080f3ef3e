# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- clocks
# One 100 MHz test clock drives every clock root during shift.
set test_period 10000.0

create_clock -name test_clk -period $test_period [get_ports {core_clk hif_clk p0_clk p1_clk ring_clk}]

# the flow sets ::clock_tree_built before it reads this file after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# setup: 3% of the period
set_clock_uncertainty -setup 300.00 [get_clocks test_clk]
set_clock_uncertainty -hold  8.00   [get_clocks test_clk]

# ---------------------------------------------------------------- mode
# every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory abstracts carry a typical view only, so their own arcs get
# twice the on-chip variation of the characterized cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ---------------------------------------------------------------- port budgets
# Outside delays count from the mean clock arrival at the port registers.
# Host and link ports keep their functional share of the period.
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival test_clk]

# host interface: 45% of the period
set host_inputs  [get_ports {host_cmd_valid host_cmd_data[*] host_wr_tvalid host_wr_tdata[*] host_wr_tlast host_cpl_ready}]
set host_outputs [get_ports {host_cmd_ready host_wr_tready host_cpl_valid host_cpl_data[*]}]
set_input_delay  {*}$outside -max 4500 $host_inputs
set_input_delay  {*}$outside -min 0    $host_inputs
set_output_delay {*}$outside -max 4500 $host_outputs
set_output_delay {*}$outside -min 0    $host_outputs

# ports 0 and 1: 50% of the period
set link_inputs  [get_ports {p0_tx_ready p0_rx_valid p0_rx_data[*] p0_rx_sof p0_rx_eof p0_rx_half p0_rx_error
                             p1_tx_ready p1_rx_valid p1_rx_data[*] p1_rx_sof p1_rx_eof p1_rx_half p1_rx_error}]
set link_outputs [get_ports {p0_tx_valid p0_tx_data[*] p0_tx_sof p0_tx_eof p0_tx_half p0_tx_abort p0_rx_ready
                             p1_tx_valid p1_tx_data[*] p1_tx_sof p1_tx_eof p1_tx_half p1_tx_abort p1_rx_ready}]
set_input_delay  {*}$outside -max 5000 $link_inputs
set_input_delay  {*}$outside -min 0    $link_inputs
set_output_delay {*}$outside -max 5000 $link_outputs
set_output_delay {*}$outside -min 0    $link_outputs

# register ring: 4 ns, as in functional mode
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$outside -max 4000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs

# scan ports: 40% of the period
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# ---------------------------------------------------------------- resets
# The reset pins are asynchronous and feed reset synchronizers only, which
# shift on the test clock like every other register.
set reset_pins [get_ports {core_rst_n p0_rst_n p1_rst_n ring_rst_n}]
set_max_delay $test_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
