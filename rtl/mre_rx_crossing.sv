// ============================================================================
// mre_rx_crossing.sv : receive port crossing and frame receiver
// ============================================================================

module mre_rx_crossing
  import mre_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_port_n,
  input  logic        p_clk,
  input  logic        rst_p_all_n,
  input  logic        scan_en,
  input  logic        port_hold,

  // port side
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic        rx_sof,
  input  logic        rx_eof,
  input  logic        rx_half,
  input  logic        rx_error,

  // core side
  output logic        rxs_valid,
  input  logic        rxs_ready,
  output logic [63:0] rxs_data,
  output logic        rxs_sof,
  output logic        rxs_eof,
  output logic        rxs_half,
  output logic        rxs_drop
);

  // length entry: stored words, half, dropped
  localparam int ENTRY_W = 9;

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

  // core side registers read by the port side
  logic [7:0] rptr_gray;
  logic       port_open;

  // ==========================================================================
  // port side
  // ==========================================================================

  logic               port_gclk;
  logic               port_enable;
  logic               port_reset;
  logic               valid_seen;
  logic               ready_seen;
  logic [63:0]        word_data;
  logic               word_sof;
  logic               word_eof;
  logic               word_half;
  logic               word_error;
  logic               open_sync;
  logic [7:0]         rptr_gray_sync;
  logic [7:0]         wptr;
  logic [7:0]         wptr_next;
  logic [7:0]         used_next;
  logic [2:0]         length_level;
  logic [2:0]         length_level_next;
  logic               in_frame;
  logic [6:0]         frame_words;
  logic [6:0]         frame_words_next;
  logic [6:0]         stored_before;
  logic               spoiled;
  logic               spoiled_next;
  logic               take;
  logic               accept;
  logic               first;
  logic               store;
  logic               push;
  logic [ENTRY_W-1:0] push_entry;
  logic               words_room;
  logic               length_room;

  // The ready output waits for a valid seen one cycle earlier, so that the
  // receiver's clock stops between frames. Only the valid capture runs free.
  always_ff @(posedge p_clk) begin
    if (!rst_p_all_n) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= rx_valid;
    end
  end

  assign port_reset  = !rst_p_all_n;
  assign port_enable = valid_seen | rx_ready | ready_seen;

  mre_clock_gate u_port_gate (
    .clk      (p_clk),
    .enable   (port_enable),
    .force_on (port_reset),
    .scan_en  (scan_en),
    .gclk     (port_gclk)
  );

  // input capture
  always_ff @(posedge port_gclk) begin
    word_data  <= rx_data;
    word_sof   <= rx_sof;
    word_eof   <= rx_eof;
    word_half  <= rx_half;
    word_error <= rx_error;
  end

  // Words outside a frame are discarded. A start word inside an open frame
  // spoils that frame, so one length entry still closes each stored frame.
  assign take             = valid_seen & ready_seen;
  assign accept           = take & (in_frame | word_sof);
  assign first            = word_sof & !in_frame;
  assign stored_before    = first ? 7'd0 : frame_words;
  assign store            = accept & (stored_before != 7'(RX_MAX_WORDS));
  assign frame_words_next = stored_before + 7'(store);
  assign spoiled_next     = (!first & spoiled) | !store | (word_sof & in_frame);
  assign push             = accept & word_eof;
  assign push_entry       = {frame_words_next, word_half, word_error | spoiled_next};

  always_ff @(posedge port_gclk) begin
    if (!rst_p_all_n) begin
      in_frame    <= 1'b0;
      frame_words <= '0;
      spoiled     <= 1'b0;
      wptr        <= '0;
    end else begin
      if (accept) begin
        in_frame    <= !word_eof;
        frame_words <= frame_words_next;
        spoiled     <= spoiled_next;
      end
      wptr <= wptr_next;
    end
  end

  // Room for the word in the capture register and the one that may arrive
  // next, counted against the read pointer as last seen.
  assign wptr_next         = wptr + 8'(store);
  assign used_next         = wptr_next - gray_decode(rptr_gray_sync);
  assign length_level_next = length_level + 3'(push);
  assign words_room        = ({1'b0, used_next} + 9'(rx_ready)) <= 9'd127;
  assign length_room       = (length_level_next + 3'(rx_ready)) <= 3'd3;

  always_ff @(posedge port_gclk) begin
    if (!rst_p_all_n) begin
      rx_ready   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      rx_ready   <= valid_seen & open_sync & words_room & length_room;
      ready_seen <= rx_ready;
    end
  end

  mre_sync #(.WIDTH(8)) u_rptr_sync (
    .clk      (p_clk),
    .rst_n    (rst_p_all_n),
    .async_in (rptr_gray),
    .sync_out (rptr_gray_sync)
  );

  mre_sync #(.WIDTH(1)) u_open_sync (
    .clk      (p_clk),
    .rst_n    (rst_p_all_n),
    .async_in (port_open),
    .sync_out (open_sync)
  );

  // ==========================================================================
  // two-clock stores
  // ==========================================================================

  logic               core_gclk;
  logic [7:0]         rptr;
  logic               read_issue;
  logic [63:0]        store_rdata;
  logic               length_valid;
  logic [ENTRY_W-1:0] length_entry;
  logic               frame_start;

  mre_regfile_128x64 u_store (
    .wclk  (port_gclk),
    .we    (store),
    .waddr (wptr[6:0]),
    .wdata (word_data),
    .rclk  (core_gclk),
    .re    (read_issue),
    .raddr (rptr[6:0]),
    .rdata (store_rdata)
  );

  mre_gray_fifo #(.WIDTH(ENTRY_W)) u_lengths (
    .wclk      (port_gclk),
    .wclk_free (p_clk),
    .wrst_n    (rst_p_all_n),
    .push      (push),
    .wdata     (push_entry),
    .wlevel    (length_level),
    .rclk      (core_gclk),
    .rclk_free (core_clk),
    .rrst_n    (rst_port_n),
    .pop       (frame_start),
    .rvalid    (length_valid),
    .rdata     (length_entry)
  );

  // ==========================================================================
  // core side
  // ==========================================================================

  logic       core_enable;
  logic       core_reset;
  logic [6:0] read_left;
  logic       read_first;
  logic       read_half;
  logic       read_drop;
  logic       read_last;
  logic       fetch_valid;
  logic       fetch_sof;
  logic       fetch_eof;
  logic       fetch_half;
  logic       fetch_drop;
  logic       output_free;
  logic       advance;

  assign core_reset  = !rst_port_n;
  assign core_enable = length_valid
                     | (read_left != 7'd0)
                     | fetch_valid
                     | rxs_valid
                     | (port_open == port_hold);

  mre_clock_gate u_core_gate (
    .clk      (core_clk),
    .enable   (core_enable),
    .force_on (core_reset),
    .scan_en  (scan_en),
    .gclk     (core_gclk)
  );

  // hold request, registered before its synchronizer
  always_ff @(posedge core_gclk) begin
    if (!rst_port_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= !port_hold;
    end
  end

  // A frame's words are all in the store before its length entry shows, so
  // reads need no word count from the port side.
  assign output_free = !rxs_valid | rxs_ready;
  assign advance     = fetch_valid & output_free;
  assign read_issue  = (read_left != 7'd0) & (!fetch_valid | advance);
  assign read_last   = read_issue & (read_left == 7'd1);
  assign frame_start = length_valid & ((read_left == 7'd0) | read_last);

  always_ff @(posedge core_gclk) begin
    if (!rst_port_n) begin
      rptr        <= '0;
      rptr_gray   <= '0;
      read_left   <= '0;
      read_first  <= 1'b0;
      read_half   <= 1'b0;
      read_drop   <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_sof   <= 1'b0;
      fetch_eof   <= 1'b0;
      fetch_half  <= 1'b0;
      fetch_drop  <= 1'b0;
    end else begin
      if (read_issue) begin
        rptr      <= rptr + 8'd1;
        rptr_gray <= gray_encode(rptr + 8'd1);
      end

      if (frame_start) begin
        read_left  <= length_entry[8:2];
        read_first <= 1'b1;
        read_half  <= length_entry[1];
        read_drop  <= length_entry[0];
      end else if (read_issue) begin
        read_left  <= read_left - 7'd1;
        read_first <= 1'b0;
      end

      if (read_issue) begin
        fetch_valid <= 1'b1;
        fetch_sof   <= read_first;
        fetch_eof   <= (read_left == 7'd1);
        fetch_half  <= (read_left == 7'd1) & read_half;
        fetch_drop  <= (read_left == 7'd1) & read_drop;
      end else if (advance) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // stream to the parser
  always_ff @(posedge core_gclk) begin
    if (!rst_port_n) begin
      rxs_valid <= 1'b0;
      rxs_sof   <= 1'b0;
      rxs_eof   <= 1'b0;
      rxs_half  <= 1'b0;
      rxs_drop  <= 1'b0;
    end else if (advance) begin
      rxs_valid <= 1'b1;
      rxs_data  <= store_rdata;
      rxs_sof   <= fetch_sof;
      rxs_eof   <= fetch_eof;
      rxs_half  <= fetch_half;
      rxs_drop  <= fetch_drop;
    end else if (rxs_ready) begin
      rxs_valid <= 1'b0;
    end
  end

endmodule
