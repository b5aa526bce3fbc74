// Regional clock gate
module rab_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_enable;

  assign cell_enable = enable | force_open;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
