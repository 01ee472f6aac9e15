// Reads row 5 of the two-port register file in the cycle that writes it.
module same_row_tb;

  logic        clk = 1'b0;
  logic [63:0] rdata;
  logic [63:0] wdata = 64'h0123_4567_89AB_CDEF;
  logic [5:0]  raddr = 6'd5;
  logic [5:0]  waddr = 6'd5;
  logic        wen = 1'b0;
  logic        ren = 1'b0;

  always #1 clk = !clk;

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  initial begin
    @(negedge clk);
    wen = 1'b1;
    ren = 1'b1;
    @(negedge clk);
    wen = 1'b0;
    ren = 1'b0;
    @(negedge clk);
    $display("BENCH PASS: same-row read and write taken without a check");
    $finish;
  end

endmodule
