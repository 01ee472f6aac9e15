// Model of the 256 x 64 single-port SRAM macro with the read port of the kit's reference model.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] memory [256];

  // A write edge gives the written row's old word, and an edge with the
  // macro disabled leaves the read data unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
