// ============================================================================
// mre_reset_sync.sv : reset level synchronizer, three stages
// ============================================================================

module mre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // the raw reset is sampled as data, so every flop stays a plain scan flop
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  assign rst_out_n = stage[2];

endmodule
