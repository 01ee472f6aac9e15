// Static clock select between two clocks.
module frag_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no multiplexer cell, so an AO22 with an inverted select is
  // instantiated as fixed cells that synthesis cannot restructure. The select
  // is static in every mode, so the mux needs no glitch-free switching.
  INVx1_ASAP7_75t_R u_select_inverter (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .Y  (clk_out),
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select)
  );

endmodule
