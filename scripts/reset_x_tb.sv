// ============================================================================
// reset_x_tb.sv : no unknown control output after reset from X
// ============================================================================

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // clock periods, and the reset minimum lengths of maize_mre interface,
  // section 5.4
  localparam real CORE_PERIOD_NS = 0.941176;
  localparam real PORT_PERIOD_NS = 2.352941;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS  = 160.0;
  localparam real PORT_RESET_NS  = 16.0 * PORT_PERIOD_NS;
  localparam real RING_RESET_NS  = 160.0;

  // outputs are watched from the end of the longest minimum for a span
  // that covers the context initialization and a port's release
  localparam real CHECK_START_NS = 160.0;
  localparam real CHECK_SPAN_NS  = 2000.0;

  // ------------------------------------------------------------------------
  // clocks, all running from time zero
  // ------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic hif_clk  = 1'b0;
  logic p0_clk   = 1'b0;
  logic p1_clk   = 1'b0;
  logic ring_clk = 1'b0;

  // one process drives core_clk and hif_clk, so their edges coincide
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0 * 1ns);
      core_clk = ~core_clk;
      if (core_clk) begin
        hif_clk = ~hif_clk;
      end
    end
  end

  initial begin
    #(0.31ns);
    forever #(PORT_PERIOD_NS / 2.0 * 1ns) p0_clk = ~p0_clk;
  end

  initial begin
    #(1.07ns);
    forever #(PORT_PERIOD_NS / 2.0 * 1ns) p1_clk = ~p1_clk;
  end

  initial begin
    #(2.9ns);
    forever #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------------
  // resets asserted from time zero for their minimum lengths
  // ------------------------------------------------------------------------
  logic core_rst_n = 1'b0;
  logic p0_rst_n   = 1'b0;
  logic p1_rst_n   = 1'b0;
  logic ring_rst_n = 1'b0;

  initial #(CORE_RESET_NS * 1ns) core_rst_n = 1'b1;
  initial #(PORT_RESET_NS * 1ns) p0_rst_n   = 1'b1;
  initial #(PORT_RESET_NS * 1ns) p1_rst_n   = 1'b1;
  initial #(RING_RESET_NS * 1ns) ring_rst_n = 1'b1;

  // ------------------------------------------------------------------------
  // design with idle inputs: no valid, every ready high, shift off
  // ------------------------------------------------------------------------
  logic         host_cmd_ready;
  logic         host_wr_tready;
  logic         host_cpl_valid;
  logic [63:0]  host_cpl_data;
  logic         p0_tx_valid;
  logic [63:0]  p0_tx_data;
  logic         p0_tx_sof;
  logic         p0_tx_eof;
  logic         p0_tx_half;
  logic         p0_tx_abort;
  logic         p0_rx_ready;
  logic         p1_tx_valid;
  logic [63:0]  p1_tx_data;
  logic         p1_tx_sof;
  logic         p1_tx_eof;
  logic         p1_tx_half;
  logic         p1_tx_abort;
  logic         p1_rx_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  maize_mre dut (
    .core_clk       (core_clk),
    .hif_clk        (hif_clk),
    .core_rst_n     (core_rst_n),
    .host_cmd_valid (1'b0),
    .host_cmd_ready (host_cmd_ready),
    .host_cmd_data  ('0),
    .host_wr_tvalid (1'b0),
    .host_wr_tready (host_wr_tready),
    .host_wr_tdata  ('0),
    .host_wr_tlast  (1'b0),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (1'b1),
    .host_cpl_data  (host_cpl_data),
    .p0_clk         (p0_clk),
    .p0_rst_n       (p0_rst_n),
    .p0_tx_valid    (p0_tx_valid),
    .p0_tx_ready    (1'b1),
    .p0_tx_data     (p0_tx_data),
    .p0_tx_sof      (p0_tx_sof),
    .p0_tx_eof      (p0_tx_eof),
    .p0_tx_half     (p0_tx_half),
    .p0_tx_abort    (p0_tx_abort),
    .p0_rx_valid    (1'b0),
    .p0_rx_ready    (p0_rx_ready),
    .p0_rx_data     ('0),
    .p0_rx_sof      (1'b0),
    .p0_rx_eof      (1'b0),
    .p0_rx_half     (1'b0),
    .p0_rx_error    (1'b0),
    .p1_clk         (p1_clk),
    .p1_rst_n       (p1_rst_n),
    .p1_tx_valid    (p1_tx_valid),
    .p1_tx_ready    (1'b1),
    .p1_tx_data     (p1_tx_data),
    .p1_tx_sof      (p1_tx_sof),
    .p1_tx_eof      (p1_tx_eof),
    .p1_tx_half     (p1_tx_half),
    .p1_tx_abort    (p1_tx_abort),
    .p1_rx_valid    (1'b0),
    .p1_rx_ready    (p1_rx_ready),
    .p1_rx_data     ('0),
    .p1_rx_sof      (1'b0),
    .p1_rx_eof      (1'b0),
    .p1_rx_half     (1'b0),
    .p1_rx_error    (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // watch
  // ------------------------------------------------------------------------
  // Control outputs are sampled at every falling edge of their own clock in
  // the check span; one unknown fails. Data outputs are counted only, since
  // their values mean nothing while valid is low.
  localparam int CONTROLS = 16;

  string names [CONTROLS] = '{
    "host_cmd_ready", "host_wr_tready", "host_cpl_valid",
    "p0_tx_valid", "p0_tx_sof", "p0_tx_eof", "p0_tx_half", "p0_tx_abort", "p0_rx_ready",
    "p1_tx_valid", "p1_tx_sof", "p1_tx_eof", "p1_tx_half", "p1_tx_abort", "p1_rx_ready",
    "ring_out_valid"
  };

  logic [CONTROLS-1:0] controls;
  assign controls = {ring_out_valid,
                     p1_rx_ready, p1_tx_abort, p1_tx_half, p1_tx_eof, p1_tx_sof, p1_tx_valid,
                     p0_rx_ready, p0_tx_abort, p0_tx_half, p0_tx_eof, p0_tx_sof, p0_tx_valid,
                     host_cpl_valid, host_wr_tready, host_cmd_ready};

  int  unknown_samples [CONTROLS];
  real first_unknown   [CONTROLS];
  int  samples         [CONTROLS];
  int  data_unknown;
  bit  watching;

  function automatic bit in_span();
    return $realtime >= CHECK_START_NS * 1ns && $realtime < (CHECK_START_NS + CHECK_SPAN_NS) * 1ns;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  task automatic sample(int first, int last);
    if (!in_span()) begin
      return;
    end
    for (int k = first; k <= last; k++) begin
      samples[k]++;
      if ($isunknown(controls[k])) begin
        if (unknown_samples[k] == 0) begin
          first_unknown[k] = $realtime / 1ns;
        end
        unknown_samples[k]++;
      end
    end
  endtask

  always @(negedge hif_clk)  sample(0, 2);
  always @(negedge p0_clk)   sample(3, 8);
  always @(negedge p1_clk)   sample(9, 14);
  always @(negedge ring_clk) sample(15, 15);

  always @(negedge core_clk) begin
    if (in_span() && $isunknown({host_cpl_data, p0_tx_data, p1_tx_data, ring_out_data, scan_out})) begin
      data_unknown++;
    end
  end

  // ------------------------------------------------------------------------
  // verdict
  // ------------------------------------------------------------------------
  initial begin
    int failed;
    foreach (unknown_samples[k]) begin
      unknown_samples[k] = 0;
      samples[k]         = 0;
    end
    data_unknown = 0;

    #((CHECK_START_NS + CHECK_SPAN_NS) * 1ns);

    $display("reset_x: resets held from time zero, core_rst_n and ring_rst_n %0.1f ns, p0_rst_n and p1_rst_n %0.1f ns",
             CORE_RESET_NS, PORT_RESET_NS);
    $display("reset_x: control outputs sampled from %0.1f to %0.1f ns", CHECK_START_NS, CHECK_START_NS + CHECK_SPAN_NS);
    failed = 0;
    foreach (names[k]) begin
      if (unknown_samples[k] != 0) begin
        failed++;
        $display("reset_x:   %s unknown in %0d of %0d samples, first at %0.3f ns",
                 padded(names[k], 15), unknown_samples[k], samples[k], first_unknown[k]);
      end else begin
        $display("reset_x:   %s known in all %0d samples", padded(names[k], 15), samples[k]);
      end
    end
    $display("reset_x: data outputs (host_cpl_data, p0_tx_data, p1_tx_data, ring_out_data, scan_out) unknown in %0d core cycles, not judged",
             data_unknown);

    if (failed == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: %0d control outputs unknown after reset", failed);
      $display("reset_x: FAIL");
      $error("reset_x: unknown control outputs");
    end
    $finish;
  end

endmodule
