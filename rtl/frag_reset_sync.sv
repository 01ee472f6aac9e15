// Two-flop reset synchronizer with a scan-test bypass.
module frag_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic sync_first;
  logic sync_last;

  // Assertion passes through both flops as well as release, because the
  // scan flops of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    sync_first <= ~rst_n_async;
    sync_last  <= sync_first;
  end

  // In scan test the pin drives the reset directly.
  assign rst = test_mode ? ~rst_n_async : sync_last;

endmodule
