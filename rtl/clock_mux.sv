// Static clock select between a functional clock and the scan clock.
module clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // Kit has no MUX2, so the mux is an AO22 with an inverted select. Instantiated
  // cells keep the structure fixed for clock tree synthesis and the case analysis.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clock_a),
    .A2 (select_n),
    .B1 (clock_b),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
