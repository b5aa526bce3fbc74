// A register behind two clock gates, where the inner gate sits at the end of a long delay chain
module two_gates (
  input  core_clk,
  input  scan_clk,
  input  test_mode,
  input  test_se,
  input  region_enable,
  input  fine_enable,
  input  region_d,
  input  fine_d,
  output region_q,
  output fine_q
);

  wire select_functional, clk_mux, region_clk, shared_clk, fine_clk, fine_leaf, fine_leaf_clk;
  wire delay_1, delay_2, delay_3, delay_4;

  INVx1_ASAP7_75t_L u_select_inverter (.A (test_mode), .Y (select_functional));
  AO22x2_ASAP7_75t_L u_clock_mux (.A1 (core_clk), .A2 (select_functional), .B1 (scan_clk), .B2 (test_mode),
                                  .Y (clk_mux));

  ICGx2_ASAP7_75t_L u_region_gate (.CLK (clk_mux), .ENA (region_enable), .SE (test_se), .GCLK (region_clk));
  HB4xp67_ASAP7_75t_L u_delay_1 (.A (region_clk), .Y (delay_1));
  HB4xp67_ASAP7_75t_L u_delay_2 (.A (delay_1), .Y (delay_2));
  HB4xp67_ASAP7_75t_L u_delay_3 (.A (delay_2), .Y (delay_3));
  HB4xp67_ASAP7_75t_L u_delay_4 (.A (delay_3), .Y (delay_4));
  HB1xp67_ASAP7_75t_L u_delay_5 (.A (delay_4), .Y (shared_clk));
  DFFHQNx1_ASAP7_75t_L u_region_reg (.CLK (shared_clk), .D (region_d), .QN (region_q));

  ICGx2_ASAP7_75t_L u_fine_gate (.CLK (shared_clk), .ENA (fine_enable), .SE (test_se), .GCLK (fine_clk));
  BUFx2_ASAP7_75t_L u_fine_buffer (.A (fine_clk), .Y (fine_leaf));
  BUFx2_ASAP7_75t_L u_fine_leaf (.A (fine_leaf), .Y (fine_leaf_clk));
  DFFHQNx1_ASAP7_75t_L u_fine_reg (.CLK (fine_leaf_clk), .D (fine_d), .QN (fine_q));

endmodule
