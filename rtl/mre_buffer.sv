// ============================================================================
// mre_buffer.sv : banked data buffer with per-bank arbitration
// ============================================================================

module mre_buffer
  import mre_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_core_n,
  input  logic [1:0]             rst_port_n,
  input  logic                   scan_en,

  // host write
  input  logic                   bufw_req,
  input  logic [ADDR_W-1:0]      bufw_addr,
  input  logic [127:0]           bufw_data,
  output logic                   bufw_grant,

  // port reads
  input  logic [1:0]             bufr_req,
  input  logic [1:0][ADDR_W-1:0] bufr_addr,
  output logic [1:0]             bufr_grant,
  output logic [1:0]             bufr_rvalid,
  output logic [1:0][127:0]      bufr_rdata
);

  // requester 0 is the host write, 1 and 2 are the port reads
  localparam int REQUESTERS = 3;
  localparam int BANK_W     = $clog2(BANKS);

  // ------------------------------------------------------------------------
  // requests
  // ------------------------------------------------------------------------

  logic [REQUESTERS-1:0]             request;
  logic [REQUESTERS-1:0][ADDR_W-1:0] request_addr;

  // a port in reset takes no grant
  assign request[0]      = bufw_req;
  assign request[1]      = bufr_req[0] & rst_port_n[0];
  assign request[2]      = bufr_req[1] & rst_port_n[1];
  assign request_addr[0] = bufw_addr;
  assign request_addr[1] = bufr_addr[0];
  assign request_addr[2] = bufr_addr[1];

  logic [BANKS-1:0][REQUESTERS-1:0] bank_grant;
  logic [BANKS-1:0][127:0]          bank_channel;

  // ------------------------------------------------------------------------
  // banks
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < BANKS; k++) begin : g_bank

    logic [REQUESTERS-1:0] bank_request;
    logic [1:0]            pointer;
    logic [REQUESTERS-1:0] grant;
    logic [ROW_W-1:0]      row;
    logic                  read_granted;
    logic                  read_pending;
    logic                  bank_clk;
    logic [127:0]          sram_rdata;
    logic [127:0]          channel;

    for (genvar j = 0; j < REQUESTERS; j++) begin : g_request
      assign bank_request[j] = request[j] & (request_addr[j][BANK_W-1:0] == BANK_W'(k));
    end

    // round robin from the pointer
    always_comb begin
      grant = '0;
      unique case (pointer)
        2'd1: begin
          if (bank_request[1]) begin
            grant[1] = 1'b1;
          end else if (bank_request[2]) begin
            grant[2] = 1'b1;
          end else if (bank_request[0]) begin
            grant[0] = 1'b1;
          end
        end
        2'd2: begin
          if (bank_request[2]) begin
            grant[2] = 1'b1;
          end else if (bank_request[0]) begin
            grant[0] = 1'b1;
          end else if (bank_request[1]) begin
            grant[1] = 1'b1;
          end
        end
        default: begin
          if (bank_request[0]) begin
            grant[0] = 1'b1;
          end else if (bank_request[1]) begin
            grant[1] = 1'b1;
          end else if (bank_request[2]) begin
            grant[2] = 1'b1;
          end
        end
      endcase
    end

    assign bank_grant[k] = grant;

    // address of the granted requester
    always_comb begin
      row = '0;
      for (int j = 0; j < REQUESTERS; j++) begin
        row = row | ({ROW_W{grant[j]}} & request_addr[j][ADDR_W-1:BANK_W]);
      end
    end

    assign read_granted = grant[1] | grant[2];

    // bank clock
    mre_clock_gate u_gate (
      .clk      (core_clk),
      .enable   (|bank_request | read_pending),
      .force_on (~rst_core_n),
      .scan_en  (scan_en),
      .gclk     (bank_clk)
    );

    mre_sram_256x128 u_ram (
      .clk   (bank_clk),
      .ce    (|grant),
      .we    (grant[0]),
      .addr  (row),
      .wdata (bufw_data),
      .rdata (sram_rdata)
    );

    // pointer moves past the granted requester
    always_ff @(posedge bank_clk) begin
      if (!rst_core_n) begin
        pointer      <= 2'd0;
        read_pending <= 1'b0;
      end else begin
        read_pending <= read_granted;
        if (grant[0]) begin
          pointer <= 2'd1;
        end else if (grant[1]) begin
          pointer <= 2'd2;
        end else if (grant[2]) begin
          pointer <= 2'd0;
        end
      end
    end

    // bank channel register
    always_ff @(posedge bank_clk) begin
      if (read_pending) begin
        channel <= sram_rdata;
      end
    end

    assign bank_channel[k] = channel;

  end

  // ------------------------------------------------------------------------
  // grants
  // ------------------------------------------------------------------------

  always_comb begin
    bufw_grant = 1'b0;
    bufr_grant = '0;
    for (int k = 0; k < BANKS; k++) begin
      bufw_grant    = bufw_grant    | bank_grant[k][0];
      bufr_grant[0] = bufr_grant[0] | bank_grant[k][1];
      bufr_grant[1] = bufr_grant[1] | bank_grant[k][2];
    end
  end

  // ------------------------------------------------------------------------
  // read return per port
  // ------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_port

    logic              port_clk;
    logic              granted;
    logic [BANK_W-1:0] granted_bank;
    logic              channel_valid;
    logic [BANK_W-1:0] channel_bank;
    logic              rvalid;
    logic [127:0]      rdata;

    mre_clock_gate u_gate (
      .clk      (core_clk),
      .enable   (request[p+1] | granted | channel_valid | rvalid),
      .force_on (~rst_port_n[p]),
      .scan_en  (scan_en),
      .gclk     (port_clk)
    );

    // grant, bank channel, select
    always_ff @(posedge port_clk) begin
      if (!rst_port_n[p]) begin
        granted       <= 1'b0;
        channel_valid <= 1'b0;
        rvalid        <= 1'b0;
      end else begin
        granted       <= bufr_grant[p];
        channel_valid <= granted;
        rvalid        <= channel_valid;
      end
    end

    always_ff @(posedge port_clk) begin
      granted_bank <= bufr_addr[p][BANK_W-1:0];
      channel_bank <= granted_bank;
    end

    // read data holds until the next return of the port
    always_ff @(posedge port_clk) begin
      if (channel_valid) begin
        rdata <= bank_channel[channel_bank];
      end
    end

    assign bufr_rvalid[p] = rvalid;
    assign bufr_rdata[p]  = rdata;

  end

endmodule
