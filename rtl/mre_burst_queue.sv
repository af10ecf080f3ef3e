// ============================================================================
// mre_burst_queue.sv : age-ordered pending-burst queue with presence select
// ============================================================================

module mre_burst_queue
  import mre_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic             core_clk,
  input  logic             rst_port_n,
  input  logic             scan_en,
  input  logic [POS_W-1:0] host_wpos,

  // push from the sequencer
  input  logic             push,
  input  burst_t           push_burst,
  output logic [4:0]       free,

  // oldest entry whose first frame is present
  output logic             head_valid,
  output burst_t           head,
  input  logic             pop
);

  // entry 0 is the oldest; a pop closes the gap above it
  burst_t     [ENTRIES-1:0]            entry;
  logic       [ENTRIES-1:0][POS_W-1:0] first_end;
  logic       [ENTRIES-1:0]            valid;
  logic       [ENTRIES-1:0]            present;
  logic       [ENTRIES-1:0]            select;
  logic       [POS_W-1:0]              wpos_seen;
  logic       [1:0]                    settle;

  // ------------------------------------------------------------------------
  // clock gate
  // ------------------------------------------------------------------------

  logic queue_clk;
  logic wpos_moved;
  logic event_now;

  assign wpos_moved = (|valid) & (host_wpos != wpos_seen);
  assign event_now  = push | pop | wpos_moved;

  // two more edges carry a change through presence and selection
  mre_clock_gate u_gate (
    .clk      (core_clk),
    .enable   (event_now | (|settle)),
    .force_on (~rst_port_n),
    .scan_en  (scan_en),
    .gclk     (queue_clk)
  );

  // ------------------------------------------------------------------------
  // presence of each first frame
  // ------------------------------------------------------------------------

  logic [ENTRIES-1:0][POS_W-1:0] distance;
  logic [ENTRIES-1:0]            present_now;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_presence
    assign distance[i]    = wpos_seen - first_end[i];
    assign present_now[i] = valid[i] & ~distance[i][POS_W-1];
  end

  // ------------------------------------------------------------------------
  // push and pop
  // ------------------------------------------------------------------------

  logic [ENTRIES:0]   tail;
  logic [ENTRIES-1:0] moving;
  logic [ENTRIES-1:0] take_push;
  logic [ENTRIES-1:0] take_above;
  logic [ENTRIES-1:0] keep;
  logic [POS_W-1:0]   push_first_end;

  // end of the first frame, at most one frame of words
  assign push_first_end = push_burst.start
                        + ((push_burst.words >= 12'(FRAME_WORDS)) ? POS_W'(FRAME_WORDS)
                                                                  : push_burst.words);

  // first free slot before any move, past the end when full
  assign tail[0] = ~valid[0];
  for (genvar i = 1; i < ENTRIES; i++) begin : g_tail
    assign tail[i] = ~valid[i] & valid[i-1];
  end
  assign tail[ENTRIES] = valid[ENTRIES-1];

  // entries at and above the popped one move down one slot, so a push
  // in the same cycle lands one slot lower
  for (genvar i = 0; i < ENTRIES; i++) begin : g_slot
    assign moving[i]     = pop & (|select[i:0]);
    assign take_push[i]  = push & (moving[i] ? tail[i+1] : tail[i]);
    assign take_above[i] = moving[i] & ~take_push[i];
    assign keep[i]       = ~moving[i] & ~take_push[i];
  end

  // ------------------------------------------------------------------------
  // oldest present entry
  // ------------------------------------------------------------------------

  logic [ENTRIES-1:0] oldest;

  always_comb begin
    logic older_present;
    older_present = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i]     = present[i] & ~older_present;
      older_present = older_present | present[i];
    end
  end

  // ------------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------------

  logic [ENTRIES-1:0] valid_above;
  logic [ENTRIES-1:0] present_above;

  assign valid_above   = valid >> 1;
  assign present_above = present_now >> 1;

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      entry[i]     <= ({$bits(burst_t){take_push[i]}}  & push_burst)
                    | ({$bits(burst_t){take_above[i]}} & entry[i+1])
                    | ({$bits(burst_t){keep[i]}}       & entry[i]);
      first_end[i] <= ({POS_W{take_push[i]}}  & push_first_end)
                    | ({POS_W{take_above[i]}} & first_end[i+1])
                    | ({POS_W{keep[i]}}       & first_end[i]);
    end
    if (take_push[ENTRIES-1]) begin
      entry[ENTRIES-1]     <= push_burst;
      first_end[ENTRIES-1] <= push_first_end;
    end
  end

  // a selection is dropped on its pop and chosen again two edges later
  always_ff @(posedge queue_clk) begin
    if (!rst_port_n) begin
      valid      <= '0;
      present    <= '0;
      select     <= '0;
      head_valid <= 1'b0;
      wpos_seen  <= '0;
      settle     <= '0;
      free       <= 5'(ENTRIES);
    end else begin
      valid      <= take_push | (moving & valid_above) | (keep & valid);
      present    <= (moving & present_above) | (~moving & present_now);
      select     <= pop ? '0 : oldest;
      head_valid <= ~pop & (|oldest);
      wpos_seen  <= host_wpos;
      settle     <= {settle[0], event_now};
      free       <= free + 5'(pop) - 5'(push);
    end
  end

  // ------------------------------------------------------------------------
  // head
  // ------------------------------------------------------------------------

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | ({$bits(burst_t){select[i]}} & entry[i]);
    end
  end

endmodule
