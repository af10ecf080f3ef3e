// ============================================================================
// mre_tx_crossing.sv : transmit port crossing and frame streamer
// ============================================================================

module mre_tx_crossing (
  input  logic        core_clk,
  input  logic        rst_port_n,
  input  logic        p_clk,
  input  logic        rst_p_n,
  input  logic        rst_p_all_n,
  input  logic        scan_en,
  input  logic        port_hold,

  // core side
  input  logic        txw_valid,
  input  logic [63:0] txw_data,
  input  logic        txl_valid,
  input  logic [8:0]  txl_words,
  output logic [7:0]  txc_free_words,
  output logic        txl_full,

  // port side
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic        tx_sof,
  output logic        tx_eof,
  output logic        tx_half,
  output logic        tx_abort
);

  localparam logic [7:0] STORE_WORDS = 8'd128;

  function automatic logic [7:0] gray_encode(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_decode(input logic [7:0] code);
    logic [7:0] value;
    value[7] = code[7];
    for (int i = 6; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // ==========================================================================
  // core side
  // ==========================================================================

  logic       core_gclk;
  logic       core_enable;
  logic       core_reset;
  logic [7:0] wptr;
  logic [7:0] wptr_gray;
  logic [7:0] wptr_next;
  logic [7:0] rptr_gray_sync;
  logic [7:0] used_next;
  logic [2:0] length_level;
  logic       port_open;

  // port side register read by the core side
  logic [7:0] rptr_gray;

  // the free count needs one more edge to return to a full store
  assign core_reset  = !rst_port_n;
  assign core_enable = txw_valid
                     | txl_valid
                     | (wptr_gray != rptr_gray_sync)
                     | (length_level != 3'd0)
                     | !txc_free_words[7]
                     | (port_open == port_hold);

  mre_clock_gate u_core_gate (
    .clk      (core_clk),
    .enable   (core_enable),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (core_gclk)
  );

  // word pointer and free space
  assign wptr_next = wptr + 8'(txw_valid);
  assign used_next = wptr_next - gray_decode(rptr_gray_sync);

  always_ff @(posedge core_gclk) begin
    if (!rst_port_n) begin
      wptr           <= '0;
      wptr_gray      <= '0;
      txc_free_words <= STORE_WORDS;
      txl_full       <= 1'b0;
      port_open      <= 1'b0;
    end else begin
      wptr           <= wptr_next;
      wptr_gray      <= gray_encode(wptr_next);
      txc_free_words <= STORE_WORDS - used_next;
      txl_full       <= (length_level == 3'd4) | ((length_level == 3'd3) & txl_valid);
      port_open      <= !port_hold;
    end
  end

  mre_sync #(.WIDTH(8)) u_rptr_sync (
    .clk      (core_clk),
    .rst_n    (rst_port_n),
    .async_in (rptr_gray),
    .sync_out (rptr_gray_sync)
  );

  // ==========================================================================
  // two-clock stores
  // ==========================================================================

  logic        port_gclk;
  logic [7:0]  rptr;
  logic        read_issue;
  logic [63:0] store_rdata;
  logic        length_valid;
  logic [8:0]  length_words;
  logic        frame_start;

  mre_regfile_128x64 u_store (
    .wclk  (core_gclk),
    .we    (txw_valid),
    .waddr (wptr[6:0]),
    .wdata (txw_data),
    .rclk  (port_gclk),
    .re    (read_issue),
    .raddr (rptr[6:0]),
    .rdata (store_rdata)
  );

  mre_gray_fifo #(.WIDTH(9)) u_lengths (
    .wclk      (core_gclk),
    .wclk_free (core_clk),
    .wrst_n    (rst_port_n),
    .push      (txl_valid),
    .wdata     (txl_words),
    .wlevel    (length_level),
    .rclk      (port_gclk),
    .rclk_free (p_clk),
    .rrst_n    (rst_p_all_n),
    .pop       (frame_start),
    .rvalid    (length_valid),
    .rdata     (length_words)
  );

  // ==========================================================================
  // port side
  // ==========================================================================

  logic       port_enable;
  logic       port_reset;
  logic [7:0] wptr_gray_sync;
  logic       open_sync;
  logic       word_present;
  logic [8:0] read_left;
  logic       read_first;
  logic       read_last;
  logic       fetch_valid;
  logic       fetch_sof;
  logic       fetch_eof;
  logic       output_free;
  logic       advance;
  logic       transfer;
  logic       in_frame;
  logic       in_frame_next;
  logic       cut_pending;
  logic       cut;

  mre_sync #(.WIDTH(8)) u_wptr_sync (
    .clk      (p_clk),
    .rst_n    (rst_p_all_n),
    .async_in (wptr_gray),
    .sync_out (wptr_gray_sync)
  );

  mre_sync #(.WIDTH(1)) u_open_sync (
    .clk      (p_clk),
    .rst_n    (rst_p_all_n),
    .async_in (port_open),
    .sync_out (open_sync)
  );

  // the abort word needs edges while the core reset is in force
  assign port_reset  = !rst_p_all_n;
  assign port_enable = length_valid
                     | (read_left != 9'd0)
                     | fetch_valid
                     | tx_valid
                     | in_frame
                     | cut_pending;

  mre_clock_gate u_port_gate (
    .clk      (p_clk),
    .enable   (port_enable),
    .force_on (port_reset),
    .scan_en  (scan_en),
    .gclk     (port_gclk)
  );

  // Read issue, one word ahead of the output register. For a cycle or two
  // before its own reset arrives, this side can see the write pointer fall
  // back to zero. Words read then belong to a frame that the abort word
  // closes, or go to a MAC that is held in its port reset.
  assign word_present = (wptr_gray_sync != rptr_gray);
  assign output_free  = !tx_valid | tx_ready;
  assign advance      = fetch_valid & output_free & !cut;
  assign read_issue   = (read_left != 9'd0) & word_present & (!fetch_valid | advance);
  assign read_last    = read_issue & (read_left == 9'd1);
  assign frame_start  = length_valid & open_sync & ((read_left == 9'd0) | read_last);

  always_ff @(posedge port_gclk) begin
    if (!rst_p_all_n) begin
      rptr        <= '0;
      rptr_gray   <= '0;
      read_left   <= '0;
      read_first  <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_sof   <= 1'b0;
      fetch_eof   <= 1'b0;
    end else begin
      if (read_issue) begin
        rptr      <= rptr + 8'd1;
        rptr_gray <= gray_encode(rptr + 8'd1);
      end

      if (frame_start) begin
        read_left  <= length_words;
        read_first <= 1'b1;
      end else if (read_issue) begin
        read_left  <= read_left - 9'd1;
        read_first <= 1'b0;
      end

      if (read_issue) begin
        fetch_valid <= 1'b1;
        fetch_sof   <= read_first;
        fetch_eof   <= (read_left == 9'd1);
      end else if (advance) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // open frame as the MAC sees it
  assign transfer      = tx_valid & tx_ready;
  assign in_frame_next = transfer ? (!tx_eof & (tx_sof | in_frame)) : in_frame;

  // A core reset cuts the stream until the word the MAC has not yet taken
  // has gone. If a frame is open then, one aborted end word closes it, also
  // when that happens after the reset has ended. Only the port reset clears
  // this state.
  assign cut = !rst_p_all_n | cut_pending;

  always_ff @(posedge port_gclk) begin
    if (!rst_p_n) begin
      cut_pending <= 1'b0;
    end else if (!rst_p_all_n) begin
      cut_pending <= 1'b1;
    end else if (output_free) begin
      cut_pending <= 1'b0;
    end
  end

  always_ff @(posedge port_gclk) begin
    if (!rst_p_n) begin
      in_frame <= 1'b0;
      tx_valid <= 1'b0;
      tx_sof   <= 1'b0;
      tx_eof   <= 1'b0;
      tx_abort <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      if (cut) begin
        if (output_free) begin
          tx_valid <= in_frame_next;
          tx_data  <= '0;
          tx_sof   <= 1'b0;
          tx_eof   <= 1'b1;
          tx_abort <= 1'b1;
        end
      end else if (advance) begin
        tx_valid <= 1'b1;
        tx_data  <= store_rdata;
        tx_sof   <= fetch_sof;
        tx_eof   <= fetch_eof;
        tx_abort <= 1'b0;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
    end
  end

  assign tx_half = 1'b0;

endmodule
