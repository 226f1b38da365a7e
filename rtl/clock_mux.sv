// Root clock test mux, built from SLVT cells
module clock_mux (
  input  logic clk_root,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;

  // test_mode is static in both modes, so a plain AND-OR select is enough.
  // The constraints find the output as u_mux/Y.
  INVx1_ASAP7_75t_SL u_select (
    .A(test_mode),
    .Y(functional)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1(clk_root),
    .A2(functional),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
