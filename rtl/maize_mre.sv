// ============================================================================
// maize_mre.sv : write-through mirror engine, top level
// ============================================================================

module maize_mre
  import mre_pkg::*;
#(
  parameter int PENDING_BURSTS = 16
) (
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

  // ------------------------------------------------------------------------
  // reset synchronizers
  // ------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_hif_n;
  logic rst_core_p0_n;
  logic rst_core_p1_n;
  logic rst_p0_n;
  logic rst_p1_n;
  logic rst_p0_core_n;
  logic rst_p1_core_n;
  logic rst_ring_n;
  logic rst_ring_core_n;
  logic rst_core_ring_n;

  mre_reset_sync u_rst_core      (.clk(core_clk), .rst_in_n(core_rst_n), .rst_out_n(rst_core_n));
  mre_reset_sync u_rst_hif       (.clk(hif_clk),  .rst_in_n(core_rst_n), .rst_out_n(rst_hif_n));
  mre_reset_sync u_rst_core_p0   (.clk(core_clk), .rst_in_n(p0_rst_n),   .rst_out_n(rst_core_p0_n));
  mre_reset_sync u_rst_core_p1   (.clk(core_clk), .rst_in_n(p1_rst_n),   .rst_out_n(rst_core_p1_n));
  mre_reset_sync u_rst_p0        (.clk(p0_clk),   .rst_in_n(p0_rst_n),   .rst_out_n(rst_p0_n));
  mre_reset_sync u_rst_p1        (.clk(p1_clk),   .rst_in_n(p1_rst_n),   .rst_out_n(rst_p1_n));
  mre_reset_sync u_rst_p0_core   (.clk(p0_clk),   .rst_in_n(core_rst_n), .rst_out_n(rst_p0_core_n));
  mre_reset_sync u_rst_p1_core   (.clk(p1_clk),   .rst_in_n(core_rst_n), .rst_out_n(rst_p1_core_n));
  mre_reset_sync u_rst_ring      (.clk(ring_clk), .rst_in_n(ring_rst_n), .rst_out_n(rst_ring_n));
  mre_reset_sync u_rst_ring_core (.clk(ring_clk), .rst_in_n(core_rst_n), .rst_out_n(rst_ring_core_n));
  mre_reset_sync u_rst_core_ring (.clk(core_clk), .rst_in_n(ring_rst_n), .rst_out_n(rst_core_ring_n));

  // a port's core-side logic is in reset with either its port or the core
  logic [1:0] rst_port_n;
  logic [1:0] rst_p_all_n;
  logic       rst_ring_all_n;
  logic       rst_core_hs_n;

  assign rst_port_n[0]  = rst_core_n & rst_core_p0_n;
  assign rst_port_n[1]  = rst_core_n & rst_core_p1_n;
  assign rst_p_all_n[0] = rst_p0_n & rst_p0_core_n;
  assign rst_p_all_n[1] = rst_p1_n & rst_p1_core_n;
  assign rst_ring_all_n = rst_ring_n & rst_ring_core_n;
  assign rst_core_hs_n  = rst_core_n & rst_core_ring_n;

  // ------------------------------------------------------------------------
  // internal nets
  // ------------------------------------------------------------------------

  // configuration and counters
  logic        cfg_enable;
  logic [23:0] cfg_s_id;
  logic [1:0][23:0] cfg_d_id;
  logic [15:0] cfg_timeout;
  logic        init_busy;
  logic [1:0]  port_hold;
  logic [1:0]  port_busy;
  logic [1:0]  tx_busy;
  logic [1:0]  port_active;
  logic [1:0]  stat_stale;
  logic [1:0]  stat_rx_drop;
  logic [1:0]  stat_timeout;
  logic [1:0]  stat_proto;
  logic        stat_reject;
  logic        stat_tlast;

  // buffer write
  logic               bufw_req;
  logic [ADDR_W-1:0]  bufw_addr;
  logic [127:0]       bufw_data;
  logic               bufw_grant;
  logic [POS_W-1:0]   host_wpos;

  // buffer read, per port
  logic [1:0]         bufr_req;
  logic [1:0][ADDR_W-1:0] bufr_addr;
  logic [1:0]         bufr_grant;
  logic [1:0]         bufr_rvalid;
  logic [1:0][127:0] bufr_rdata;

  // command queue
  logic        cmdq_valid;
  cmd_entry_t  cmdq_entry;
  logic        cmdq_pop;

  // sequencer and frame builders
  logic [1:0]  cmnd_valid;
  cmnd_t [1:0] cmnd;
  logic [1:0]  cmnd_ready;
  logic [1:0]  burst_valid;
  burst_t [1:0] burst;
  logic [1:0][4:0] burst_free;
  logic [1:0]  done_valid;
  logic [1:0][7:0] done_tag;
  logic [1:0][11:0] done_words;
  logic [1:0]  done_ready;

  // parsers to sequencer
  logic [1:0]  ev_valid;
  rx_event_t [1:0] ev;
  logic [1:0]  ev_ready;

  // sequencer to merger and intake
  logic [1:0]  rsp_valid;
  rsp_t [1:0] rsp;
  logic [1:0]  rsp_ready;
  logic        rej_valid;
  rsp_t        rej;
  logic        rej_ready;
  logic [1:0]  rel_valid;
  logic [1:0][7:0] rel_tag;
  logic        cpl_taken_valid;
  logic [7:0]  cpl_taken_tag;

  // frame builders to transmit crossings
  logic [1:0]  txw_valid;
  logic [1:0][63:0] txw_data;
  logic [1:0]  txl_valid;
  logic [1:0][8:0] txl_words;
  logic [1:0][7:0] txc_free_words;
  logic [1:0]  txl_full;

  // receive crossings to parsers
  logic [1:0]  rxs_valid;
  logic [1:0]  rxs_ready;
  logic [1:0][63:0] rxs_data;
  logic [1:0]  rxs_sof;
  logic [1:0]  rxs_eof;
  logic [1:0]  rxs_half;
  logic [1:0]  rxs_drop;

  // ------------------------------------------------------------------------
  // host intake
  // ------------------------------------------------------------------------

  mre_intake u_intake (
    .hif_clk         (hif_clk),
    .rst_hif_n       (rst_hif_n),
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .host_cmd_valid  (host_cmd_valid),
    .host_cmd_ready  (host_cmd_ready),
    .host_cmd_data   (host_cmd_data),
    .host_wr_tvalid  (host_wr_tvalid),
    .host_wr_tready  (host_wr_tready),
    .host_wr_tdata   (host_wr_tdata),
    .host_wr_tlast   (host_wr_tlast),
    .bufw_req        (bufw_req),
    .bufw_addr       (bufw_addr),
    .bufw_data       (bufw_data),
    .bufw_grant      (bufw_grant),
    .host_wpos       (host_wpos),
    .cmdq_valid      (cmdq_valid),
    .cmdq_entry      (cmdq_entry),
    .cmdq_pop        (cmdq_pop),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .cpl_taken_valid (cpl_taken_valid),
    .cpl_taken_tag   (cpl_taken_tag),
    .stat_reject     (stat_reject),
    .stat_tlast      (stat_tlast)
  );

  // ------------------------------------------------------------------------
  // data buffer
  // ------------------------------------------------------------------------

  mre_buffer u_buffer (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .rst_port_n  (rst_port_n),
    .scan_en     (scan_en),
    .bufw_req    (bufw_req),
    .bufw_addr   (bufw_addr),
    .bufw_data   (bufw_data),
    .bufw_grant  (bufw_grant),
    .bufr_req    (bufr_req),
    .bufr_addr   (bufr_addr),
    .bufr_grant  (bufr_grant),
    .bufr_rvalid (bufr_rvalid),
    .bufr_rdata  (bufr_rdata)
  );

  // ------------------------------------------------------------------------
  // exchange sequencer
  // ------------------------------------------------------------------------

  mre_sequencer u_sequencer (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .rst_port_n   (rst_port_n),
    .scan_en      (scan_en),
    .cfg_enable   (cfg_enable),
    .cfg_timeout  (cfg_timeout),
    .cmdq_valid   (cmdq_valid),
    .cmdq_entry   (cmdq_entry),
    .cmdq_pop     (cmdq_pop),
    .cmnd_valid   (cmnd_valid),
    .cmnd         (cmnd),
    .cmnd_ready   (cmnd_ready),
    .burst_valid  (burst_valid),
    .burst        (burst),
    .burst_free   (burst_free),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .done_words   (done_words),
    .done_ready   (done_ready),
    .ev_valid     (ev_valid),
    .ev           (ev),
    .ev_ready     (ev_ready),
    .rsp_valid    (rsp_valid),
    .rsp          (rsp),
    .rsp_ready    (rsp_ready),
    .rej_valid    (rej_valid),
    .rej          (rej),
    .rej_ready    (rej_ready),
    .rel_valid    (rel_valid),
    .rel_tag      (rel_tag),
    .port_hold    (port_hold),
    .port_busy    (port_busy),
    .init_busy    (init_busy),
    .stat_stale   (stat_stale),
    .stat_timeout (stat_timeout),
    .stat_proto   (stat_proto)
  );

  // ------------------------------------------------------------------------
  // frame builders
  // ------------------------------------------------------------------------

  mre_framer #(.PENDING_BURSTS(PENDING_BURSTS)) u_framer0 (
    .core_clk       (core_clk),
    .rst_port_n     (rst_port_n[0]),
    .scan_en        (scan_en),
    .cfg_s_id       (cfg_s_id),
    .cfg_d_id       (cfg_d_id[0]),
    .cmnd_valid     (cmnd_valid[0]),
    .cmnd           (cmnd[0]),
    .cmnd_ready     (cmnd_ready[0]),
    .burst_valid    (burst_valid[0]),
    .burst          (burst[0]),
    .burst_free     (burst_free[0]),
    .done_valid     (done_valid[0]),
    .done_tag       (done_tag[0]),
    .done_words     (done_words[0]),
    .done_ready     (done_ready[0]),
    .host_wpos      (host_wpos),
    .bufr_req       (bufr_req[0]),
    .bufr_addr      (bufr_addr[0]),
    .bufr_grant     (bufr_grant[0]),
    .bufr_rvalid    (bufr_rvalid[0]),
    .bufr_rdata     (bufr_rdata[0]),
    .txw_valid      (txw_valid[0]),
    .txw_data       (txw_data[0]),
    .txl_valid      (txl_valid[0]),
    .txl_words      (txl_words[0]),
    .txc_free_words (txc_free_words[0]),
    .txl_full       (txl_full[0]),
    .tx_busy        (tx_busy[0])
  );

  mre_framer #(.PENDING_BURSTS(PENDING_BURSTS)) u_framer1 (
    .core_clk       (core_clk),
    .rst_port_n     (rst_port_n[1]),
    .scan_en        (scan_en),
    .cfg_s_id       (cfg_s_id),
    .cfg_d_id       (cfg_d_id[1]),
    .cmnd_valid     (cmnd_valid[1]),
    .cmnd           (cmnd[1]),
    .cmnd_ready     (cmnd_ready[1]),
    .burst_valid    (burst_valid[1]),
    .burst          (burst[1]),
    .burst_free     (burst_free[1]),
    .done_valid     (done_valid[1]),
    .done_tag       (done_tag[1]),
    .done_words     (done_words[1]),
    .done_ready     (done_ready[1]),
    .host_wpos      (host_wpos),
    .bufr_req       (bufr_req[1]),
    .bufr_addr      (bufr_addr[1]),
    .bufr_grant     (bufr_grant[1]),
    .bufr_rvalid    (bufr_rvalid[1]),
    .bufr_rdata     (bufr_rdata[1]),
    .txw_valid      (txw_valid[1]),
    .txw_data       (txw_data[1]),
    .txl_valid      (txl_valid[1]),
    .txl_words      (txl_words[1]),
    .txc_free_words (txc_free_words[1]),
    .txl_full       (txl_full[1]),
    .tx_busy        (tx_busy[1])
  );

  // ------------------------------------------------------------------------
  // receive parsers
  // ------------------------------------------------------------------------

  mre_parser u_parser0 (
    .core_clk   (core_clk),
    .rst_port_n (rst_port_n[0]),
    .scan_en    (scan_en),
    .cfg_enable (cfg_enable),
    .cfg_s_id   (cfg_s_id),
    .cfg_d_id   (cfg_d_id[0]),
    .rxs_valid  (rxs_valid[0]),
    .rxs_ready  (rxs_ready[0]),
    .rxs_data   (rxs_data[0]),
    .rxs_sof    (rxs_sof[0]),
    .rxs_eof    (rxs_eof[0]),
    .rxs_half   (rxs_half[0]),
    .rxs_drop   (rxs_drop[0]),
    .ev_valid   (ev_valid[0]),
    .ev         (ev[0]),
    .ev_ready   (ev_ready[0]),
    .stat_drop  (stat_rx_drop[0])
  );

  mre_parser u_parser1 (
    .core_clk   (core_clk),
    .rst_port_n (rst_port_n[1]),
    .scan_en    (scan_en),
    .cfg_enable (cfg_enable),
    .cfg_s_id   (cfg_s_id),
    .cfg_d_id   (cfg_d_id[1]),
    .rxs_valid  (rxs_valid[1]),
    .rxs_ready  (rxs_ready[1]),
    .rxs_data   (rxs_data[1]),
    .rxs_sof    (rxs_sof[1]),
    .rxs_eof    (rxs_eof[1]),
    .rxs_half   (rxs_half[1]),
    .rxs_drop   (rxs_drop[1]),
    .ev_valid   (ev_valid[1]),
    .ev         (ev[1]),
    .ev_ready   (ev_ready[1]),
    .stat_drop  (stat_rx_drop[1])
  );

  // ------------------------------------------------------------------------
  // port crossings
  // ------------------------------------------------------------------------

  mre_tx_crossing u_txc0 (
    .core_clk       (core_clk),
    .rst_port_n     (rst_port_n[0]),
    .p_clk          (p0_clk),
    .rst_p_n        (rst_p0_n),
    .rst_p_all_n    (rst_p_all_n[0]),
    .scan_en        (scan_en),
    .port_hold      (port_hold[0]),
    .txw_valid      (txw_valid[0]),
    .txw_data       (txw_data[0]),
    .txl_valid      (txl_valid[0]),
    .txl_words      (txl_words[0]),
    .txc_free_words (txc_free_words[0]),
    .txl_full       (txl_full[0]),
    .tx_valid       (p0_tx_valid),
    .tx_ready       (p0_tx_ready),
    .tx_data        (p0_tx_data),
    .tx_sof         (p0_tx_sof),
    .tx_eof         (p0_tx_eof),
    .tx_half        (p0_tx_half),
    .tx_abort       (p0_tx_abort)
  );

  mre_rx_crossing u_rxc0 (
    .core_clk    (core_clk),
    .rst_port_n  (rst_port_n[0]),
    .p_clk       (p0_clk),
    .rst_p_all_n (rst_p_all_n[0]),
    .scan_en     (scan_en),
    .port_hold   (port_hold[0]),
    .rx_valid    (p0_rx_valid),
    .rx_ready    (p0_rx_ready),
    .rx_data     (p0_rx_data),
    .rx_sof      (p0_rx_sof),
    .rx_eof      (p0_rx_eof),
    .rx_half     (p0_rx_half),
    .rx_error    (p0_rx_error),
    .rxs_valid   (rxs_valid[0]),
    .rxs_ready   (rxs_ready[0]),
    .rxs_data    (rxs_data[0]),
    .rxs_sof     (rxs_sof[0]),
    .rxs_eof     (rxs_eof[0]),
    .rxs_half    (rxs_half[0]),
    .rxs_drop    (rxs_drop[0])
  );

  mre_tx_crossing u_txc1 (
    .core_clk       (core_clk),
    .rst_port_n     (rst_port_n[1]),
    .p_clk          (p1_clk),
    .rst_p_n        (rst_p1_n),
    .rst_p_all_n    (rst_p_all_n[1]),
    .scan_en        (scan_en),
    .port_hold      (port_hold[1]),
    .txw_valid      (txw_valid[1]),
    .txw_data       (txw_data[1]),
    .txl_valid      (txl_valid[1]),
    .txl_words      (txl_words[1]),
    .txc_free_words (txc_free_words[1]),
    .txl_full       (txl_full[1]),
    .tx_valid       (p1_tx_valid),
    .tx_ready       (p1_tx_ready),
    .tx_data        (p1_tx_data),
    .tx_sof         (p1_tx_sof),
    .tx_eof         (p1_tx_eof),
    .tx_half        (p1_tx_half),
    .tx_abort       (p1_tx_abort)
  );

  mre_rx_crossing u_rxc1 (
    .core_clk    (core_clk),
    .rst_port_n  (rst_port_n[1]),
    .p_clk       (p1_clk),
    .rst_p_all_n (rst_p_all_n[1]),
    .scan_en     (scan_en),
    .port_hold   (port_hold[1]),
    .rx_valid    (p1_rx_valid),
    .rx_ready    (p1_rx_ready),
    .rx_data     (p1_rx_data),
    .rx_sof      (p1_rx_sof),
    .rx_eof      (p1_rx_eof),
    .rx_half     (p1_rx_half),
    .rx_error    (p1_rx_error),
    .rxs_valid   (rxs_valid[1]),
    .rxs_ready   (rxs_ready[1]),
    .rxs_data    (rxs_data[1]),
    .rxs_sof     (rxs_sof[1]),
    .rxs_eof     (rxs_eof[1]),
    .rxs_half    (rxs_half[1]),
    .rxs_drop    (rxs_drop[1])
  );

  // ------------------------------------------------------------------------
  // status merger
  // ------------------------------------------------------------------------

  mre_merger u_merger (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .hif_clk         (hif_clk),
    .rst_hif_n       (rst_hif_n),
    .scan_en         (scan_en),
    .rsp_valid       (rsp_valid),
    .rsp             (rsp),
    .rsp_ready       (rsp_ready),
    .rej_valid       (rej_valid),
    .rej             (rej),
    .rej_ready       (rej_ready),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .cpl_taken_valid (cpl_taken_valid),
    .cpl_taken_tag   (cpl_taken_tag)
  );

  // ------------------------------------------------------------------------
  // register ring
  // ------------------------------------------------------------------------

  assign port_active = port_busy | tx_busy;

  mre_ring u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .rst_ring_all_n (rst_ring_all_n),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .rst_core_hs_n  (rst_core_hs_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_enable     (cfg_enable),
    .cfg_s_id       (cfg_s_id),
    .cfg_d_id       (cfg_d_id),
    .cfg_timeout    (cfg_timeout),
    .init_busy      (init_busy),
    .port_hold      (port_hold),
    .port_active    (port_active),
    .stat_stale     (stat_stale),
    .stat_rx_drop   (stat_rx_drop),
    .stat_timeout   (stat_timeout),
    .stat_proto     (stat_proto),
    .stat_reject    (stat_reject),
    .stat_tlast     (stat_tlast)
  );

  // ------------------------------------------------------------------------
  // scan outputs, stitched after the floorplan
  // ------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
