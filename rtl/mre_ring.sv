// ============================================================================
// mre_ring.sv : register ring node, configuration and counters
// ============================================================================

module mre_ring
  import mre_pkg::*;
(
  input  logic             ring_clk,
  input  logic             rst_ring_n,
  input  logic             rst_ring_all_n,
  input  logic             core_clk,
  input  logic             rst_core_n,
  input  logic             rst_core_hs_n,
  input  logic             scan_en,

  // ring
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_valid,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_valid,

  // configuration
  output logic             cfg_enable,
  output logic [23:0]      cfg_s_id,
  output logic [1:0][23:0] cfg_d_id,
  output logic [15:0]      cfg_timeout,

  // status and event pulses
  input  logic             init_busy,
  input  logic [1:0]       port_hold,
  input  logic [1:0]       port_active,
  input  logic [1:0]       stat_stale,
  input  logic [1:0]       stat_rx_drop,
  input  logic [1:0]       stat_timeout,
  input  logic [1:0]       stat_proto,
  input  logic             stat_reject,
  input  logic             stat_tlast
);

  localparam int COUNTERS = 10;

  // ==========================================================================
  // ring interface
  // ==========================================================================

  logic [2:0] byte_position;
  logic       header_byte;
  logic       request_byte;
  logic       taking;
  logic       forward_valid;
  logic       sending;
  logic [7:0] send_byte;

  // byte 0 of a packet is its header
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      byte_position <= '0;
    end else if (!ring_in_valid || byte_position == 3'd5) begin
      byte_position <= '0;
    end else begin
      byte_position <= byte_position + 3'd1;
    end
  end

  assign header_byte  = ring_in_valid & (byte_position == 3'd0);
  assign request_byte = header_byte & !ring_in_data[7] & (ring_in_data[3:0] == RING_NODE);

  // requests to this node leave the ring, whether served or not
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      taking <= 1'b0;
    end else if (request_byte) begin
      taking <= 1'b1;
    end else if (!ring_in_valid || byte_position == 3'd5) begin
      taking <= 1'b0;
    end
  end

  assign forward_valid = ring_in_valid & !request_byte & !taking;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_byte;
    end else begin
      ring_out_valid <= forward_valid;
      ring_out_data  <= ring_in_data;
    end
  end

  // ==========================================================================
  // ring side of the access handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_COLLECT,
    ACCESS_REQUEST,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [7:0]    access_index;
  logic [23:0]   access_data;
  logic          request;
  logic          ack;
  logic          ack_sync;
  logic          response_start;
  logic [31:0]   response_data;
  logic [2:0]    send_position;
  logic [31:0]   read_hold;

  mre_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (rst_ring_all_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // Request fields are held from the last byte until the next request, so
  // the core samples them stable after its synchronized request. No
  // register is wider than 24 bits, so the top data byte is not kept.
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_all_n) begin
      access_state <= ACCESS_IDLE;
      access_data  <= '0;
      request      <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_byte && !sending) begin
            access_state <= ACCESS_COLLECT;
          end
        end
        ACCESS_COLLECT: begin
          if (!ring_in_valid) begin
            access_state <= ACCESS_IDLE;
          end else begin
            if (byte_position != 3'd1) begin
              access_data <= {access_data[15:0], ring_in_data};
            end
            if (byte_position == 3'd5) begin
              access_state <= ACCESS_REQUEST;
            end
          end
        end
        ACCESS_REQUEST: begin
          if (!request) begin
            request <= 1'b1;
          end else if (ack_sync) begin
            request      <= 1'b0;
            access_state <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // header and index of the request, kept for its response
  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      access_write <= 1'b0;
      access_index <= '0;
    end else begin
      if (access_state == ACCESS_IDLE && request_byte && !sending) begin
        access_write <= ring_in_data[6];
      end
      if (access_state == ACCESS_COLLECT && byte_position == 3'd1) begin
        access_index <= ring_in_data;
      end
    end
  end

  // The response is sent from its own copy under the ring reset alone, so a
  // core reset that arrives once it has started lets it finish whole.
  assign response_start = rst_ring_all_n
                        & (access_state == ACCESS_REQUEST)
                        & request
                        & ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      sending       <= 1'b0;
      send_position <= '0;
      response_data <= '0;
    end else if (response_start) begin
      sending       <= 1'b1;
      send_position <= '0;
      response_data <= read_hold;
    end else if (sending) begin
      send_position <= send_position + 3'd1;
      if (send_position == 3'd5) begin
        sending <= 1'b0;
      end
    end
  end

  // response packet
  always_comb begin
    case (send_position)
      3'd0:    send_byte = {1'b1, access_write, 2'b00, RING_NODE};
      3'd1:    send_byte = access_index;
      3'd2:    send_byte = response_data[31:24];
      3'd3:    send_byte = response_data[23:16];
      3'd4:    send_byte = response_data[15:8];
      default: send_byte = response_data[7:0];
    endcase
  end

  // ==========================================================================
  // core side of the access handshake
  // ==========================================================================

  logic        register_gclk;
  logic        register_enable;
  logic        register_reset;
  logic        request_sync;
  logic [1:0]  access_phase;
  logic        access_start;
  logic [31:0] read_value;

  mre_sync #(.WIDTH(1)) u_request_sync (
    .clk      (core_clk),
    .rst_n    (rst_core_hs_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the handshake reset covers the core reset, so it also forces the gate
  assign register_reset  = !rst_core_hs_n;
  assign register_enable = (request_sync ^ ack) | (access_phase != 2'd0);

  mre_clock_gate u_register_gate (
    .clk      (core_clk),
    .enable   (register_enable),
    .force_on (register_reset),
    .scan_en  (scan_en),
    .gclk     (register_gclk)
  );

  // write, then read back, then acknowledge
  assign access_start = request_sync & !ack & (access_phase == 2'd0);

  always_ff @(posedge register_gclk) begin
    if (!rst_core_hs_n) begin
      access_phase <= 2'd0;
      ack          <= 1'b0;
    end else begin
      case (access_phase)
        2'd0: begin
          if (access_start) begin
            access_phase <= 2'd1;
          end else if (!request_sync) begin
            ack <= 1'b0;
          end
        end
        2'd1: begin
          access_phase <= 2'd2;
        end
        default: begin
          ack          <= 1'b1;
          access_phase <= 2'd0;
        end
      endcase
    end
  end

  // The read value has no reset. A core reset can clear the acknowledge
  // after the ring side has seen it, and the ring side then still takes
  // the value of this access.
  always_ff @(posedge register_gclk) begin
    if (access_phase == 2'd1) begin
      read_hold <= read_value;
    end
  end

  // ==========================================================================
  // configuration registers
  // ==========================================================================

  logic register_write;

  assign register_write = access_start & access_write;

  always_ff @(posedge register_gclk) begin
    if (!rst_core_n) begin
      cfg_enable  <= 1'b0;
      cfg_s_id    <= '0;
      cfg_d_id    <= '0;
      cfg_timeout <= TIMEOUT_RESET;
    end else if (register_write) begin
      case (access_index)
        REG_CTRL:    cfg_enable  <= access_data[0];
        REG_S_ID:    cfg_s_id    <= access_data[23:0];
        REG_P0_D_ID: cfg_d_id[0] <= access_data[23:0];
        REG_P1_D_ID: cfg_d_id[1] <= access_data[23:0];
        REG_TIMEOUT: cfg_timeout <= access_data[15:0];
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // event counters
  // ==========================================================================

  logic                      counter_gclk;
  logic                      counter_enable;
  logic                      counter_reset;
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter;

  // in register index order, from P0_STALE up
  assign count_event = {stat_tlast,
                        stat_reject,
                        stat_proto[1],
                        stat_proto[0],
                        stat_timeout[1],
                        stat_timeout[0],
                        stat_rx_drop[1],
                        stat_rx_drop[0],
                        stat_stale[1],
                        stat_stale[0]};

  assign counter_enable = |count_event;
  assign counter_reset  = !rst_core_n;

  mre_clock_gate u_counter_gate (
    .clk      (core_clk),
    .enable   (counter_enable),
    .force_on (counter_reset),
    .scan_en  (scan_en),
    .gclk     (counter_gclk)
  );

  always_ff @(posedge counter_gclk) begin
    if (!rst_core_n) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (count_event[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // ==========================================================================
  // read back
  // ==========================================================================

  always_comb begin
    case (access_index)
      REG_ID:          read_value = ID_VALUE;
      REG_CTRL:        read_value = {31'd0, cfg_enable};
      REG_S_ID:        read_value = {8'd0, cfg_s_id};
      REG_P0_D_ID:     read_value = {8'd0, cfg_d_id[0]};
      REG_P1_D_ID:     read_value = {8'd0, cfg_d_id[1]};
      REG_TIMEOUT:     read_value = {16'd0, cfg_timeout};
      REG_STATUS:      read_value = {27'd0, port_active, port_hold, init_busy};
      REG_P0_STALE:    read_value = counter[0];
      REG_P1_STALE:    read_value = counter[1];
      REG_P0_RX_DROP:  read_value = counter[2];
      REG_P1_RX_DROP:  read_value = counter[3];
      REG_P0_TIMEOUT:  read_value = counter[4];
      REG_P1_TIMEOUT:  read_value = counter[5];
      REG_P0_PROTO:    read_value = counter[6];
      REG_P1_PROTO:    read_value = counter[7];
      REG_HOST_REJECT: read_value = counter[8];
      REG_HOST_TLAST:  read_value = counter[9];
      default:         read_value = 32'd0;
    endcase
  end

endmodule
