// Egress skid buffer and port register toward the MAC.
module frag_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FROM THE FRAGMENTER
  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [511:0] eg_data,
  input  logic [63:0]  eg_keep,
  input  logic         eg_last,

  // EGRESS STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast
);

  // eg_ready is high while the skid entry is empty, so it is a register of
  // its own and m_axis_tready never reaches the fragmenter in one cycle.
  logic         push;
  logic         output_load;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;

  assign push        = eg_valid && eg_ready;
  assign output_load = !m_axis_tvalid || m_axis_tready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      eg_ready      <= 1'b1;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= push || !eg_ready;
        eg_ready      <= 1'b1;
      end else if (push) begin
        eg_ready <= 1'b0;
      end
    end
  end

  // SKID ENTRY
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= eg_data;
      skid_keep <= eg_keep;
      skid_last <= eg_last;
    end
  end

  // PORT REGISTER
  // m_axis_tready reaches the 577 port flops only through the enable of one
  // clock gate, so the input budget is not spent on a wide enable tree.
  logic port_clk;

  frag_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    m_axis_tdata <= eg_ready ? eg_data : skid_data;
    m_axis_tkeep <= eg_ready ? eg_keep : skid_keep;
    m_axis_tlast <= eg_ready ? eg_last : skid_last;
  end

endmodule
