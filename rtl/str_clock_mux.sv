module str_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  // select is static in every mode, so the mux needs no glitch protection
  logic select_a;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_b),
    .Y (select_a)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_a),
    .A2 (select_a),
    .B1 (clk_b),
    .B2 (select_b),
    .Y  (clk_out)
  );

endmodule
