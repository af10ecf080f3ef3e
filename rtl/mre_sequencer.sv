// ============================================================================
// mre_sequencer.sv : exchange sequencer with per-port context pipelines
// ============================================================================

module mre_sequencer
  import mre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_core_n,
  input  logic [1:0]             rst_port_n,
  input  logic                   scan_en,

  // configuration
  input  logic                   cfg_enable,
  input  logic [15:0]            cfg_timeout,

  // command queue
  input  logic                   cmdq_valid,
  input  cmd_entry_t             cmdq_entry,
  output logic                   cmdq_pop,

  // frame builders
  output logic [1:0]             cmnd_valid,
  output cmnd_t [1:0]            cmnd,
  input  logic [1:0]             cmnd_ready,
  output logic [1:0]             burst_valid,
  output burst_t [1:0]           burst,
  input  logic [1:0][4:0]        burst_free,
  input  logic [1:0]             done_valid,
  input  logic [1:0][TAG_W-1:0]  done_tag,
  input  logic [1:0][11:0]       done_words,
  output logic [1:0]             done_ready,

  // receive parsers
  input  logic [1:0]             ev_valid,
  input  rx_event_t [1:0]        ev,
  output logic [1:0]             ev_ready,

  // status merger
  output logic [1:0]             rsp_valid,
  output rsp_t [1:0]             rsp,
  input  logic [1:0]             rsp_ready,
  output logic                   rej_valid,
  output rsp_t                   rej,
  input  logic                   rej_ready,

  // buffer release to the intake
  output logic [1:0]             rel_valid,
  output logic [1:0][TAG_W-1:0]  rel_tag,

  // status and counters
  output logic [1:0]             port_hold,
  output logic [1:0]             port_busy,
  output logic                   init_busy,
  output logic [1:0]             stat_stale,
  output logic [1:0]             stat_timeout,
  output logic [1:0]             stat_proto
);

  // ------------------------------------------------------------------------
  // clock gates
  // ------------------------------------------------------------------------

  logic       control_clk;
  logic       entry_clk;
  logic [1:0] port_clk;
  logic       control_active;
  logic [1:0] port_active;
  logic       entry_valid;

  assign control_active = cmdq_pop || entry_valid || init_busy;

  mre_clock_gate u_gate_control (
    .clk      (core_clk),
    .enable   (control_active),
    .force_on (!rst_core_n),
    .scan_en  (scan_en),
    .gclk     (control_clk)
  );

  mre_clock_gate u_gate_entry (
    .clk      (core_clk),
    .enable   (cmdq_pop),
    .force_on (!rst_core_n),
    .scan_en  (scan_en),
    .gclk     (entry_clk)
  );

  mre_clock_gate u_gate_port0 (
    .clk      (core_clk),
    .enable   (port_active[0]),
    .force_on (!rst_core_n),
    .scan_en  (scan_en),
    .gclk     (port_clk[0])
  );

  mre_clock_gate u_gate_port1 (
    .clk      (core_clk),
    .enable   (port_active[1]),
    .force_on (!rst_core_n),
    .scan_en  (scan_en),
    .gclk     (port_clk[1])
  );

  // ------------------------------------------------------------------------
  // timeout tick
  // ------------------------------------------------------------------------

  logic [11:0] tick_prescale;
  logic [15:0] tick_units;
  logic [16:0] tick_units_next;
  logic        tick;

  assign tick_units_next = {1'b0, tick_units} + 17'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      tick_prescale <= '0;
      tick_units    <= '0;
      tick          <= 1'b0;
    end else if (cfg_timeout == '0) begin
      tick_prescale <= '0;
      tick_units    <= '0;
      tick          <= 1'b0;
    end else begin
      tick_prescale <= tick_prescale + 1'b1;
      tick          <= 1'b0;
      if (tick_prescale == 12'(TIMEOUT_UNIT - 1)) begin
        if (tick_units_next >= {1'b0, cfg_timeout}) begin
          tick_units <= '0;
          tick       <= 1'b1;
        end else begin
          tick_units <= tick_units_next[15:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // context initialization
  // ------------------------------------------------------------------------

  logic [TAG_W-1:0] init_tag;

  always_ff @(posedge control_clk) begin
    if (!rst_core_n) begin
      init_busy <= 1'b1;
      init_tag  <= '0;
    end else if (init_busy) begin
      init_tag <= init_tag + 1'b1;
      if (init_tag == '1) begin
        init_busy <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // command entry
  // ------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  cmd_entry_t entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       entry_issued;
  logic       open_request;
  logic       open_issue;
  logic       open_finished;
  logic [1:0] open_slot;
  logic [1:0] open_busy;
  logic [1:0][GEN_W-1:0] cmnd_gen;
  logic       entry_waiting;
  logic [1:0] any_open;

  // one entry at a time: it feeds both FCP_CMND requests until both are taken
  assign cmdq_pop = cmdq_valid && !entry_valid && cfg_enable && !init_busy && !port_hold[0]
                 && !port_hold[1] && (rej_ready || !cmdq_entry.reject);

  assign open_request  = entry_valid && !entry.reject && !entry_issued && !port_hold[0]
                      && !port_hold[1];
  assign open_issue    = open_request && open_slot[0] && open_slot[1];
  assign open_finished = entry_issued && open_busy == '0 && cmnd_valid == '0;

  always_ff @(posedge entry_clk) begin
    entry <= cmdq_entry;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_core_n) begin
      entry_valid  <= 1'b0;
      entry_issued <= 1'b0;
      rej_valid    <= 1'b0;
    end else if (cmdq_pop) begin
      entry_valid  <= 1'b1;
      entry_issued <= 1'b0;
      rej_valid    <= cmdq_entry.reject;
    end else if (rej_valid) begin
      if (rej_ready) begin
        entry_valid <= 1'b0;
        rej_valid   <= 1'b0;
      end
    end else if (open_issue) begin
      entry_issued <= 1'b1;
    end else if (open_finished) begin
      entry_valid  <= 1'b0;
      entry_issued <= 1'b0;
    end
  end

  // A command entry that has not opened will open on both ports, also
  // when a port hold delays it.
  assign entry_waiting = entry_valid && !entry_issued && !rej_valid;
  assign port_busy     = port_hold | any_open | open_busy | {2{entry_waiting}};

  always_comb begin
    rej        = '0;
    rej.tag    = entry.tag;
    rej.cmd_id = entry.cmd_id;
    rej.code   = CODE_REJECTED;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cmnd[p].tag    = entry.tag;
      cmnd[p].gen    = cmnd_gen[p];
      cmnd[p].attr   = entry.attr;
      cmnd[p].length = entry.length;
      cmnd[p].lun    = entry.lun;
      cmnd[p].cdb    = entry.cdb;
    end
  end

  // ------------------------------------------------------------------------
  // port 0 pipeline
  // ------------------------------------------------------------------------

  logic [1:0][TAG_W-1:0] ctx_addr;
  logic [1:0]            lo_ce;
  logic [1:0]            lo_we;
  logic [1:0][63:0]      lo_wdata;
  logic [1:0][63:0]      lo_rdata;
  logic [1:0]            hi_ce;
  logic [1:0]            hi_we;
  logic [1:0][63:0]      hi_wdata;
  logic [1:0][63:0]      hi_rdata;

  mre_seq_pipe u_port0 (
    .core_clk     (core_clk),
    .pipe_clk     (port_clk[0]),
    .rst_core_n   (rst_core_n),
    .rst_port_n   (rst_port_n[0]),
    .scan_en      (scan_en),
    .active       (port_active[0]),
    .init_busy    (init_busy),
    .init_tag     (init_tag),
    .tick         (tick),
    .open_request (open_request),
    .open_slot    (open_slot[0]),
    .open_issue   (open_issue),
    .open_busy    (open_busy[0]),
    .open_tag     (entry.tag),
    .open_cmd_id  (entry.cmd_id),
    .open_base    (entry.base),
    .open_words   (entry.length[15:4]),
    .cmnd_valid   (cmnd_valid[0]),
    .cmnd_gen     (cmnd_gen[0]),
    .cmnd_ready   (cmnd_ready[0]),
    .burst_valid  (burst_valid[0]),
    .burst        (burst[0]),
    .burst_free   (burst_free[0]),
    .done_valid   (done_valid[0]),
    .done_tag     (done_tag[0]),
    .done_words   (done_words[0]),
    .done_ready   (done_ready[0]),
    .ev_valid     (ev_valid[0]),
    .ev           (ev[0]),
    .ev_ready     (ev_ready[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp          (rsp[0]),
    .rsp_ready    (rsp_ready[0]),
    .rel_valid    (rel_valid[0]),
    .rel_tag      (rel_tag[0]),
    .port_hold    (port_hold[0]),
    .any_open     (any_open[0]),
    .stat_stale   (stat_stale[0]),
    .stat_timeout (stat_timeout[0]),
    .stat_proto   (stat_proto[0]),
    .ctx_addr     (ctx_addr[0]),
    .lo_ce        (lo_ce[0]),
    .lo_we        (lo_we[0]),
    .lo_wdata     (lo_wdata[0]),
    .lo_rdata     (lo_rdata[0]),
    .hi_ce        (hi_ce[0]),
    .hi_we        (hi_we[0]),
    .hi_wdata     (hi_wdata[0]),
    .hi_rdata     (hi_rdata[0])
  );

  mre_sram_256x64 u_ctx0_lo (
    .clk   (port_clk[0]),
    .ce    (lo_ce[0]),
    .we    (lo_we[0]),
    .addr  (ctx_addr[0]),
    .wdata (lo_wdata[0]),
    .rdata (lo_rdata[0])
  );

  mre_sram_256x64 u_ctx0_hi (
    .clk   (port_clk[0]),
    .ce    (hi_ce[0]),
    .we    (hi_we[0]),
    .addr  (ctx_addr[0]),
    .wdata (hi_wdata[0]),
    .rdata (hi_rdata[0])
  );

  // ------------------------------------------------------------------------
  // port 1 pipeline
  // ------------------------------------------------------------------------

  mre_seq_pipe u_port1 (
    .core_clk     (core_clk),
    .pipe_clk     (port_clk[1]),
    .rst_core_n   (rst_core_n),
    .rst_port_n   (rst_port_n[1]),
    .scan_en      (scan_en),
    .active       (port_active[1]),
    .init_busy    (init_busy),
    .init_tag     (init_tag),
    .tick         (tick),
    .open_request (open_request),
    .open_slot    (open_slot[1]),
    .open_issue   (open_issue),
    .open_busy    (open_busy[1]),
    .open_tag     (entry.tag),
    .open_cmd_id  (entry.cmd_id),
    .open_base    (entry.base),
    .open_words   (entry.length[15:4]),
    .cmnd_valid   (cmnd_valid[1]),
    .cmnd_gen     (cmnd_gen[1]),
    .cmnd_ready   (cmnd_ready[1]),
    .burst_valid  (burst_valid[1]),
    .burst        (burst[1]),
    .burst_free   (burst_free[1]),
    .done_valid   (done_valid[1]),
    .done_tag     (done_tag[1]),
    .done_words   (done_words[1]),
    .done_ready   (done_ready[1]),
    .ev_valid     (ev_valid[1]),
    .ev           (ev[1]),
    .ev_ready     (ev_ready[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp          (rsp[1]),
    .rsp_ready    (rsp_ready[1]),
    .rel_valid    (rel_valid[1]),
    .rel_tag      (rel_tag[1]),
    .port_hold    (port_hold[1]),
    .any_open     (any_open[1]),
    .stat_stale   (stat_stale[1]),
    .stat_timeout (stat_timeout[1]),
    .stat_proto   (stat_proto[1]),
    .ctx_addr     (ctx_addr[1]),
    .lo_ce        (lo_ce[1]),
    .lo_we        (lo_we[1]),
    .lo_wdata     (lo_wdata[1]),
    .lo_rdata     (lo_rdata[1]),
    .hi_ce        (hi_ce[1]),
    .hi_we        (hi_we[1]),
    .hi_wdata     (hi_wdata[1]),
    .hi_rdata     (hi_rdata[1])
  );

  mre_sram_256x64 u_ctx1_lo (
    .clk   (port_clk[1]),
    .ce    (lo_ce[1]),
    .we    (lo_we[1]),
    .addr  (ctx_addr[1]),
    .wdata (lo_wdata[1]),
    .rdata (lo_rdata[1])
  );

  mre_sram_256x64 u_ctx1_hi (
    .clk   (port_clk[1]),
    .ce    (hi_ce[1]),
    .we    (hi_we[1]),
    .addr  (ctx_addr[1]),
    .wdata (hi_wdata[1]),
    .rdata (hi_rdata[1])
  );

endmodule
