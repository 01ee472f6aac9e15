// Test clock select for the cfg domain and the reset synchronizers.
module frag_clkrst (
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk_int,
  output logic core_rst,
  output logic cfg_rst
);

  // CFG CLOCK
  frag_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (cfg_clk_int)
  );

  // RESETS
  frag_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst)
  );

  frag_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk_int),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst         (cfg_rst)
  );

endmodule
