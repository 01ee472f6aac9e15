// Report quote store half on one 64 x 256 single-port SRAM.
module frag_ram_quote (
  input  logic         clk,
  input  logic         en,
  input  logic         wr,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (wr),
    .ce_in   (en),
    .clk     (clk)
  );

endmodule
