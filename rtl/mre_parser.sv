// ============================================================================
// mre_parser.sv : receive frame classification and field extraction
// ============================================================================

module mre_parser
  import mre_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_port_n,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [23:0] cfg_s_id,
  input  logic [23:0] cfg_d_id,

  // frame stream
  input  logic        rxs_valid,
  output logic        rxs_ready,
  input  logic [63:0] rxs_data,
  input  logic        rxs_sof,
  input  logic        rxs_eof,
  input  logic        rxs_half,
  input  logic        rxs_drop,

  // events
  output logic        ev_valid,
  output rx_event_t   ev,
  input  logic        ev_ready,
  output logic        stat_drop
);

  // ---------------------------------------------------------------- sizes
  localparam logic [9:0] XFER_RDY_BYTES = 10'd36;
  localparam logic [9:0] FCP_RSP_BYTES  = 10'd48;

  // FCP_RSP_INFO length as announced, in units of four bytes
  localparam logic [1:0] INFO_NONE  = 2'd0;
  localparam logic [1:0] INFO_FOUR  = 2'd1;
  localparam logic [1:0] INFO_EIGHT = 2'd2;

  logic        gclk;
  logic        gate_enable;
  logic        gate_reset;
  logic        word_take;
  logic [6:0]  word_index;
  logic [6:0]  word_count;
  logic        finish_valid;

  assign gate_reset  = !rst_port_n;
  assign gate_enable = rxs_valid | finish_valid | ev_valid | stat_drop;

  mre_clock_gate u_gate (
    .clk      (core_clk),
    .enable   (gate_enable),
    .force_on (gate_reset),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // Field registers are read in the cycle after the end word, and the event
  // waits in its own register, so the stream stops for both.
  assign rxs_ready  = !finish_valid & !ev_valid;
  assign word_take  = rxs_valid & rxs_ready;
  assign word_index = rxs_sof ? 7'd0 : word_count;

  // ==========================================================================
  // word capture
  // ==========================================================================

  // header
  logic        rctl_xfer_rdy;
  logic        rctl_rsp;
  logic        d_id_match;
  logic        s_id_match;
  logic        type_fcp;
  logic [15:0] ox_id;
  logic [15:0] rx_id;

  // XFER_RDY payload
  logic [31:0] data_ro;
  logic [31:0] burst_len;

  // FCP_RSP payload
  logic        rsp_len_valid;
  logic        sns_len_valid;
  logic        resid_over;
  logic        resid_under;
  logic [7:0]  scsi_status;
  logic        rsp_len_bad;
  logic [1:0]  info_length;
  logic        sense_taken;
  logic        key_taken;
  logic        sense_beyond;
  logic [9:0]  rsp_need_bytes;
  logic        rsp_code_zero;
  logic [3:0]  sense_key;
  logic [7:0]  asc;
  logic [7:0]  ascq;

  // word 5 decode
  logic [31:0] sns_len;
  logic [31:0] rsp_len;
  logic [1:0]  info_length_now;
  logic [9:0]  sense_bytes_now;

  assign sns_len = rxs_data[63:32];
  assign rsp_len = rxs_data[31:0];

  always_comb begin
    info_length_now = INFO_NONE;
    if (rsp_len_valid && rsp_len == 32'd4) begin
      info_length_now = INFO_FOUR;
    end
    if (rsp_len_valid && rsp_len == 32'd8) begin
      info_length_now = INFO_EIGHT;
    end
  end

  assign sense_bytes_now = sns_len_valid ? {1'b0, sns_len[8:0]} : 10'd0;

  always_ff @(posedge gclk) begin
    if (!rst_port_n) begin
      word_count <= '0;
    end else if (word_take) begin
      word_count <= word_index + 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_take) begin
      case (word_index)
        7'd0: begin
          rctl_xfer_rdy <= (rxs_data[63:56] == RCTL_XFER_RDY);
          rctl_rsp      <= (rxs_data[63:56] == RCTL_RSP);
          d_id_match    <= (rxs_data[55:32] == cfg_s_id);
          s_id_match    <= (rxs_data[23:0] == cfg_d_id);
        end
        7'd1: begin
          type_fcp <= (rxs_data[63:56] == TYPE_FCP);
        end
        7'd2: begin
          ox_id <= rxs_data[63:48];
          rx_id <= rxs_data[47:32];
        end
        7'd3: begin
          data_ro   <= rxs_data[63:32];
          burst_len <= rxs_data[31:0];
        end
        7'd4: begin
          rsp_len_valid <= rxs_data[40];
          sns_len_valid <= rxs_data[41];
          resid_over    <= rxs_data[42];
          resid_under   <= rxs_data[43];
          scsi_status   <= rxs_data[39:32];
        end
        7'd5: begin
          rsp_len_bad    <= rsp_len_valid & (rsp_len != 32'd0) & (rsp_len != 32'd4) & (rsp_len != 32'd8);
          info_length    <= info_length_now;
          sense_taken    <= sns_len_valid & (sns_len >= 32'd14);
          key_taken      <= sns_len_valid & (sns_len >= 32'd3);
          sense_beyond   <= sns_len_valid & (sns_len[31:9] != 23'd0);
          rsp_need_bytes <= FCP_RSP_BYTES + {6'd0, info_length_now, 2'b00} + sense_bytes_now;
          rsp_code_zero  <= 1'b1;
        end
        7'd6: begin
          if (info_length != INFO_NONE) begin
            rsp_code_zero <= (rxs_data[39:32] == 8'd0);
          end
          if (info_length == INFO_NONE) begin
            sense_key <= rxs_data[43:40];
          end
          if (info_length == INFO_FOUR) begin
            sense_key <= rxs_data[11:8];
          end
        end
        7'd7: begin
          if (info_length == INFO_NONE) begin
            asc  <= rxs_data[31:24];
            ascq <= rxs_data[23:16];
          end
          if (info_length == INFO_EIGHT) begin
            sense_key <= rxs_data[43:40];
          end
        end
        7'd8: begin
          if (info_length == INFO_FOUR) begin
            asc  <= rxs_data[63:56];
            ascq <= rxs_data[55:48];
          end
          if (info_length == INFO_EIGHT) begin
            asc  <= rxs_data[31:24];
            ascq <= rxs_data[23:16];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // end of frame
  // ==========================================================================

  logic [6:0] frame_words;
  logic       frame_half;
  logic       frame_dropped;

  always_ff @(posedge gclk) begin
    if (!rst_port_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= word_take & rxs_eof;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_take & rxs_eof) begin
      frame_words   <= word_index + 7'd1;
      frame_half    <= rxs_half;
      frame_dropped <= rxs_drop;
    end
  end

  // classification
  logic [9:0] frame_bytes;
  logic       xfer_rdy_frame;
  logic       rsp_frame;
  logic       frame_kept;
  logic       format_error;
  logic       rsp_good;

  assign frame_bytes    = {frame_words, 3'b000} - {7'd0, frame_half, 2'b00};
  assign xfer_rdy_frame = rctl_xfer_rdy & type_fcp & (frame_bytes >= XFER_RDY_BYTES);
  assign rsp_frame      = rctl_rsp & type_fcp & (frame_bytes >= FCP_RSP_BYTES);
  assign frame_kept     = cfg_enable
                        & !frame_dropped
                        & d_id_match
                        & s_id_match
                        & (xfer_rdy_frame | rsp_frame);
  assign format_error   = rsp_len_bad | sense_beyond | (frame_bytes < rsp_need_bytes);
  assign rsp_good       = (scsi_status == 8'd0)
                        & !resid_over
                        & !resid_under
                        & rsp_code_zero
                        & !format_error;

  // ==========================================================================
  // event and drop count
  // ==========================================================================

  // response fields stay zero on an XFER_RDY event; the sense key needs
  // three sense bytes, ASC and ASCQ fourteen
  logic sense_valid;
  logic key_valid;

  assign sense_valid = rctl_rsp & sense_taken & !format_error;
  assign key_valid   = rctl_rsp & key_taken & !format_error;

  always_ff @(posedge gclk) begin
    if (!rst_port_n) begin
      ev_valid  <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      if (finish_valid) begin
        ev_valid <= frame_kept;
      end else if (ev_ready) begin
        ev_valid <= 1'b0;
      end
      stat_drop <= finish_valid & !frame_kept;
    end
  end

  always_ff @(posedge gclk) begin
    if (finish_valid) begin
      ev.is_rsp           <= rctl_rsp;
      ev.ox_id            <= ox_id;
      ev.rx_id            <= rx_id;
      ev.data_ro          <= data_ro;
      ev.burst_len        <= burst_len;
      ev.rsp_good         <= rctl_rsp & rsp_good;
      ev.rsp_format_error <= rctl_rsp & format_error;
      ev.scsi_status      <= scsi_status;
      ev.sense_key        <= key_valid ? sense_key : 4'd0;
      ev.asc              <= sense_valid ? asc : 8'd0;
      ev.ascq             <= sense_valid ? ascq : 8'd0;
    end
  end

endmodule
