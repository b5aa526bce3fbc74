// Functional or scan clock select
module rab_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic clk_out
);

  logic select_functional;

  // Kit cells, so that synthesis keeps one AND-OR stage on the clock
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select_scan),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (scan_clk),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
