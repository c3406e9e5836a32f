// Clock gate for a register bank with a shared load enable.
module l1d_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (clk_gated),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
