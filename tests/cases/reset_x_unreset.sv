// ============================================================================
// reset_x_unreset.sv : stand-in top whose ring valid misses its reset
// ============================================================================

module maize_mre (
  // west: clocks and reset
  input  logic         core_clk,
  input  logic         hif_clk,
  input  logic         core_rst_n,

  // west: descriptors
  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [127:0] host_cmd_data,

  // west: write data
  input  logic         host_wr_tvalid,
  output logic         host_wr_tready,
  input  logic [127:0] host_wr_tdata,
  input  logic         host_wr_tlast,

  // west: completions
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [63:0]  host_cpl_data,

  // east: port 0
  input  logic         p0_clk,
  input  logic         p0_rst_n,
  output logic         p0_tx_valid,
  input  logic         p0_tx_ready,
  output logic [63:0]  p0_tx_data,
  output logic         p0_tx_sof,
  output logic         p0_tx_eof,
  output logic         p0_tx_half,
  output logic         p0_tx_abort,
  input  logic         p0_rx_valid,
  output logic         p0_rx_ready,
  input  logic [63:0]  p0_rx_data,
  input  logic         p0_rx_sof,
  input  logic         p0_rx_eof,
  input  logic         p0_rx_half,
  input  logic         p0_rx_error,

  // east: port 1
  input  logic         p1_clk,
  input  logic         p1_rst_n,
  output logic         p1_tx_valid,
  input  logic         p1_tx_ready,
  output logic [63:0]  p1_tx_data,
  output logic         p1_tx_sof,
  output logic         p1_tx_eof,
  output logic         p1_tx_half,
  output logic         p1_tx_abort,
  input  logic         p1_rx_valid,
  output logic         p1_rx_ready,
  input  logic [63:0]  p1_rx_data,
  input  logic         p1_rx_sof,
  input  logic         p1_rx_eof,
  input  logic         p1_rx_half,
  input  logic         p1_rx_error,

  // south: register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // south: scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ring_out_valid comes from a register that no reset clears
  logic ring_valid_q;

  always_ff @(posedge ring_clk) begin
    ring_valid_q <= ring_valid_q | ring_in_valid;
  end

  assign host_cmd_ready = core_rst_n;
  assign host_wr_tready = core_rst_n;
  assign host_cpl_valid = 1'b0;
  assign host_cpl_data  = '0;
  assign p0_tx_valid    = 1'b0;
  assign p0_tx_data     = '0;
  assign p0_tx_sof      = 1'b0;
  assign p0_tx_eof      = 1'b0;
  assign p0_tx_half     = 1'b0;
  assign p0_tx_abort    = 1'b0;
  assign p0_rx_ready    = p0_rst_n;
  assign p1_tx_valid    = 1'b0;
  assign p1_tx_data     = '0;
  assign p1_tx_sof      = 1'b0;
  assign p1_tx_eof      = 1'b0;
  assign p1_tx_half     = 1'b0;
  assign p1_tx_abort    = 1'b0;
  assign p1_rx_ready    = p1_rst_n;
  assign ring_out_data  = '0;
  assign ring_out_valid = ring_valid_q;
  assign scan_out       = '0;

endmodule
