// The 64 x 256 SRAM model with the read data of a write edge taken as the old word of the written row.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] memory [64];

  // Read data takes the old word of the written row on a write, and holds while the macro is idle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
