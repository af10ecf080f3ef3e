// ============================================================================
// mre_clock_gate.sv : integrated clock gate with reset and scan override
// ============================================================================

module mre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gclk
);

  // force_on is the domain's reset, so synchronous resets see clock edges
  logic gate_enable;

  assign gate_enable = enable | force_on;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
