// ============================================================================
// mre_merger.sv : response pairing, completion queue and completion port
// ============================================================================

module mre_merger
  import mre_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_core_n,
  input  logic             hif_clk,
  input  logic             rst_hif_n,
  input  logic             scan_en,

  input  logic [1:0]       rsp_valid,
  input  rsp_t [1:0]       rsp,
  output logic [1:0]       rsp_ready,
  input  logic             rej_valid,
  input  rsp_t             rej,
  output logic             rej_ready,

  output logic             host_cpl_valid,
  input  logic             host_cpl_ready,
  output logic [63:0]      host_cpl_data,

  output logic             cpl_taken_valid,
  output logic [TAG_W-1:0] cpl_taken_tag
);

  localparam int INPUT_DEPTH = 4;
  localparam int ORDER_DEPTH = 8;

  // what a partner store keeps of a response, the tag being its address
  typedef struct packed {
    logic       good;
    logic [2:0] code;
    logic [7:0] scsi_status;
    logic [3:0] sense_key;
    logic [7:0] asc;
    logic [7:0] ascq;
  } status_t;

  // ==========================================================================
  // clock gates
  // ==========================================================================

  logic hif_gclk;
  logic core_gclk;
  logic table_gclk;
  logic hif_active;
  logic core_active;
  logic table_active;
  logic hif_reset;
  logic core_reset;

  assign hif_reset  = !rst_hif_n;
  assign core_reset = !rst_core_n;

  mre_clock_gate u_gate_hif (
    .clk      (hif_clk),
    .enable   (hif_active),
    .force_on (hif_reset),
    .scan_en  (scan_en),
    .gclk     (hif_gclk)
  );

  mre_clock_gate u_gate_core (
    .clk      (core_clk),
    .enable   (core_active),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (core_gclk)
  );

  mre_clock_gate u_gate_table (
    .clk      (core_clk),
    .enable   (table_active),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (table_gclk)
  );

  // ==========================================================================
  // input queues
  // ==========================================================================

  // One queue per port, and a queue of arrival cycles that keeps the order
  // across ports: an entry holds which ports pushed in that cycle.
  rsp_t       input_mem_q   [2][INPUT_DEPTH];
  logic [2:0] input_write_q [2];
  logic [2:0] input_read_q  [2];
  logic [1:0] input_ready_q;
  logic [1:0] order_mem_q   [ORDER_DEPTH];
  logic [3:0] order_write_q;
  logic [3:0] order_read_q;
  logic       rej_held_q;
  logic       rej_ready_q;
  logic       last_rej_q;
  rsp_t       rej_q;

  logic       order_avail;
  logic [1:0] order_head;
  logic       take_rej;
  logic       take_rsp;
  logic       pick_port;
  logic [1:0] input_pop;
  logic [2:0] input_count_next [2];
  rsp_t       pick_rsp;

  assign order_avail = order_write_q != order_read_q;
  assign order_head  = order_mem_q[order_read_q[2:0]];
  assign take_rej    = rej_held_q & (!order_avail | !last_rej_q);
  assign take_rsp    = order_avail & !take_rej;
  assign pick_port   = !order_head[0];
  assign input_pop   = {take_rsp & pick_port, take_rsp & !pick_port};
  assign pick_rsp    = input_mem_q[pick_port][input_read_q[pick_port][1:0]];

  // ready promises room for three more pushes
  for (genvar p = 0; p < 2; p++) begin : g_input
    assign input_count_next[p] = input_write_q[p] + 3'(rsp_valid[p]) - input_read_q[p] - 3'(input_pop[p]);

    always_ff @(posedge core_gclk) begin
      if (!rst_core_n) begin
        input_write_q[p] <= 3'd0;
        input_read_q[p]  <= 3'd0;
        input_ready_q[p] <= 1'b0;
      end else begin
        input_write_q[p] <= input_write_q[p] + 3'(rsp_valid[p]);
        input_read_q[p]  <= input_read_q[p] + 3'(input_pop[p]);
        input_ready_q[p] <= (input_count_next[p] <= 3'(INPUT_DEPTH - 3));
      end
    end

    always_ff @(posedge core_gclk) begin
      if (rsp_valid[p]) begin
        input_mem_q[p][input_write_q[p][1:0]] <= rsp[p];
      end
    end
  end

  assign rsp_ready = input_ready_q;

  // With both ports in one entry, port 0 is taken first and port 1 pops it.
  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      order_write_q <= 4'd0;
      order_read_q  <= 4'd0;
    end else begin
      order_write_q <= order_write_q + 4'(rsp_valid != 2'b00);
      order_read_q  <= order_read_q + 4'(take_rsp & (order_head != 2'b11));
    end
  end

  always_ff @(posedge core_gclk) begin
    if (rsp_valid != 2'b00) begin
      order_mem_q[order_write_q[2:0]] <= rsp_valid;
    end
    if (take_rsp & (order_head == 2'b11)) begin
      order_mem_q[order_read_q[2:0]] <= 2'b10;
    end
  end

  // rejected commands, one held at a time
  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      rej_held_q  <= 1'b0;
      rej_ready_q <= 1'b0;
      last_rej_q  <= 1'b0;
    end else begin
      rej_held_q  <= (rej_held_q & !take_rej) | (rej_valid & rej_ready_q);
      rej_ready_q <= !((rej_held_q & !take_rej) | (rej_valid & rej_ready_q));
      last_rej_q  <= take_rej | (last_rej_q & !take_rsp);
    end
  end

  always_ff @(posedge core_gclk) begin
    if (rej_valid & rej_ready_q) begin
      rej_q <= rej;
    end
  end

  assign rej_ready = rej_ready_q;

  // ==========================================================================
  // partner stores
  // ==========================================================================

  logic            s1_valid_q;
  logic            s1_reject_q;
  logic            s1_port_q;
  rsp_t            s1_rsp_q;
  logic [TAGS-1:0] held0_q;
  logic [TAGS-1:0] held1_q;

  logic            other_held;
  logic            s1_merge;
  logic            s1_store;
  logic [TAGS-1:0] set_hit;
  logic [TAGS-1:0] clear_hit;
  logic [63:0]     partner_wdata;
  status_t         partner0_rdata;
  status_t         partner1_rdata;
  logic [31:0]     partner0_unused;
  logic [31:0]     partner1_unused;

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= take_rej | take_rsp;
    end
  end

  always_ff @(posedge core_gclk) begin
    s1_reject_q <= take_rej;
    s1_port_q   <= pick_port;
    s1_rsp_q    <= take_rej ? rej_q : pick_rsp;
  end

  // The first response of a pair is stored; the second reads it back.
  assign other_held    = s1_port_q ? held0_q[s1_rsp_q.tag] : held1_q[s1_rsp_q.tag];
  assign s1_merge      = s1_valid_q & !s1_reject_q & other_held;
  assign s1_store      = s1_valid_q & !s1_reject_q & !other_held;
  assign set_hit       = s1_store ? TAGS'(1) << s1_rsp_q.tag : '0;
  assign clear_hit     = s1_merge ? TAGS'(1) << s1_rsp_q.tag : '0;
  assign partner_wdata = {32'd0, s1_rsp_q[31:0]};

  mre_sram_256x64 u_partner0 (
    .clk   (core_gclk),
    .ce    (s1_port_q ? s1_merge : s1_store),
    .we    (s1_store & !s1_port_q),
    .addr  (s1_rsp_q.tag),
    .wdata (partner_wdata),
    .rdata ({partner0_unused, partner0_rdata})
  );

  mre_sram_256x64 u_partner1 (
    .clk   (core_gclk),
    .ce    (s1_port_q ? s1_store : s1_merge),
    .we    (s1_store & s1_port_q),
    .addr  (s1_rsp_q.tag),
    .wdata (partner_wdata),
    .rdata ({partner1_unused, partner1_rdata})
  );

  always_ff @(posedge table_gclk) begin
    if (!rst_core_n) begin
      held0_q <= '0;
      held1_q <= '0;
    end else begin
      if (!s1_port_q) begin
        held0_q <= held0_q | set_hit;
        held1_q <= held1_q & ~clear_hit;
      end else begin
        held0_q <= held0_q & ~clear_hit;
        held1_q <= held1_q | set_hit;
      end
    end
  end

  // the table clock runs only for a response in stage 1
  assign table_active = s1_valid_q & !s1_reject_q;

  // ==========================================================================
  // completion build
  // ==========================================================================

  logic        s2_valid_q;
  logic        s2_reject_q;
  logic        s2_port_q;
  rsp_t        s2_rsp_q;
  logic        s3_valid_q;
  logic        s3_reject_q;
  logic        s3_port_q;
  rsp_t        s3_rsp_q;
  status_t     s3_first_q;
  status_t     first_rdata;
  logic        first_bad;
  logic        second_bad;
  completion_t completion;

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_merge | (s1_valid_q & s1_reject_q);
      s3_valid_q <= s2_valid_q;
    end
  end

  // the stored response comes from the other port's store
  assign first_rdata = s2_port_q ? partner0_rdata : partner1_rdata;

  always_ff @(posedge core_gclk) begin
    s2_reject_q <= s1_reject_q;
    s2_port_q   <= s1_port_q;
    s2_rsp_q    <= s1_rsp_q;
    s3_reject_q <= s2_reject_q;
    s3_port_q   <= s2_port_q;
    s3_rsp_q    <= s2_rsp_q;
    s3_first_q  <= first_rdata;
  end

  // The stored response arrived first, so its failure is reported first.
  // Each leg reports the status byte of a TARGET end only: an FCP_RSP with
  // a format error ends with PROTOCOL and may carry any status byte, which
  // the completion gives as 0. The sense key, ASC and ASCQ of an
  // end that is not TARGET are 0 already, since the parser clears them on
  // a format error and the sequencer's other ends carry none.
  assign first_bad  = !s3_first_q.good;
  assign second_bad = !s3_rsp_q.good;

  always_comb begin
    completion             = '0;
    completion.tag         = s3_rsp_q.tag;
    completion.cmd_id      = s3_rsp_q.cmd_id;
    if (s3_reject_q) begin
      completion.code        = CODE_REJECTED;
    end else if (first_bad) begin
      completion.code        = s3_first_q.code;
      completion.port        = !s3_port_q;
      completion.scsi_status = (s3_first_q.code == CODE_TARGET) ? s3_first_q.scsi_status : 8'd0;
      completion.sense_key   = s3_first_q.sense_key;
      completion.asc         = s3_first_q.asc;
      completion.ascq        = s3_first_q.ascq;
    end else if (second_bad) begin
      completion.code        = s3_rsp_q.code;
      completion.port        = s3_port_q;
      completion.scsi_status = (s3_rsp_q.code == CODE_TARGET) ? s3_rsp_q.scsi_status : 8'd0;
      completion.sense_key   = s3_rsp_q.sense_key;
      completion.asc         = s3_rsp_q.asc;
      completion.ascq        = s3_rsp_q.ascq;
    end else begin
      completion.good        = 1'b1;
      completion.code        = CODE_GOOD;
    end
  end

  // ==========================================================================
  // completion queue
  // ==========================================================================

  // One entry per tag in use, so the queue never overflows. Writes take the
  // single port first.
  logic [7:0]  cplq_write_q;
  logic [7:0]  cplq_read_q;
  logic [8:0]  cplq_count_q;
  logic        cplq_inflight_q;
  logic [1:0]  cross_write_q;
  logic [1:0]  cross_taken_q;
  logic [63:0] cross_mem_q [2];
  logic [1:0]  host_load_q;
  logic [1:0]  host_taken_q;
  logic        taken_valid_q;
  logic [7:0]  taken_tag_q;

  logic        cross_room;
  logic        cplq_read;
  logic [63:0] cplq_rdata;
  logic        taken_pending;

  assign cross_room    = (cross_write_q - cross_taken_q) != 2'd2;
  assign cplq_read     = !s3_valid_q & (cplq_count_q != 9'd0) & !cplq_inflight_q & cross_room;
  assign taken_pending = host_taken_q != cross_taken_q;

  mre_sram_256x64 u_cplq (
    .clk   (core_gclk),
    .ce    (s3_valid_q | cplq_read),
    .we    (s3_valid_q),
    .addr  (s3_valid_q ? cplq_write_q : cplq_read_q),
    .wdata (completion),
    .rdata (cplq_rdata)
  );

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      cplq_write_q    <= 8'd0;
      cplq_read_q     <= 8'd0;
      cplq_count_q    <= 9'd0;
      cplq_inflight_q <= 1'b0;
      cross_write_q   <= 2'd0;
      cross_taken_q   <= 2'd0;
      taken_valid_q   <= 1'b0;
    end else begin
      cplq_write_q    <= cplq_write_q + 8'(s3_valid_q);
      cplq_read_q     <= cplq_read_q + 8'(cplq_read);
      cplq_count_q    <= cplq_count_q + 9'(s3_valid_q) - 9'(cplq_read);
      cplq_inflight_q <= cplq_read;
      cross_write_q   <= cross_write_q + 2'(cplq_inflight_q);
      cross_taken_q   <= cross_taken_q + 2'(taken_pending);
      taken_valid_q   <= taken_pending;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (cplq_inflight_q) begin
      cross_mem_q[cross_write_q[0]] <= cplq_rdata;
    end
    if (taken_pending) begin
      taken_tag_q <= cross_mem_q[cross_taken_q[0]][63:56];
    end
  end

  assign cpl_taken_valid = taken_valid_q;
  assign cpl_taken_tag   = taken_tag_q;

  // ==========================================================================
  // completion port (hif_clk)
  // ==========================================================================

  // An entry stays in the crossing until the host has taken it, so the core
  // side reads the taken tag from its own copy.
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_taken;
  logic        out_load;

  assign out_taken = out_valid_q & host_cpl_ready;
  assign out_load  = rst_core_n
                   & (host_load_q != cross_write_q)
                   & (!out_valid_q | out_taken);

  always_ff @(posedge hif_gclk) begin
    if (!rst_hif_n) begin
      out_valid_q  <= 1'b0;
      host_load_q  <= 2'd0;
      host_taken_q <= 2'd0;
    end else begin
      out_valid_q  <= out_load | (out_valid_q & !out_taken);
      host_load_q  <= host_load_q + 2'(out_load);
      host_taken_q <= host_taken_q + 2'(out_taken);
    end
  end

  always_ff @(posedge hif_gclk) begin
    if (out_load) begin
      out_data_q <= cross_mem_q[host_load_q[0]];
    end
  end

  assign host_cpl_valid = out_valid_q;
  assign host_cpl_data  = out_data_q;

  assign hif_active = out_valid_q | (host_load_q != cross_write_q);

  // ==========================================================================
  // core activity
  // ==========================================================================

  assign core_active = (rsp_valid != 2'b00)
                     | (input_ready_q != 2'b11)
                     | rej_valid
                     | rej_held_q
                     | !rej_ready_q
                     | order_avail
                     | s1_valid_q
                     | s2_valid_q
                     | s3_valid_q
                     | cplq_inflight_q
                     | ((cplq_count_q != 9'd0) & cross_room)
                     | taken_pending
                     | taken_valid_q;

endmodule
