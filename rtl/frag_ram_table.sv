// Tunnel table bank on one 256 x 64 single-port SRAM.
module frag_ram_table (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram_256x64 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (wr),
    .ce_in   (en),
    .clk     (clk)
  );

endmodule
