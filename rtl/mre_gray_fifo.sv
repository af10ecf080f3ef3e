// ============================================================================
// mre_gray_fifo.sv : four-entry two-clock flop FIFO, Gray pointers
// ============================================================================

module mre_gray_fifo #(
  parameter int WIDTH = 9
) (
  // write side
  input  logic             wclk,
  input  logic             wclk_free,
  input  logic             wrst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic [2:0]       wlevel,

  // read side
  input  logic             rclk,
  input  logic             rclk_free,
  input  logic             rrst_n,
  input  logic             pop,
  output logic             rvalid,
  output logic [WIDTH-1:0] rdata
);

  // Entries and pointers sit on the gated clocks, the synchronizers on the
  // free-running ones. A pointer carries one wrap bit over the two address
  // bits, so full and empty differ and one Gray step is in flight at a time.

  function automatic logic [2:0] gray_encode(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] gray_decode(input logic [2:0] code);
    logic [2:0] value;
    value[2] = code[2];
    value[1] = value[2] ^ code[1];
    value[0] = value[1] ^ code[0];
    return value;
  endfunction

  logic [WIDTH-1:0] entry [4];
  logic [2:0]       wptr;
  logic [2:0]       wptr_gray;
  logic [2:0]       wptr_next;
  logic [2:0]       rptr;
  logic [2:0]       rptr_gray;
  logic [2:0]       rptr_next;
  logic [2:0]       wptr_gray_sync;
  logic [2:0]       rptr_gray_sync;

  // --------------------------------------------------------------- write side
  assign wptr_next = wptr + 3'(push);

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else begin
      wptr      <= wptr_next;
      wptr_gray <= gray_encode(wptr_next);
    end
  end

  always_ff @(posedge wclk) begin
    if (push) begin
      entry[wptr[1:0]] <= wdata;
    end
  end

  mre_sync #(.WIDTH(3)) u_rptr_sync (
    .clk      (wclk_free),
    .rst_n    (wrst_n),
    .async_in (rptr_gray),
    .sync_out (rptr_gray_sync)
  );

  assign wlevel = wptr - gray_decode(rptr_gray_sync);

  // --------------------------------------------------------------- read side
  assign rptr_next = rptr + 3'(pop);

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rptr      <= '0;
      rptr_gray <= '0;
    end else begin
      rptr      <= rptr_next;
      rptr_gray <= gray_encode(rptr_next);
    end
  end

  mre_sync #(.WIDTH(3)) u_wptr_sync (
    .clk      (rclk_free),
    .rst_n    (rrst_n),
    .async_in (wptr_gray),
    .sync_out (wptr_gray_sync)
  );

  assign rvalid = (rptr_gray != wptr_gray_sync);
  assign rdata  = entry[rptr[1:0]];

endmodule
