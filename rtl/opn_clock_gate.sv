// Clock gate

module opn_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x4 drive keeps the slew at 33 flops or one SRAM clock pin (about
  // 25 fF) near 50 ps at the typical corner. The x1 and x2 cells give about
  // 90 ps there, over the 60 ps clock slew limit.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
