// ============================================================================
// mre_framer.sv : FCP_CMND and FCP_DATA frame builder of one port
// ============================================================================

module mre_framer
  import mre_pkg::*;
#(
  parameter int PENDING_BURSTS = 16
) (
  input  logic              core_clk,
  input  logic              rst_port_n,
  input  logic              scan_en,
  input  logic [23:0]       cfg_s_id,
  input  logic [23:0]       cfg_d_id,

  // sequencer
  input  logic              cmnd_valid,
  input  cmnd_t             cmnd,
  output logic              cmnd_ready,
  input  logic              burst_valid,
  input  burst_t            burst,
  output logic [4:0]        burst_free,
  output logic              done_valid,
  output logic [7:0]        done_tag,
  output logic [11:0]       done_words,
  input  logic              done_ready,

  // data buffer
  input  logic [POS_W-1:0]  host_wpos,
  output logic              bufr_req,
  output logic [ADDR_W-1:0] bufr_addr,
  input  logic              bufr_grant,
  input  logic              bufr_rvalid,
  input  logic [127:0]      bufr_rdata,

  // transmit crossing
  output logic              txw_valid,
  output logic [63:0]       txw_data,
  output logic              txl_valid,
  output logic [8:0]        txl_words,
  input  logic [7:0]        txc_free_words,
  input  logic              txl_full,

  // activity for STATUS
  output logic              tx_busy
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    HEADER,
    READ
  } state_t;

  localparam logic [2:0] CMND_LAST_WORD = 3'd6;
  localparam logic [2:0] DATA_LAST_WORD = 3'd2;

  // ------------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------------

  state_t             state;
  logic               frame_is_cmnd;
  logic               frame_last;
  logic [2:0]         word_index;
  logic [7:0]         reads_left;
  logic [3:0]         inflight;
  logic               second_half;
  logic [7:0]         seq_counter;

  // held FCP_CMND request
  logic               cmnd_full;
  cmnd_t              cmnd_held;
  logic [7:0]         cmnd_seq_id;

  // open burst
  logic               burst_open;
  logic [TAG_W-1:0]   burst_tag;
  logic [GEN_W-1:0]   burst_gen;
  logic [15:0]        burst_rx_id;
  logic [POS_W-1:0]   burst_pos;
  logic [11:0]        burst_left;
  logic [11:0]        burst_words;
  logic [7:0]         burst_seq_id;
  logic [4:0]         burst_seq_cnt;
  logic [15:0]        burst_offset;
  logic [POS_W-1:0]   frame_end;

  // ------------------------------------------------------------------------
  // pending-burst queue
  // ------------------------------------------------------------------------

  logic   head_valid;
  burst_t head;
  logic   pop;

  mre_burst_queue #(.ENTRIES(PENDING_BURSTS)) u_queue (
    .core_clk   (core_clk),
    .rst_port_n (rst_port_n),
    .scan_en    (scan_en),
    .host_wpos  (host_wpos),
    .push       (burst_valid),
    .push_burst (burst),
    .free       (burst_free),
    .head_valid (head_valid),
    .head       (head),
    .pop        (pop)
  );

  // ------------------------------------------------------------------------
  // frame choice
  // ------------------------------------------------------------------------

  logic [POS_W-1:0] frame_distance;
  logic             frame_present;
  logic [7:0]       next_frame_words;
  logic             next_frame_last;
  logic             between_frames;
  logic             start_cmnd;
  logic             start_data;
  logic             first_frame;

  assign frame_distance   = host_wpos - frame_end;
  assign frame_present    = ~frame_distance[POS_W-1];
  assign next_frame_last  = (burst_left <= 12'(FRAME_WORDS));
  assign next_frame_words = next_frame_last ? burst_left[7:0] : 8'(FRAME_WORDS);
  assign first_frame      = (burst_seq_cnt == 5'd0);

  // the previous frame has left the pipeline and its length entry has room
  assign between_frames = (state == IDLE) & (inflight == 4'd0) & ~txl_full;
  assign start_cmnd     = between_frames & cmnd_full;
  assign start_data     = between_frames & ~cmnd_full & burst_open & frame_present;
  assign pop            = (state == IDLE) & ~burst_open & ~done_valid & head_valid;

  // ------------------------------------------------------------------------
  // room in the transmit crossing
  // ------------------------------------------------------------------------

  // room is the free count less every word reserved, one cycle old; the
  // free count only grows apart from our own writes, so it stays safe
  logic [7:0] room;
  logic [7:0] room_next;
  logic [1:0] reserve;
  logic       emit_header;
  logic       raise_read;
  logic       read_granted;

  assign emit_header  = (state == HEADER) & (room >= 8'd1);
  assign raise_read   = (state == READ) & ~bufr_req & (room >= 8'd2);
  assign read_granted = bufr_req & bufr_grant;
  // words reserved this cycle: two for a read, one for a header word
  assign reserve      = {raise_read, emit_header};
  assign room_next    = txc_free_words - 8'(inflight) - 8'(reserve);

  // ------------------------------------------------------------------------
  // clock gate
  // ------------------------------------------------------------------------

  logic datapath_clk;
  logic datapath_active;

  assign datapath_active = cmnd_valid | cmnd_full | head_valid | burst_open | done_valid
                         | (state != IDLE) | (inflight != 4'd0) | txl_valid | txw_valid
                         | bufr_rvalid | second_half;

  // The gate's enable, and every queued burst whether or not its data is
  // in the buffer yet, since the queue's head valid waits for the data.
  assign tx_busy = datapath_active | ~rst_port_n | (burst_free != 5'(PENDING_BURSTS));

  mre_clock_gate u_gate (
    .clk      (core_clk),
    .enable   (datapath_active),
    .force_on (~rst_port_n),
    .scan_en  (scan_en),
    .gclk     (datapath_clk)
  );

  // ------------------------------------------------------------------------
  // frame control
  // ------------------------------------------------------------------------

  always_ff @(posedge datapath_clk) begin
    if (!rst_port_n) begin
      state         <= IDLE;
      frame_is_cmnd <= 1'b0;
      frame_last    <= 1'b0;
      word_index    <= '0;
      reads_left    <= '0;
      seq_counter   <= '0;
      cmnd_full     <= 1'b0;
      cmnd_seq_id   <= '0;
      burst_open    <= 1'b0;
      bufr_req      <= 1'b0;
      done_valid    <= 1'b0;
      txl_valid     <= 1'b0;
      txl_words     <= '0;
    end else begin
      txl_valid <= 1'b0;

      // FCP_CMND holding register
      if (cmnd_valid & cmnd_ready) begin
        cmnd_full <= 1'b1;
      end

      if (done_valid & done_ready) begin
        done_valid <= 1'b0;
      end

      unique case (state)

        IDLE: begin
          if (pop) begin
            state      <= OPEN;
            burst_open <= 1'b1;
          end else if (start_cmnd) begin
            state         <= HEADER;
            frame_is_cmnd <= 1'b1;
            word_index    <= '0;
            cmnd_seq_id   <= seq_counter;
            seq_counter   <= seq_counter + 8'd1;
            txl_valid     <= 1'b1;
            txl_words     <= 9'd7;
          end else if (start_data) begin
            if (first_frame) begin
              seq_counter <= seq_counter + 8'd1;
            end
            state         <= HEADER;
            frame_is_cmnd <= 1'b0;
            frame_last    <= next_frame_last;
            word_index    <= '0;
            reads_left    <= next_frame_words;
            txl_valid     <= 1'b1;
            txl_words     <= {next_frame_words, 1'b1} + 9'd2;
          end
        end

        // frame_end settles from the new burst
        OPEN: begin
          state <= IDLE;
        end

        HEADER: begin
          if (emit_header) begin
            word_index <= word_index + 3'd1;
            if (frame_is_cmnd & (word_index == CMND_LAST_WORD)) begin
              state     <= IDLE;
              cmnd_full <= 1'b0;
            end else if (~frame_is_cmnd & (word_index == DATA_LAST_WORD)) begin
              state <= READ;
            end
          end
        end

        READ: begin
          if (raise_read) begin
            bufr_req <= 1'b1;
          end
          if (read_granted) begin
            bufr_req   <= 1'b0;
            reads_left <= reads_left - 8'd1;
            if (reads_left == 8'd1) begin
              state <= IDLE;
              if (burst_left == 12'd1) begin
                burst_open <= 1'b0;
                done_valid <= 1'b1;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  assign cmnd_ready = ~cmnd_full;
  assign done_tag   = burst_tag;
  assign done_words = burst_words;

  // ------------------------------------------------------------------------
  // held request and burst fields
  // ------------------------------------------------------------------------

  always_ff @(posedge datapath_clk) begin
    if (cmnd_valid & cmnd_ready) begin
      cmnd_held <= cmnd;
    end
  end

  // read address and frame fields advance with each grant
  always_ff @(posedge datapath_clk) begin
    if (pop) begin
      burst_tag     <= head.tag;
      burst_gen     <= head.gen;
      burst_rx_id   <= head.rx_id;
      burst_pos     <= head.start;
      burst_left    <= head.words;
      burst_words   <= head.words;
      burst_seq_cnt <= '0;
      burst_offset  <= head.offset;
    end else if (read_granted) begin
      burst_pos  <= burst_pos + POS_W'(1);
      burst_left <= burst_left - 12'd1;
      if (reads_left == 8'd1) begin
        burst_seq_cnt <= burst_seq_cnt + 5'd1;
        burst_offset  <= burst_offset + 16'(FRAME_WORDS * 16);
      end
    end
  end

  // a burst takes its SEQ_ID as its first frame starts, so SEQ_IDs leave in order
  always_ff @(posedge datapath_clk) begin
    if (start_data & first_frame) begin
      burst_seq_id <= seq_counter;
    end
  end

  always_ff @(posedge datapath_clk) begin
    frame_end <= burst_pos + POS_W'(next_frame_words);
  end

  assign bufr_addr = burst_pos[ADDR_W-1:0];

  // ------------------------------------------------------------------------
  // header and FCP_CMND payload words
  // ------------------------------------------------------------------------

  logic [127:0] cdb_wire;
  logic [23:0]  f_ctl;
  logic [7:0]   seq_id;
  logic [15:0]  seq_cnt;
  logic [15:0]  ox_id;
  logic [15:0]  rx_id;
  logic [31:0]  parameter_field;
  logic [63:0]  header_word;

  // host bytes are little endian, frame bytes go first at the top
  function automatic logic [63:0] wire_order(input logic [63:0] host);
    for (int k = 0; k < 8; k++) begin
      wire_order[63-8*k -: 8] = host[8*k +: 8];
    end
  endfunction

  assign cdb_wire = {wire_order(cmnd_held.cdb[63:0]), wire_order(cmnd_held.cdb[127:64])};

  always_comb begin
    if (frame_is_cmnd) begin
      f_ctl           = FCTL_CMND;
      seq_id          = cmnd_seq_id;
      seq_cnt         = '0;
      ox_id           = {cmnd_held.gen, cmnd_held.tag};
      rx_id           = RXID_NONE;
      parameter_field = '0;
    end else begin
      f_ctl           = frame_last ? FCTL_DATA_END : FCTL_DATA;
      seq_id          = burst_seq_id;
      seq_cnt         = 16'(burst_seq_cnt);
      ox_id           = {burst_gen, burst_tag};
      rx_id           = burst_rx_id;
      parameter_field = 32'(burst_offset);
    end
  end

  always_comb begin
    unique case (word_index)
      3'd0:    header_word = {frame_is_cmnd ? RCTL_CMND : RCTL_DATA, cfg_d_id, 8'h00, cfg_s_id};
      3'd1:    header_word = {TYPE_FCP, f_ctl, seq_id, 8'h00, seq_cnt};
      3'd2:    header_word = {ox_id, rx_id, parameter_field};
      3'd3:    header_word = wire_order(cmnd_held.lun);
      3'd4:    header_word = {8'h00, cmnd_held.attr, 8'h00, FCP_CNTL_WR, cdb_wire[127:96]};
      3'd5:    header_word = cdb_wire[95:32];
      default: header_word = {cdb_wire[31:0], 16'h0000, cmnd_held.length};
    endcase
  end

  // ------------------------------------------------------------------------
  // word select and header merge
  // ------------------------------------------------------------------------

  // the buffer holds its read data until the next return, which is at
  // least two cycles later, so the upper half is taken from it directly
  always_ff @(posedge datapath_clk) begin
    if (!rst_port_n) begin
      txw_valid   <= 1'b0;
      second_half <= 1'b0;
      inflight    <= '0;
      room        <= '0;
    end else begin
      txw_valid   <= bufr_rvalid | second_half | emit_header;
      second_half <= bufr_rvalid;
      inflight    <= inflight + 4'(reserve) - 4'(txw_valid);
      room        <= room_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (bufr_rvalid) begin
      txw_data <= wire_order(bufr_rdata[63:0]);
    end else if (second_half) begin
      txw_data <= wire_order(bufr_rdata[127:64]);
    end else if (emit_header) begin
      txw_data <= header_word;
    end
  end

endmodule
