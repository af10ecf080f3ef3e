// ============================================================================
// scan_flush_tb.sv : shift patterns through every scan chain of a netlist
// ============================================================================

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS         = 16;
  localparam real TEST_PERIOD_NS = 10.0;

  // bits checked after each chain is full, beyond its length
  localparam int  EXTRA_CYCLES   = 256;

  // ------------------------------------------------------------------------
  // test clock on every root, shift enabled
  // ------------------------------------------------------------------------
  logic              test_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    test_clk = 1'b0;
    forever begin
      #(TEST_PERIOD_NS / 2.0 * 1ns);
      test_clk = ~test_clk;
    end
  end

  // Functional inputs stay at zero and the resets high; the scan flops
  // take their scan inputs whatever the reset does.
  maize_mre dut (
    .core_clk       (test_clk),
    .hif_clk        (test_clk),
    .core_rst_n     (1'b1),
    .host_cmd_valid (1'b0),
    .host_cmd_ready (),
    .host_cmd_data  ('0),
    .host_wr_tvalid (1'b0),
    .host_wr_tready (),
    .host_wr_tdata  ('0),
    .host_wr_tlast  (1'b0),
    .host_cpl_valid (),
    .host_cpl_ready (1'b0),
    .host_cpl_data  (),
    .p0_clk         (test_clk),
    .p0_rst_n       (1'b1),
    .p0_tx_valid    (),
    .p0_tx_ready    (1'b0),
    .p0_tx_data     (),
    .p0_tx_sof      (),
    .p0_tx_eof      (),
    .p0_tx_half     (),
    .p0_tx_abort    (),
    .p0_rx_valid    (1'b0),
    .p0_rx_ready    (),
    .p0_rx_data     ('0),
    .p0_rx_sof      (1'b0),
    .p0_rx_eof      (1'b0),
    .p0_rx_half     (1'b0),
    .p0_rx_error    (1'b0),
    .p1_clk         (test_clk),
    .p1_rst_n       (1'b1),
    .p1_tx_valid    (),
    .p1_tx_ready    (1'b0),
    .p1_tx_data     (),
    .p1_tx_sof      (),
    .p1_tx_eof      (),
    .p1_tx_half     (),
    .p1_tx_abort    (),
    .p1_rx_valid    (1'b0),
    .p1_rx_ready    (),
    .p1_rx_data     ('0),
    .p1_rx_sof      (1'b0),
    .p1_rx_eof      (1'b0),
    .p1_rx_half     (1'b0),
    .p1_rx_error    (1'b0),
    .ring_clk       (test_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // chain records from the stitching step
  // ------------------------------------------------------------------------
  int length   [CHAINS];
  int lockups  [CHAINS];
  int inverted [CHAINS];
  int failures;

  // an input that cannot be used ends the run at once
  task automatic give_up(string message);
    $display("scan_flush: %s", message);
    $display("scan_flush: FAIL");
    $fatal(1, "scan_flush: stopped on its input");
  endtask

  task automatic read_summary(string path);
    int    file;
    int    chain;
    int    flops;
    int    latches;
    int    parity;
    int    seen;
    string line;
    string input_name;
    string output_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up($sformatf("input %s is missing", path));
    end
    seen = 0;
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %s %d %d %d", chain, input_name, output_name, flops, latches, parity) != 6 ||
          chain < 0 || chain >= CHAINS || flops < 1 || parity < 0 || parity > 1) begin
        give_up($sformatf("cannot read the line of %s: %s", path, line));
      end
      if (input_name != $sformatf("scan_in[%0d]", chain) || output_name != $sformatf("scan_out[%0d]", chain)) begin
        give_up($sformatf("chain %0d of %s runs from %s to %s", chain, path, input_name, output_name));
      end
      length[chain]   = flops;
      lockups[chain]  = latches;
      inverted[chain] = parity;
      seen |= 1 << chain;
    end
    $fclose(file);
    if (seen != (1 << CHAINS) - 1) begin
      give_up($sformatf("%s does not list all %0d chains", path, CHAINS));
    end
  endtask

  // The order file lists each chain's flops and lock-up latches by
  // position; its counts must agree with the summary.
  task automatic check_order(string path);
    int    file;
    int    chain;
    int    position;
    int    flops   [CHAINS];
    int    latches [CHAINS];
    string line;
    string kind;
    string clock_name;
    string instance_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up($sformatf("input %s is missing", path));
    end
    foreach (flops[c]) begin
      flops[c]   = 0;
      latches[c] = 0;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %s %s %s", chain, position, kind, clock_name, instance_name) != 5 ||
          chain < 0 || chain >= CHAINS || !(kind inside {"flop", "lockup"})) begin
        give_up($sformatf("cannot read the line of %s: %s", path, line));
      end
      if (kind == "flop") begin
        flops[chain]++;
      end else begin
        latches[chain]++;
      end
    end
    $fclose(file);
    foreach (flops[c]) begin
      if (flops[c] != length[c] || latches[c] != lockups[c]) begin
        give_up($sformatf("chain %0d has %0d flops and %0d lock-up latches in %s, %0d and %0d in the summary",
               c, flops[c], latches[c], path, length[c], lockups[c]));
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // flush
  // ------------------------------------------------------------------------
  // Each chain gets its own random pattern. Bit t enters before rising
  // edge t, so after edge t the output shows bit t - length + 1, inverted
  // once for each inverting stage.
  initial begin
    string             summary_path;
    string             order_path;
    int                cycles;
    int                checked [CHAINS];
    int                wrong   [CHAINS];
    logic [CHAINS-1:0] pattern [$];

    if (!$value$plusargs("scan_summary=%s", summary_path) || !$value$plusargs("scan_order=%s", order_path)) begin
      give_up($sformatf("+scan_summary and +scan_order name the stitching records"));
    end
    read_summary(summary_path);
    check_order(order_path);

    cycles = 0;
    foreach (length[c]) begin
      cycles  = length[c] > cycles ? length[c] : cycles;
      checked[c] = 0;
      wrong[c]   = 0;
    end
    cycles += EXTRA_CYCLES;

    scan_en = 1'b1;
    scan_in = '0;
    pattern.push_back('0);

    @(negedge test_clk);
    scan_in = CHAINS'($urandom);
    pattern.push_back(scan_in);

    for (int t = 1; t <= cycles; t++) begin
      @(posedge test_clk);
      @(negedge test_clk);
      foreach (length[c]) begin
        if (t >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[t - length[c] + 1][c] ^ inverted[c][0])) begin
            wrong[c]++;
          end
        end
      end
      scan_in = CHAINS'($urandom);
      pattern.push_back(scan_in);
    end

    failures = 0;
    foreach (length[c]) begin
      $display("scan_flush: chain %2d  %5d flops  %2d lock-ups  inverted %0d  %4d bits checked  %4d wrong",
               c, length[c], lockups[c], inverted[c], checked[c], wrong[c]);
      if (wrong[c] != 0 || checked[c] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_flush: every chain passes its pattern in its recorded length and parity");
      $display("scan_flush: PASS");
    end else begin
      $display("scan_flush: %0d chains fail", failures);
      $display("scan_flush: FAIL");
    end
    $finish;
  end

endmodule
