module small_block (core_clk, hif_clk, p0_clk, p1_clk, ring_clk, data_in, data_out);
  input core_clk;
  input hif_clk;
  input p0_clk;
  input p1_clk;
  input ring_clk;
  input data_in;
  output data_out;

  wire launch_q;
  wire hold1_y;
  wire hold2_y;

  SDFHx1_ASAP7_75t_SL launch (.CLK(hif_clk), .D(data_in), .QN(launch_q));
  BUFx4_ASAP7_75t_SL hold1 (.A(launch_q), .Y(hold1_y));
  BUFx4_ASAP7_75t_SL hold2 (.A(hold1_y), .Y(hold2_y));
  SDFHx1_ASAP7_75t_SL capture (.CLK(core_clk), .D(hold2_y));
  NAND2xp5_ASAP7_75t_SL logic (.A(data_in), .B(launch_q), .Y(data_out));
  SDFHx1_ASAP7_75t_R ring_register (.CLK(ring_clk), .D(data_out));
endmodule
