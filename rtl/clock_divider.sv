// Divider gate: passes the root pulses that make one divided clock
module clock_divider (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The generated clock is defined on u_icg/GCLK.
  ICGx4_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(en),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
