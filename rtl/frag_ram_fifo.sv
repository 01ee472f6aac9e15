// Input buffer slice on one 64 x 64 two-port register file.
module frag_ram_fifo (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rd_data),
    .wdata_in  (wr_data),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wr_en),
    .ren_in    (rd_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
