// ============================================================================
// mre_seq_pipe.sv : exchange context pipeline of one port
// ============================================================================

module mre_seq_pipe
  import mre_pkg::*;
(
  input  logic              core_clk,
  input  logic              pipe_clk,
  input  logic              rst_core_n,
  input  logic              rst_port_n,
  input  logic              scan_en,
  output logic              active,

  // shared walks and timer
  input  logic              init_busy,
  input  logic [TAG_W-1:0]  init_tag,
  input  logic              tick,

  // exchange open
  input  logic              open_request,
  output logic              open_slot,
  input  logic              open_issue,
  output logic              open_busy,
  input  logic [TAG_W-1:0]  open_tag,
  input  logic [15:0]       open_cmd_id,
  input  logic [POS_W-1:0]  open_base,
  input  logic [11:0]       open_words,
  output logic              cmnd_valid,
  output logic [GEN_W-1:0]  cmnd_gen,
  input  logic              cmnd_ready,

  // frame builder
  output logic              burst_valid,
  output burst_t            burst,
  input  logic [4:0]        burst_free,
  input  logic              done_valid,
  input  logic [TAG_W-1:0]  done_tag,
  input  logic [11:0]       done_words,
  output logic              done_ready,

  // receive parser
  input  logic              ev_valid,
  input  rx_event_t         ev,
  output logic              ev_ready,

  // merger and intake
  output logic              rsp_valid,
  output rsp_t              rsp,
  input  logic              rsp_ready,
  output logic              rel_valid,
  output logic [TAG_W-1:0]  rel_tag,

  // status
  output logic              port_hold,
  output logic              any_open,
  output logic              stat_stale,
  output logic              stat_timeout,
  output logic              stat_proto,

  // context macros, whose upper read bits are spare
  output logic [TAG_W-1:0]  ctx_addr,
  output logic              lo_ce,
  output logic              lo_we,
  output logic [63:0]       lo_wdata,
  output logic              hi_ce,
  output logic              hi_we,
  output logic [63:0]       hi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       lo_rdata,
  input  logic [63:0]       hi_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // ------------------------------------------------------------------------
  // operations and context layout
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    OP_DONE  = 3'd0,
    OP_XFER  = 3'd1,
    OP_RSP   = 3'd2,
    OP_OPEN  = 3'd3,
    OP_VISIT = 3'd4,
    OP_SWEEP = 3'd5
  } op_t;

  typedef enum logic [1:0] {
    STATE_IDLE   = 2'd0,
    STATE_OPEN   = 2'd1,
    STATE_CLOSED = 2'd2
  } state_t;

  // Low macro: fields that every operation may change. Words are counted
  // down from the length, so the release test is a compare beside the
  // subtraction instead of after an adder.
  typedef struct packed {
    logic        released;
    logic [1:0]  age;
    logic [5:0]  outstanding;
    logic [11:0] remaining;
    logic [11:0] next;
    state_t      state;
  } dynamic_t;

  // high macro: fields written only when the exchange opens
  typedef struct packed {
    logic [11:0]      length;
    logic [POS_W-1:0] base;
    logic [15:0]      cmd_id;
    logic [GEN_W-1:0] gen;
  } static_t;

  localparam int DYNAMIC_W = $bits(dynamic_t);
  localparam int STATIC_W  = $bits(static_t);

  // ------------------------------------------------------------------------
  // port reset sweep
  // ------------------------------------------------------------------------

  logic             sweep_pending;
  logic             sweep_go;
  logic [TAG_W-1:0] sweep_tag;

  // request and hold run on the free clock, so they see every reset edge
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      sweep_pending <= 1'b0;
      port_hold     <= 1'b1;
    end else begin
      port_hold <= !rst_port_n || sweep_pending || init_busy;
      if (!rst_port_n && !init_busy) begin
        sweep_pending <= 1'b1;
      end else if (sweep_go && sweep_tag == '1) begin
        sweep_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_port_n) begin
      sweep_tag <= '0;
    end else if (sweep_go) begin
      sweep_tag <= sweep_tag + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // timeout visits
  // ------------------------------------------------------------------------

  logic             visit_active;
  logic             visit_again;
  logic             visit_go;
  logic [TAG_W-1:0] visit_tag;
  logic             visit_round_end;

  assign visit_round_end = visit_go && visit_tag == '1;

  // a tick during a round starts one more round after it
  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      visit_active <= 1'b0;
      visit_again  <= 1'b0;
      visit_tag    <= '0;
    end else begin
      if (visit_go) begin
        visit_tag <= visit_tag + 1'b1;
      end
      if (visit_round_end) begin
        visit_active <= visit_again || tick;
        visit_again  <= visit_again && tick;
      end else if (tick) begin
        visit_active <= 1'b1;
        visit_again  <= visit_active;
      end
    end
  end

  // ------------------------------------------------------------------------
  // burst done hold
  // ------------------------------------------------------------------------

  logic             done_held;
  logic             done_issued;
  logic             done_take;
  logic             done_go;
  logic             done_finish;
  logic [TAG_W-1:0] done_hold_tag;
  logic [11:0]      done_hold_words;

  assign done_ready = !done_held && rst_port_n;
  assign done_take  = done_valid && done_ready;

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      done_held   <= 1'b0;
      done_issued <= 1'b0;
    end else if (done_take) begin
      done_held   <= 1'b1;
      done_issued <= 1'b0;
    end else if (done_go) begin
      done_issued <= 1'b1;
    end else if (done_finish || (!rst_port_n && !done_issued)) begin
      done_held <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (done_take) begin
      done_hold_tag   <= done_tag;
      done_hold_words <= done_words;
    end
  end

  // ------------------------------------------------------------------------
  // parser event hold
  // ------------------------------------------------------------------------

  logic             event_held;
  logic             event_issued;
  logic             event_take;
  logic             event_go;
  logic             event_finish;
  logic             event_clk;

  // event fields, with the XFER_RDY range arithmetic done on capture
  logic [TAG_W-1:0] event_tag;
  logic [GEN_W-1:0] event_gen;
  logic             event_is_rsp;
  logic [15:0]      event_rx_id;
  logic [15:0]      event_offset;
  logic [11:0]      event_words;
  logic [12:0]      event_end;
  logic             event_format_ok;
  logic             event_good;
  logic [2:0]       event_code;
  logic [7:0]       event_scsi_status;
  logic [3:0]       event_sense_key;
  logic [7:0]       event_asc;
  logic [7:0]       event_ascq;

  logic             offset_aligned;
  logic             length_aligned;
  logic [2:0]       rsp_code;

  assign ev_ready   = !event_held && rst_port_n;
  assign event_take = ev_valid && ev_ready;

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      event_held   <= 1'b0;
      event_issued <= 1'b0;
    end else if (event_take) begin
      event_held   <= 1'b1;
      event_issued <= 1'b0;
    end else if (event_go) begin
      event_issued <= 1'b1;
    end else if (event_finish || (!rst_port_n && !event_issued)) begin
      event_held <= 1'b0;
    end
  end

  assign offset_aligned = ev.data_ro[31:16] == '0 && ev.data_ro[3:0] == '0;
  assign length_aligned = ev.burst_len[31:16] == '0 && ev.burst_len[3:0] == '0 && ev.burst_len[15:4] != '0;

  always_comb begin
    if (ev.rsp_format_error) begin
      rsp_code = CODE_PROTOCOL;
    end else if (!ev.rsp_good) begin
      rsp_code = CODE_TARGET;
    end else begin
      rsp_code = CODE_GOOD;
    end
  end

  mre_clock_gate u_gate_event (
    .clk      (core_clk),
    .enable   (event_take),
    .force_on (!rst_core_n),
    .scan_en  (scan_en),
    .gclk     (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_tag         <= ev.ox_id[TAG_W-1:0];
    event_gen         <= ev.ox_id[15:TAG_W];
    event_is_rsp      <= ev.is_rsp;
    event_rx_id       <= ev.rx_id;
    event_offset      <= ev.data_ro[15:0];
    event_words       <= ev.burst_len[15:4];
    event_end         <= {1'b0, ev.data_ro[15:4]} + {1'b0, ev.burst_len[15:4]};
    event_format_ok   <= offset_aligned && length_aligned;
    event_good        <= ev.rsp_good && !ev.rsp_format_error;
    event_code        <= rsp_code;
    event_scsi_status <= ev.scsi_status;
    event_sense_key   <= ev.sense_key;
    event_asc         <= ev.asc;
    event_ascq        <= ev.ascq;
  end

  // ------------------------------------------------------------------------
  // stage registers
  // ------------------------------------------------------------------------

  logic             s0_issue;
  op_t              s0_op;
  logic [TAG_W-1:0] s0_tag;

  logic             s1_valid;
  op_t              s1_op;
  logic [TAG_W-1:0] s1_tag;

  logic             s2_valid;
  op_t              s2_op;
  logic [TAG_W-1:0] s2_tag;
  dynamic_t         s2_dynamic;
  static_t          s2_static;

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_issue;
      s2_valid <= s1_valid;
    end
  end

  // macro data is registered untouched, since it arrives late in the cycle
  always_ff @(posedge pipe_clk) begin
    s1_op      <= s0_op;
    s1_tag     <= s0_tag;
    s2_op      <= s1_op;
    s2_tag     <= s1_tag;
    s2_dynamic <= lo_rdata[DYNAMIC_W-1:0];
    s2_static  <= hi_rdata[STATIC_W-1:0];
  end

  // ------------------------------------------------------------------------
  // stage 0: choose one operation
  // ------------------------------------------------------------------------

  logic       s2_write;
  logic       macro_free;
  logic       s1_reports;
  logic       s2_reports;
  logic       rsp_room;
  logic [1:0] pushes_in_flight;
  logic       burst_room;

  logic       sweep_can_go;
  logic       done_can_go;
  logic       event_can_go;
  logic       open_can_go;
  logic       visit_can_go;

  logic       sweep_blocked;
  logic       done_blocked;
  logic       event_blocked;
  logic       open_blocked;
  logic       visit_blocked;

  // the macros are single-port, so a stage 2 write takes the cycle
  assign s2_write   = s2_valid && s2_op != OP_SWEEP;
  assign macro_free = !s2_write;

  // Merger room for three covers this operation and two ahead of it. A
  // fourth response may still sit in the output register, not yet counted
  // by the merger, so admission waits while all three places are taken.
  assign s1_reports = s1_valid && s1_op inside {OP_XFER, OP_RSP, OP_VISIT, OP_SWEEP};
  assign s2_reports = s2_valid && (s2_op inside {OP_XFER, OP_RSP}
                   || (s2_op == OP_VISIT && s2_dynamic.state == STATE_OPEN && s2_dynamic.age == 2'd2)
                   || (s2_op == OP_SWEEP && s2_dynamic.state == STATE_OPEN));
  assign rsp_room   = rsp_ready && !(s1_reports && s2_reports && rsp_valid);

  // burst queue room, counting every push not yet seen in burst_free
  assign pushes_in_flight = 2'(s1_valid && s1_op == OP_XFER)
                          + 2'(s2_valid && s2_op == OP_XFER)
                          + 2'(burst_valid);
  assign burst_room       = burst_free > 5'(pushes_in_flight);

  // tag interlock against stages 1 and 2, no bypass
  assign sweep_blocked = (s1_valid && s1_tag == sweep_tag) || (s2_valid && s2_tag == sweep_tag);
  assign done_blocked  = (s1_valid && s1_tag == done_hold_tag) || (s2_valid && s2_tag == done_hold_tag);
  assign event_blocked = (s1_valid && s1_tag == event_tag) || (s2_valid && s2_tag == event_tag);
  assign open_blocked  = (s1_valid && s1_tag == open_tag) || (s2_valid && s2_tag == open_tag);
  assign visit_blocked = (s1_valid && s1_tag == visit_tag) || (s2_valid && s2_tag == visit_tag);

  assign sweep_can_go = sweep_pending && rst_port_n && macro_free && rsp_room && !sweep_blocked;
  assign done_can_go  = done_held && !done_issued && rst_port_n && macro_free && !done_blocked;
  assign event_can_go = event_held && !event_issued && rst_port_n && macro_free && rsp_room
                     && (event_is_rsp || burst_room) && !event_blocked;
  assign open_can_go  = macro_free && !open_blocked;
  assign visit_can_go = visit_active && macro_free && rsp_room && !visit_blocked;

  // priority: sweep, burst done, parser event, open, timeout visit
  assign sweep_go  = !init_busy && sweep_can_go;
  assign done_go   = !init_busy && !sweep_can_go && done_can_go;
  assign event_go  = !init_busy && !sweep_can_go && !done_can_go && event_can_go;
  assign open_slot = !init_busy && !sweep_can_go && !done_can_go && !event_can_go && open_can_go;
  assign visit_go  = !init_busy && !sweep_can_go && !done_can_go && !event_can_go && !open_request
                  && visit_can_go;

  assign s0_issue = sweep_go || done_go || event_go || open_issue || visit_go;

  always_comb begin
    if (sweep_go) begin
      s0_op  = OP_SWEEP;
      s0_tag = sweep_tag;
    end else if (done_go) begin
      s0_op  = OP_DONE;
      s0_tag = done_hold_tag;
    end else if (event_go) begin
      s0_op  = event_is_rsp ? OP_RSP : OP_XFER;
      s0_tag = event_tag;
    end else if (open_issue) begin
      s0_op  = OP_OPEN;
      s0_tag = open_tag;
    end else begin
      s0_op  = OP_VISIT;
      s0_tag = visit_tag;
    end
  end

  assign open_busy = (s1_valid && s1_op == OP_OPEN) || (s2_valid && s2_op == OP_OPEN);

  // ------------------------------------------------------------------------
  // stage 2: check and update the context
  // ------------------------------------------------------------------------

  logic     fresh;
  logic     range_ok;
  logic     stale;
  logic     accept;
  logic     protocol_fail;
  logic     closed_by_rsp;
  logic     timed_out;
  logic     aged;
  logic     swept_open;
  logic     closing;
  logic     idle_after;
  logic     sent_after;
  logic     closed_after;
  logic     release_now;
  logic     report_release;
  dynamic_t dynamic_next;
  static_t  static_next;
  burst_t   burst_next;
  rsp_t     rsp_next;

  assign fresh         = s2_dynamic.state == STATE_OPEN && s2_static.gen == event_gen;
  assign range_ok      = event_format_ok
                      && event_offset[15:4] == s2_dynamic.next
                      && event_end <= {1'b0, s2_static.length};
  assign stale         = (s2_op == OP_XFER || s2_op == OP_RSP) && !fresh;
  assign accept        = s2_op == OP_XFER && fresh && range_ok;
  assign protocol_fail = s2_op == OP_XFER && fresh && !range_ok;
  assign closed_by_rsp = s2_op == OP_RSP && fresh;
  assign timed_out     = s2_op == OP_VISIT && s2_dynamic.state == STATE_OPEN && s2_dynamic.age == 2'd2;
  assign aged          = s2_op == OP_VISIT && s2_dynamic.state == STATE_OPEN && s2_dynamic.age != 2'd2;
  assign swept_open    = s2_op == OP_SWEEP && s2_dynamic.state == STATE_OPEN;
  assign closing       = protocol_fail || closed_by_rsp || timed_out;

  // release check, decided beside the update rather than after it
  assign idle_after     = s2_op == OP_DONE ? s2_dynamic.outstanding == 6'd1
                                           : s2_dynamic.outstanding == '0 && !accept;
  assign sent_after     = s2_op == OP_DONE ? s2_dynamic.remaining == done_hold_words
                                           : s2_dynamic.remaining == '0;
  assign closed_after   = closing || s2_dynamic.state == STATE_CLOSED;
  assign release_now    = s2_op != OP_OPEN && s2_op != OP_SWEEP && !s2_dynamic.released
                       && idle_after && (sent_after || closed_after);
  assign report_release = release_now || (s2_op == OP_SWEEP && !s2_dynamic.released);

  always_comb begin
    dynamic_next = s2_dynamic;
    case (s2_op)
      OP_DONE: begin
        dynamic_next.remaining   = s2_dynamic.remaining - done_hold_words;
        dynamic_next.outstanding = s2_dynamic.outstanding - 6'd1;
        dynamic_next.age         = '0;
      end
      OP_XFER: begin
        if (accept) begin
          dynamic_next.next        = event_end[11:0];
          dynamic_next.outstanding = s2_dynamic.outstanding + 6'd1;
          dynamic_next.age         = '0;
        end
      end
      OP_VISIT: begin
        if (aged) begin
          dynamic_next.age = s2_dynamic.age + 2'd1;
        end
      end
      OP_OPEN: begin
        dynamic_next.state       = STATE_OPEN;
        dynamic_next.next        = '0;
        dynamic_next.remaining   = open_words;
        dynamic_next.outstanding = '0;
        dynamic_next.age         = '0;
        dynamic_next.released    = 1'b0;
      end
      default: begin
      end
    endcase
    if (closing) begin
      dynamic_next.state = STATE_CLOSED;
    end
    if (release_now) begin
      dynamic_next.released = 1'b1;
    end
  end

  always_comb begin
    static_next.length = open_words;
    static_next.base   = open_base;
    static_next.cmd_id = open_cmd_id;
    static_next.gen    = s2_static.gen + 1'b1;
  end

  always_comb begin
    burst_next.tag    = s2_tag;
    burst_next.gen    = event_gen;
    burst_next.rx_id  = event_rx_id;
    burst_next.start  = s2_static.base + event_offset[15:4];
    burst_next.offset = event_offset;
    burst_next.words  = event_words;
  end

  always_comb begin
    rsp_next        = '0;
    rsp_next.tag    = s2_tag;
    rsp_next.cmd_id = s2_static.cmd_id;
    if (closed_by_rsp) begin
      rsp_next.good        = event_good;
      rsp_next.code        = event_code;
      rsp_next.scsi_status = event_scsi_status;
      rsp_next.sense_key   = event_sense_key;
      rsp_next.asc         = event_asc;
      rsp_next.ascq        = event_ascq;
    end else if (protocol_fail) begin
      rsp_next.code = CODE_PROTOCOL;
    end else if (timed_out) begin
      rsp_next.code = CODE_TIMEOUT;
    end else begin
      rsp_next.code = CODE_PORT_RESET;
    end
  end

  // ------------------------------------------------------------------------
  // open exchange count
  // ------------------------------------------------------------------------

  // The count follows every write that takes a context into or out of
  // OPEN. Initialization is not counted, because the core reset clears the
  // count, and the sweep's close is taken from the old word that it reads.
  // An open reads no low word, so s2_dynamic is not its context. Every
  // open counts, because a tag opens again only after its command's
  // completion, when neither exchange is OPEN.
  logic             opening;
  logic             leaving_open;
  logic [TAG_W:0]   open_count;

  assign opening      = s2_valid && s2_op == OP_OPEN;
  assign leaving_open = s2_valid && (closing || swept_open);

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      open_count <= '0;
    end else if (opening) begin
      open_count <= open_count + 1'b1;
    end else if (leaving_open) begin
      open_count <= open_count - 1'b1;
    end
  end

  assign any_open = open_count != '0;

  assign done_finish  = s2_valid && s2_op == OP_DONE;
  assign event_finish = s2_valid && (s2_op == OP_XFER || s2_op == OP_RSP);

  // ------------------------------------------------------------------------
  // context macro access
  // ------------------------------------------------------------------------

  // The sweep writes its fixed low word at stage 0 and takes the old word
  // from the same access, since the macro reads before it writes. That keeps
  // the sweep at one tag per cycle on a single-port macro.
  localparam dynamic_t DYNAMIC_INIT = '{
    released    : 1'b1,
    age         : '0,
    outstanding : '0,
    remaining   : '0,
    next        : '0,
    state       : STATE_IDLE
  };

  localparam dynamic_t DYNAMIC_SWEPT = '{
    released    : 1'b1,
    age         : '0,
    outstanding : '0,
    remaining   : '0,
    next        : '0,
    state       : STATE_CLOSED
  };

  logic s2_open_write;

  assign s2_open_write = s2_write && s2_op == OP_OPEN;

  assign lo_ce = init_busy || s2_write || (s0_issue && s0_op != OP_OPEN);
  assign lo_we = init_busy || s2_write || sweep_go;
  assign hi_ce = init_busy || s2_open_write || (s0_issue && s0_op != OP_DONE);
  assign hi_we = init_busy || s2_open_write;

  always_comb begin
    if (init_busy) begin
      ctx_addr = init_tag;
    end else if (s2_write) begin
      ctx_addr = s2_tag;
    end else begin
      ctx_addr = s0_tag;
    end
  end

  always_comb begin
    if (s2_write) begin
      lo_wdata = 64'(dynamic_next);
    end else if (init_busy) begin
      lo_wdata = 64'(DYNAMIC_INIT);
    end else begin
      lo_wdata = 64'(DYNAMIC_SWEPT);
    end
  end

  assign hi_wdata = init_busy ? '0 : 64'(static_next);

  // ------------------------------------------------------------------------
  // outputs
  // ------------------------------------------------------------------------

  logic outputs_busy;

  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      burst_valid  <= 1'b0;
      rsp_valid    <= 1'b0;
      rel_valid    <= 1'b0;
      stat_stale   <= 1'b0;
      stat_proto   <= 1'b0;
      stat_timeout <= 1'b0;
    end else begin
      burst_valid  <= s2_valid && accept && rst_port_n;
      rsp_valid    <= s2_valid && (closing || swept_open);
      rel_valid    <= s2_valid && report_release;
      stat_stale   <= s2_valid && stale;
      stat_proto   <= s2_valid && protocol_fail;
      stat_timeout <= s2_valid && timed_out;
    end
  end

  always_ff @(posedge pipe_clk) begin
    burst   <= burst_next;
    rsp     <= rsp_next;
    rel_tag <= s2_tag;
  end

  // FCP_CMND request, dropped while the frame builder is in reset
  always_ff @(posedge pipe_clk) begin
    if (!rst_core_n) begin
      cmnd_valid <= 1'b0;
    end else if (s2_valid && s2_op == OP_OPEN && rst_port_n) begin
      cmnd_valid <= 1'b1;
    end else if (cmnd_ready || !rst_port_n) begin
      cmnd_valid <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (s2_valid && s2_op == OP_OPEN) begin
      cmnd_gen <= static_next.gen;
    end
  end

  // ------------------------------------------------------------------------
  // clock enable
  // ------------------------------------------------------------------------

  assign outputs_busy = burst_valid || rsp_valid || rel_valid || stat_stale || stat_proto
                     || stat_timeout || cmnd_valid;

  assign active = ev_valid || done_valid || event_held || done_held || s1_valid || s2_valid
               || outputs_busy || open_request || visit_active || tick || sweep_pending
               || init_busy || !rst_port_n;

endmodule
