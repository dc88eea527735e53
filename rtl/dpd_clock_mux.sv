// Clock mux of kit cells, so that the constraints can name its output pin.
module dpd_clock_mux (
  input  logic clk_a,     // select 0
  input  logic clk_b,     // select 1
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // The select is static in every mode, so the AO22 needs no glitch guard.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
