# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- clocks
set core_period 941.176
set hif_period  1882.353
set port_period 2352.941
set ring_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

# hif_clk is core_clk divided by two in the same PLL, so its rising edges
# fall on rising edges of core_clk. Paths between the two keep the default
# single-cycle relation at the core period in both directions.
create_clock -name hif_clk -period $hif_period -waveform [list 0 $core_period] [get_ports hif_clk]

create_clock -name p0_clk   -period $port_period [get_ports p0_clk]
create_clock -name p1_clk   -period $port_period [get_ports p1_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# the flow sets ::clock_tree_built before it reads this file after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# setup: 3% of each period, rounded up to 0.01 ps
set_clock_uncertainty -setup 28.24  [get_clocks core_clk]
set_clock_uncertainty -setup 56.48  [get_clocks hif_clk]
set_clock_uncertainty -setup 70.59  [get_clocks {p0_clk p1_clk}]
set_clock_uncertainty -setup 300.00 [get_clocks ring_clk]
set_clock_uncertainty -hold  8.00   [all_clocks]

# ---------------------------------------------------------------- mode
# scan shift is off; the test clock has a file of its own
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl

# host interface, hif_clk: 850 ps outside, DMA engine adjacent
set host_inputs  [get_ports {host_cmd_valid host_cmd_data[*] host_wr_tvalid host_wr_tdata[*] host_wr_tlast host_cpl_ready}]
set host_outputs [get_ports {host_cmd_ready host_wr_tready host_cpl_valid host_cpl_data[*]}]
set outside      [at_mean_arrival hif_clk]
set_input_delay  {*}$outside -max 850 $host_inputs
set_input_delay  {*}$outside -min 0   $host_inputs
set_output_delay {*}$outside -max 850 $host_outputs
set_output_delay {*}$outside -min 0   $host_outputs

# port 0, p0_clk: 1180 ps outside, MAC at the SerDes
set p0_inputs  [get_ports {p0_tx_ready p0_rx_valid p0_rx_data[*] p0_rx_sof p0_rx_eof p0_rx_half p0_rx_error}]
set p0_outputs [get_ports {p0_tx_valid p0_tx_data[*] p0_tx_sof p0_tx_eof p0_tx_half p0_tx_abort p0_rx_ready}]
set outside    [at_mean_arrival p0_clk]
set_input_delay  {*}$outside -max 1180 $p0_inputs
set_input_delay  {*}$outside -min 0    $p0_inputs
set_output_delay {*}$outside -max 1180 $p0_outputs
set_output_delay {*}$outside -min 0    $p0_outputs

# port 1, p1_clk: as port 0
set p1_inputs  [get_ports {p1_tx_ready p1_rx_valid p1_rx_data[*] p1_rx_sof p1_rx_eof p1_rx_half p1_rx_error}]
set p1_outputs [get_ports {p1_tx_valid p1_tx_data[*] p1_tx_sof p1_tx_eof p1_tx_half p1_tx_abort p1_rx_ready}]
set outside    [at_mean_arrival p1_clk]
set_input_delay  {*}$outside -max 1180 $p1_inputs
set_input_delay  {*}$outside -min 0    $p1_inputs
set_output_delay {*}$outside -max 1180 $p1_outputs
set_output_delay {*}$outside -min 0    $p1_outputs

# register ring, ring_clk: 4 ns outside
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set outside      [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max 4000 $ring_inputs
set_input_delay  {*}$outside -min 0    $ring_inputs
set_output_delay {*}$outside -max 4000 $ring_outputs
set_output_delay {*}$outside -min 0    $ring_outputs

# scan ports: the test controller sits beside the ring and runs at the
# ring's 10 ns, so its 40% budget is given against ring_clk here
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set outside      [at_mean_arrival ring_clk]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# ---------------------------------------------------------------- crossings
# Each pair of asynchronous clocks is bounded by the smaller period, without
# clock latency, so that at most one change of a Gray pointer is in flight
# and a handshake's held data settles before its synchronized strobe. Hold
# has no meaning between unrelated edges. The receiving side of every such
# path is a synchronizer first stage or a register loaded under a
# synchronized pointer or strobe.

# port 0 crossings: write and read Gray pointers, length FIFO words, open-frame flags
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p0_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p0_clk]

# port 0 crossings, reverse direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks p0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks p0_clk] -to [get_clocks core_clk]

# port 1 crossings: as port 0
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p1_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p1_clk]

# port 1 crossings, reverse direction
set_max_delay $core_period -ignore_clock_latency -from [get_clocks p1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks p1_clk] -to [get_clocks core_clk]

# register access handshake: acknowledge and read data towards the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# register access handshake: request and held write data towards the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan hops between clocks that no functional path joins: ring_clk into
# hif_clk at the head of the first chain and hif_clk into ring_clk at its
# tail, p0_clk into p1_clk and p1_clk into ring_clk in the last chain.
# Each hop passes a lock-up latch into a scan input, which scan_en leaves
# unused here, so the hops keep only the smaller period as a bound.
set_max_delay $hif_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks hif_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks hif_clk]

# scan hop, hif_clk into ring_clk
set_max_delay $hif_period -ignore_clock_latency -from [get_clocks hif_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks hif_clk] -to [get_clocks ring_clk]

# scan hop, p0_clk into p1_clk
set_max_delay $port_period -ignore_clock_latency -from [get_clocks p0_clk] -to [get_clocks p1_clk]
set_false_path -hold -from [get_clocks p0_clk] -to [get_clocks p1_clk]

# scan hop, p1_clk into ring_clk
set_max_delay $port_period -ignore_clock_latency -from [get_clocks p1_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks p1_clk] -to [get_clocks ring_clk]

# The reset pins are asynchronous and feed reset synchronizers only. Every
# one of them reaches a core_clk synchronizer, so the core period bounds it.
set reset_pins [get_ports {core_rst_n p0_rst_n p1_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
