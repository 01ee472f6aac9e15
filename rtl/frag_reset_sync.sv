// Two-flop reset synchronizer with a scan-test bypass.
module frag_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic sync_first;
  logic sync_last;
  logic pin_reset;
  logic test_mode_n;
  logic pass_sync_n;
  logic pass_pin_n;

  // Assertion passes through both flops as well as release, because the
  // scan flops of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    sync_first <= ~rst_n_async;
    sync_last  <= sync_first;
  end

  // In scan test the pin drives the reset directly. The bypass is built from
  // fixed cells so that synthesis cannot merge it into the logic behind it,
  // where the raw pin would reach every register in functional mode.
  INVx1_ASAP7_75t_R u_pin_inverter (
    .Y (pin_reset),
    .A (rst_n_async)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .Y (test_mode_n),
    .A (test_mode)
  );

  NAND2x1_ASAP7_75t_R u_pass_sync (
    .Y (pass_sync_n),
    .A (sync_last),
    .B (test_mode_n)
  );

  NAND2x1_ASAP7_75t_R u_pass_pin (
    .Y (pass_pin_n),
    .A (pin_reset),
    .B (test_mode)
  );

  NAND2x2_ASAP7_75t_R u_join (
    .Y (rst),
    .A (pass_sync_n),
    .B (pass_pin_n)
  );

endmodule
