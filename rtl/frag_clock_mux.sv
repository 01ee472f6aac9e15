// Static clock select between two clocks.
module frag_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic pass0_n;
  logic pass1_n;

  // The kit has no multiplexer cell, so the mux is built from fixed NAND cells.
  // A constant select then holds one NAND at 1, which blocks the unused clock in
  // the timer without any disabled arc. The select is static in every mode, so
  // no glitch-free switching is needed.
  INVx1_ASAP7_75t_R u_select_inverter (
    .Y (select_n),
    .A (select)
  );

  NAND2x1_ASAP7_75t_R u_pass0 (
    .Y (pass0_n),
    .A (clk0),
    .B (select_n)
  );

  NAND2x1_ASAP7_75t_R u_pass1 (
    .Y (pass1_n),
    .A (clk1),
    .B (select)
  );

  NAND2x2_ASAP7_75t_R u_join (
    .Y (clk_out),
    .A (pass0_n),
    .B (pass1_n)
  );

endmodule
