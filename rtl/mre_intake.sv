// ============================================================================
// mre_intake.sv : host intake, tag and buffer allocation, command queue
// ============================================================================

module mre_intake
  import mre_pkg::*;
(
  input  logic                  hif_clk,
  input  logic                  rst_hif_n,
  input  logic                  core_clk,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  input  logic                  host_cmd_valid,
  output logic                  host_cmd_ready,
  input  logic [127:0]          host_cmd_data,

  input  logic                  host_wr_tvalid,
  output logic                  host_wr_tready,
  input  logic [127:0]          host_wr_tdata,
  input  logic                  host_wr_tlast,

  output logic                  bufw_req,
  output logic [ADDR_W-1:0]     bufw_addr,
  output logic [127:0]          bufw_data,
  input  logic                  bufw_grant,
  output logic [POS_W-1:0]      host_wpos,

  output logic                  cmdq_valid,
  output cmd_entry_t            cmdq_entry,
  input  logic                  cmdq_pop,

  input  logic [1:0]            rel_valid,
  input  logic [1:0][TAG_W-1:0] rel_tag,
  input  logic                  cpl_taken_valid,
  input  logic [TAG_W-1:0]      cpl_taken_tag,

  output logic                  stat_reject,
  output logic                  stat_tlast
);

  localparam int          DATA_DEPTH  = 4;
  localparam int          CMDQ_DEPTH  = 64;
  localparam logic [11:0] RING_WORDS  = 12'(BUF_WORDS);
  localparam logic [31:0] LENGTH_MAX  = 32'(MAX_LENGTH);

  // a grant tells the host side how many beats the next stream has
  typedef struct packed {
    logic        reject;
    logic [11:0] words;
  } grant_t;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_WAIT,
    WALK_CHECK
  } walk_state_t;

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
  // host side (hif_clk)
  // ==========================================================================

  // --------------------------------------------------------------- wake-up
  // These two stay on the free-running clock, so that a valid from the host
  // opens the gate. Ready rises only after valid has been seen.
  logic cmd_valid_q;
  logic wr_valid_q;

  always_ff @(posedge hif_clk) begin
    if (!rst_hif_n) begin
      cmd_valid_q <= 1'b0;
      wr_valid_q  <= 1'b0;
    end else begin
      cmd_valid_q <= host_cmd_valid;
      wr_valid_q  <= host_wr_tvalid;
    end
  end

  // --------------------------------------------------------------- descriptor beats
  // The second beat is taken only after the core side has allocated its tag
  // and space, so that the host never sees a descriptor taken that is still
  // waiting for room. The host holds the beat stable until it is taken.
  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_TAKE_FIRST,
    CMD_CAPTURE_FIRST,
    CMD_WAIT_SECOND,
    CMD_POSTED,
    CMD_TAKE_SECOND,
    CMD_SETTLE
  } cmd_state_t;

  cmd_state_t   cmd_state_q;
  logic         cmd_ready_q;
  logic [127:0] cmd_beat_q;
  logic         desc_toggle_q;
  logic         desc_ack_q;
  logic [127:0] desc_cdb_q;
  logic [63:0]  desc_lun_q;
  logic [15:0]  desc_length_q;
  logic [15:0]  desc_cmd_id_q;
  logic [7:0]   desc_attr_q;
  logic         desc_reject_q;

  logic         desc_post;
  logic         desc_granted;
  logic [31:0]  beat_length;
  logic         length_bad;

  // A core reset clears the acknowledge a few hif_clk cycles before the
  // host side is reset, which makes an even-numbered descriptor look
  // granted. The grant therefore also needs the core side out of reset.
  assign desc_post    = (cmd_state_q == CMD_WAIT_SECOND) & cmd_valid_q;
  assign desc_granted = rst_core_n
                      & (cmd_state_q == CMD_POSTED)
                      & (desc_toggle_q == desc_ack_q);

  // length rule
  assign beat_length = cmd_beat_q[95:64];
  assign length_bad  = (beat_length == 32'd0)
                     | (beat_length > LENGTH_MAX)
                     | (beat_length[3:0] != 4'd0);

  // A ready pulse lasts one cycle and follows a valid that was seen, so it
  // completes exactly one transfer. The registered valid is stale for one
  // cycle after each transfer, hence the capture and settle states.
  always_ff @(posedge hif_gclk) begin
    if (!rst_hif_n) begin
      cmd_state_q   <= CMD_IDLE;
      cmd_ready_q   <= 1'b0;
      desc_toggle_q <= 1'b0;
    end else begin
      cmd_ready_q   <= 1'b0;
      desc_toggle_q <= desc_toggle_q ^ desc_post;
      case (cmd_state_q)
        CMD_IDLE: begin
          if (cmd_valid_q & rst_core_n) begin
            cmd_ready_q <= 1'b1;
            cmd_state_q <= CMD_TAKE_FIRST;
          end
        end
        CMD_TAKE_FIRST: begin
          cmd_state_q <= CMD_CAPTURE_FIRST;
        end
        CMD_CAPTURE_FIRST: begin
          cmd_state_q <= CMD_WAIT_SECOND;
        end
        CMD_WAIT_SECOND: begin
          if (cmd_valid_q) begin
            cmd_state_q <= CMD_POSTED;
          end
        end
        CMD_POSTED: begin
          if (desc_granted) begin
            cmd_ready_q <= 1'b1;
            cmd_state_q <= CMD_TAKE_SECOND;
          end
        end
        CMD_TAKE_SECOND: begin
          cmd_state_q <= CMD_SETTLE;
        end
        default: begin
          cmd_state_q <= CMD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hif_gclk) begin
    cmd_beat_q <= host_cmd_data;
    if (cmd_state_q == CMD_CAPTURE_FIRST) begin
      desc_cdb_q <= cmd_beat_q;
    end
    if (desc_post) begin
      desc_lun_q    <= cmd_beat_q[63:0];
      desc_length_q <= cmd_beat_q[79:64];
      desc_cmd_id_q <= cmd_beat_q[111:96];
      desc_attr_q   <= cmd_beat_q[119:112];
      desc_reject_q <= length_bad;
    end
  end

  assign host_cmd_ready = cmd_ready_q;

  // --------------------------------------------------------------- write data beats
  logic         wr_ready_q;
  logic         wr_offered_q;
  logic [127:0] wr_beat_q;
  logic         wr_last_q;
  logic         stream_active_q;
  logic         stream_reject_q;
  logic [11:0]  stream_left_q;
  logic         stream_error_q;
  logic [2:0]   data_write_q;
  logic [2:0]   data_read_q;
  logic [1:0]   grant_write_q;
  logic [1:0]   grant_read_q;
  logic [128:0] data_mem_q  [DATA_DEPTH];
  grant_t       grant_mem_q [2];

  logic         wr_taken;
  logic         beat_final;
  logic         data_push;
  logic         grant_avail;
  logic         stream_load;
  grant_t       grant_head;
  logic         active_next;
  logic         reject_next;
  logic [11:0]  left_next;
  logic [2:0]   data_count_next;
  logic         data_room;
  logic         wr_ready_next;

  assign wr_taken    = wr_valid_q & wr_offered_q;
  assign beat_final  = stream_reject_q ? wr_last_q : (stream_left_q == 12'd1);
  assign data_push   = wr_taken & !stream_reject_q;
  assign grant_avail = grant_write_q != grant_read_q;
  assign grant_head  = grant_mem_q[grant_read_q[0]];
  assign stream_load = !stream_active_q & grant_avail;

  assign active_next = stream_load | (stream_active_q & !(wr_taken & beat_final));
  assign reject_next = stream_load ? grant_head.reject : stream_reject_q;
  assign left_next   = stream_load ? grant_head.words : stream_left_q - 12'(data_push);

  // room for the beat pushed now, one in flight and one more
  assign data_count_next = data_write_q + 3'(data_push) - data_read_q;
  assign data_room       = ({1'b0, data_count_next} + 4'(wr_ready_q)) < 4'(DATA_DEPTH);

  // A discarded stream ends at an unknown tlast, so ready is offered only
  // every other cycle there: a beat in flight could be the last one.
  assign wr_ready_next = rst_core_n
                       & wr_valid_q
                       & active_next
                       & (reject_next ? !wr_ready_q
                                      : (left_next > 12'(wr_ready_q)) & data_room);

  always_ff @(posedge hif_gclk) begin
    if (!rst_hif_n) begin
      wr_ready_q      <= 1'b0;
      wr_offered_q    <= 1'b0;
      stream_active_q <= 1'b0;
      stream_reject_q <= 1'b0;
      stream_left_q   <= 12'd0;
      stream_error_q  <= 1'b0;
      data_write_q    <= 3'd0;
      grant_read_q    <= 2'd0;
    end else begin
      wr_ready_q      <= wr_ready_next;
      wr_offered_q    <= wr_ready_q;
      stream_active_q <= active_next;
      stream_reject_q <= reject_next;
      stream_left_q   <= left_next;
      stream_error_q  <= !stream_load & (stream_error_q | (data_push & wr_last_q & !beat_final));
      data_write_q    <= data_write_q + 3'(data_push);
      grant_read_q    <= grant_read_q + 2'(stream_load);
    end
  end

  // a mismatch of tlast is flagged once, on the last beat of the command
  always_ff @(posedge hif_gclk) begin
    wr_beat_q <= host_wr_tdata;
    wr_last_q <= host_wr_tlast;
    if (data_push) begin
      data_mem_q[data_write_q[1:0]] <= {beat_final & (stream_error_q | !wr_last_q), wr_beat_q};
    end
  end

  assign host_wr_tready = wr_ready_q;

  assign hif_active = cmd_valid_q
                    | cmd_ready_q
                    | (cmd_state_q != CMD_IDLE)
                    | wr_valid_q
                    | wr_ready_q
                    | wr_offered_q;

  // ==========================================================================
  // core side (core_clk)
  // ==========================================================================

  // --------------------------------------------------------------- tables
  logic [TAGS-1:0]       held_q;
  logic [TAGS-1:0]       awaiting_q;
  logic [TAGS-1:0]       released0_q;
  logic [TAGS-1:0]       released1_q;
  logic [TAGS-1:0][11:0] words;

  logic [TAGS-1:0]       in_use;
  logic [TAGS-1:0]       freeable;
  logic [TAGS-1:0]       alloc_hit;
  logic [TAGS-1:0]       free_hit;
  logic [TAGS-1:0]       taken_hit;
  logic [TAGS-1:0]       release0_hit;
  logic [TAGS-1:0]       release1_hit;
  logic [TAGS-1:0]       reject_fill;

  // --------------------------------------------------------------- allocation state
  logic             desc_pending;
  logic             desc_seen_q;
  logic             check_ok_q;
  logic             alloc_fire;
  logic [TAG_W-1:0] alloc_tag_q;
  logic [POS_W-1:0] alloc_pos_q;
  logic [11:0]      free_space_q;
  logic [11:0]      desc_words;
  logic [11:0]      alloc_words;
  logic             check_ok_next;
  logic             stat_reject_q;

  // --------------------------------------------------------------- release walk state
  walk_state_t      walk_state_q;
  logic             recheck_q;
  logic [TAG_W-1:0] free_tag_q;
  logic [POS_W-1:0] free_pos_q;
  logic [8:0]       held_count_q;
  logic [11:0]      walk_words_q;
  logic [11:0]      written_q;
  logic             walk_written;
  logic             walk_match;
  logic             free_fire;
  logic             recheck_event;

  // --------------------------------------------------------------- table read port
  logic             port_walk_q;
  logic [TAG_W-1:0] port_tag_q;
  logic             result_walk_q;
  logic [TAG_W-1:0] result_tag_q;
  logic [11:0]      result_words_q;
  logic             result_ok_q;
  logic             result_live_q;

  // --------------------------------------------------------------- grant state
  logic [TAG_W-1:0] grant_tag_q;
  logic [8:0]       grant_count_q;
  logic             grant_room;
  logic             grant_push;

  // --------------------------------------------------------------- command queue state
  logic [5:0]       cmdq_write_q;
  logic [5:0]       cmdq_read_q;
  logic [6:0]       cmdq_total_q;
  logic [6:0]       cmdq_stored_q;
  logic             cmdq_inflight_q;
  logic             head_valid_q;
  cmd_entry_t       head_q;
  logic             cmdq_read_fire;
  logic             cmdq_ce;
  logic [5:0]       cmdq_addr;
  cmd_entry_t       cmdq_wdata;
  logic [255:0]     cmdq_rdata;

  // --------------------------------------------------------------- buffer write state
  logic             bufw_req_q;
  logic [127:0]     bufw_data_q;
  logic [POS_W-1:0] host_wpos_q;
  logic             data_avail;
  logic             bufw_load;
  logic [128:0]     data_head;
  logic             stat_tlast_q;

  // ==========================================================================
  // allocation
  // ==========================================================================

  assign desc_pending = desc_toggle_q ^ desc_ack_q;
  assign desc_words   = desc_length_q[15:4];
  assign alloc_words  = desc_reject_q ? 12'd0 : desc_words;
  assign in_use       = held_q | awaiting_q;

  // The check is registered, so it is used only once the descriptor has been
  // pending for a cycle. An allocation clears the pending descriptor, which
  // keeps a stale check from being used twice.
  assign check_ok_next = !in_use[alloc_tag_q]
                       & (desc_reject_q | (desc_words <= free_space_q))
                       & (cmdq_total_q < 7'(CMDQ_DEPTH));

  assign alloc_fire = desc_pending & desc_seen_q & check_ok_q;

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      desc_ack_q    <= 1'b0;
      desc_seen_q   <= 1'b0;
      check_ok_q    <= 1'b0;
      alloc_tag_q   <= '0;
      alloc_pos_q   <= '0;
      free_space_q  <= RING_WORDS;
      stat_reject_q <= 1'b0;
    end else begin
      desc_ack_q    <= desc_ack_q ^ alloc_fire;
      desc_seen_q   <= desc_pending & !alloc_fire;
      check_ok_q    <= check_ok_next;
      alloc_tag_q   <= alloc_tag_q + TAG_W'(alloc_fire);
      alloc_pos_q   <= alloc_pos_q + (alloc_fire ? alloc_words : 12'd0);
      free_space_q  <= free_space_q
                     - (alloc_fire ? alloc_words : 12'd0)
                     + (free_fire ? walk_words_q : 12'd0);
      stat_reject_q <= alloc_fire & desc_reject_q;
    end
  end

  assign stat_reject = stat_reject_q;

  // ==========================================================================
  // tag and release tables
  // ==========================================================================

  // a tag beside a low valid may be unknown, so it is not decoded then
  assign alloc_hit    = alloc_fire      ? TAGS'(1) << alloc_tag_q   : '0;
  assign free_hit     = free_fire       ? TAGS'(1) << free_tag_q    : '0;
  assign taken_hit    = cpl_taken_valid ? TAGS'(1) << cpl_taken_tag : '0;
  assign release0_hit = rel_valid[0]    ? TAGS'(1) << rel_tag[0]    : '0;
  assign release1_hit = rel_valid[1]    ? TAGS'(1) << rel_tag[1]    : '0;
  assign reject_fill  = alloc_hit & {TAGS{desc_reject_q}};
  assign freeable     = held_q & released0_q & released1_q;

  // a rejected command holds no words and counts as released by both ports
  always_ff @(posedge table_gclk) begin
    if (!rst_core_n) begin
      held_q      <= '0;
      awaiting_q  <= '0;
      released0_q <= '0;
      released1_q <= '0;
    end else begin
      held_q      <= (held_q | alloc_hit) & ~free_hit;
      awaiting_q  <= (awaiting_q | alloc_hit) & ~taken_hit;
      released0_q <= (released0_q & ~alloc_hit) | reject_fill | release0_hit;
      released1_q <= (released1_q & ~alloc_hit) | reject_fill | release1_hit;
    end
  end

  // Each row of word counts has its own gate, opened only by its allocation,
  // in place of a load multiplexer on every bit. The row gates hang below
  // the table gate, which is open whenever an allocation is, so that their
  // clock pins are still while the table is. The rows hold no reset state,
  // so their gates are not forced on in reset.
  for (genvar t = 0; t < TAGS; t++) begin : g_words
    logic        row_gclk;
    logic [11:0] row_q;

    mre_clock_gate u_gate_row (
      .clk      (table_gclk),
      .enable   (alloc_hit[t]),
      .force_on (1'b0),
      .scan_en  (scan_en),
      .gclk     (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      row_q <= alloc_words;
    end

    assign words[t] = row_q;
  end

  assign table_active = alloc_fire
                      | free_fire
                      | rel_valid[0]
                      | rel_valid[1]
                      | cpl_taken_valid;

  // ==========================================================================
  // table read port, shared by the release walk and the grants
  // ==========================================================================

  // Even and odd cycles read for the two users. A result carries its tag and
  // is used only while that tag is still its user's pointer.
  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      port_walk_q   <= 1'b0;
      port_tag_q    <= '0;
      result_walk_q <= 1'b0;
      result_tag_q  <= '0;
      result_ok_q   <= 1'b0;
      result_live_q <= 1'b0;
    end else begin
      port_walk_q   <= !port_walk_q;
      port_tag_q    <= port_walk_q ? grant_tag_q : free_tag_q;
      result_walk_q <= port_walk_q;
      result_tag_q  <= port_tag_q;
      result_ok_q   <= freeable[port_tag_q];
      result_live_q <= grant_count_q != 9'd0;
    end
  end

  always_ff @(posedge core_gclk) begin
    result_words_q <= words[port_tag_q];
  end

  // ==========================================================================
  // release walk
  // ==========================================================================

  // Space is freed in allocation order, which is tag order. The oldest
  // command starts at the free position, so it is wholly written once the
  // words written past that position cover its length. That count may lag
  // by a cycle, which only delays a free.
  assign walk_match    = result_walk_q & (result_tag_q == free_tag_q);
  assign walk_written  = written_q >= walk_words_q;
  assign free_fire     = (walk_state_q == WALK_CHECK) & walk_written;
  assign recheck_event = rel_valid[0] | rel_valid[1] | bufw_grant | alloc_fire;

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      walk_state_q <= WALK_IDLE;
      recheck_q    <= 1'b0;
      free_tag_q   <= '0;
      free_pos_q   <= '0;
      held_count_q <= 9'd0;
      walk_words_q <= 12'd0;
      written_q    <= 12'd0;
    end else begin
      recheck_q    <= recheck_event | (recheck_q & (walk_state_q != WALK_IDLE));
      held_count_q <= held_count_q + 9'(alloc_fire) - 9'(free_fire);
      written_q    <= host_wpos_q - free_pos_q;
      case (walk_state_q)
        WALK_IDLE: begin
          if (recheck_q & (held_count_q != 9'd0)) begin
            walk_state_q <= WALK_WAIT;
          end
        end
        WALK_WAIT: begin
          if (walk_match) begin
            walk_words_q <= result_words_q;
            walk_state_q <= result_ok_q ? WALK_CHECK : WALK_IDLE;
          end
        end
        default: begin
          if (walk_written) begin
            free_tag_q   <= free_tag_q + 1'b1;
            free_pos_q   <= free_pos_q + walk_words_q;
            walk_state_q <= WALK_WAIT;
          end else begin
            walk_state_q <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // grants to the host side
  // ==========================================================================

  assign grant_room = (grant_write_q - grant_read_q) != 2'd2;
  assign grant_push = !result_walk_q
                    & result_live_q
                    & (result_tag_q == grant_tag_q)
                    & grant_room;

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      grant_tag_q   <= '0;
      grant_count_q <= 9'd0;
      grant_write_q <= 2'd0;
    end else begin
      grant_tag_q   <= grant_tag_q + TAG_W'(grant_push);
      grant_count_q <= grant_count_q + 9'(alloc_fire) - 9'(grant_push);
      grant_write_q <= grant_write_q + 2'(grant_push);
    end
  end

  always_ff @(posedge core_gclk) begin
    if (grant_push) begin
      grant_mem_q[grant_write_q[0]] <= '{reject: result_words_q == 12'd0, words: result_words_q};
    end
  end

  // ==========================================================================
  // command queue
  // ==========================================================================

  // Allocation writes take the single port first. The head register holds
  // the oldest entry, so the queue counts 64 entries with the head.
  assign cmdq_read_fire = !alloc_fire
                        & !head_valid_q
                        & !cmdq_inflight_q
                        & (cmdq_stored_q != 7'd0);
  assign cmdq_ce        = alloc_fire | cmdq_read_fire;
  assign cmdq_addr      = alloc_fire ? cmdq_write_q : cmdq_read_q;

  assign cmdq_wdata = '{
    spare:  3'd0,
    reject: desc_reject_q,
    base:   alloc_pos_q,
    tag:    alloc_tag_q,
    attr:   desc_attr_q,
    cmd_id: desc_cmd_id_q,
    length: desc_length_q,
    lun:    desc_lun_q,
    cdb:    desc_cdb_q
  };

  mre_sram_64x256 u_cmdq (
    .clk   (core_gclk),
    .ce    (cmdq_ce),
    .we    (alloc_fire),
    .addr  (cmdq_addr),
    .wdata (cmdq_wdata),
    .rdata (cmdq_rdata)
  );

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      cmdq_write_q    <= 6'd0;
      cmdq_read_q     <= 6'd0;
      cmdq_total_q    <= 7'd0;
      cmdq_stored_q   <= 7'd0;
      cmdq_inflight_q <= 1'b0;
      head_valid_q    <= 1'b0;
    end else begin
      cmdq_write_q    <= cmdq_write_q + 6'(alloc_fire);
      cmdq_read_q     <= cmdq_read_q + 6'(cmdq_read_fire);
      cmdq_total_q    <= cmdq_total_q + 7'(alloc_fire) - 7'(head_valid_q & cmdq_pop);
      cmdq_stored_q   <= cmdq_stored_q + 7'(alloc_fire) - 7'(cmdq_read_fire);
      cmdq_inflight_q <= cmdq_read_fire;
      head_valid_q    <= cmdq_inflight_q | (head_valid_q & !cmdq_pop);
    end
  end

  always_ff @(posedge core_gclk) begin
    if (cmdq_inflight_q) begin
      head_q <= cmdq_rdata;
    end
  end

  assign cmdq_valid = head_valid_q;
  assign cmdq_entry = head_q;

  // ==========================================================================
  // buffer writes
  // ==========================================================================

  assign data_avail = data_write_q != data_read_q;
  assign data_head  = data_mem_q[data_read_q[1:0]];
  assign bufw_load  = data_avail & (!bufw_req_q | bufw_grant);

  always_ff @(posedge core_gclk) begin
    if (!rst_core_n) begin
      bufw_req_q   <= 1'b0;
      data_read_q  <= 3'd0;
      host_wpos_q  <= '0;
      stat_tlast_q <= 1'b0;
    end else begin
      bufw_req_q   <= bufw_load | (bufw_req_q & !bufw_grant);
      data_read_q  <= data_read_q + 3'(bufw_load);
      host_wpos_q  <= host_wpos_q + POS_W'(bufw_grant);
      stat_tlast_q <= bufw_load & data_head[128];
    end
  end

  always_ff @(posedge core_gclk) begin
    if (bufw_load) begin
      bufw_data_q <= data_head[127:0];
    end
  end

  assign bufw_req   = bufw_req_q;
  assign bufw_addr  = host_wpos_q[ADDR_W-1:0];
  assign bufw_data  = bufw_data_q;
  assign host_wpos  = host_wpos_q;
  assign stat_tlast = stat_tlast_q;

  // ==========================================================================
  // core activity
  // ==========================================================================

  assign core_active = desc_pending
                     | desc_seen_q
                     | data_avail
                     | bufw_req_q
                     | rel_valid[0]
                     | rel_valid[1]
                     | cpl_taken_valid
                     | (head_valid_q & cmdq_pop)
                     | cmdq_inflight_q
                     | (!head_valid_q & (cmdq_stored_q != 7'd0))
                     | (walk_state_q != WALK_IDLE)
                     | (recheck_q & (held_count_q != 9'd0))
                     | ((grant_count_q != 9'd0) & grant_room)
                     | stat_reject_q
                     | stat_tlast_q;

endmodule
