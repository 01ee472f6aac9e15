// Stand-in with the block's ports whose write response valid has no reset.
module rems_frag (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         rpt_axis_tvalid,
  input  logic         rpt_axis_tready,
  output logic [511:0] rpt_axis_tdata,
  output logic [63:0]  rpt_axis_tkeep,
  output logic         rpt_axis_tlast,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  logic core_rst;
  logic cfg_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= !cfg_rst_n;
  end

  assign scan_out = '0;
  assign rpt_axis_tdata = '0;
  assign rpt_axis_tkeep = '0;
  assign rpt_axis_tlast = 1'b0;

  // STREAMS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s_axis_tready   <= 1'b0;
      m_axis_tvalid   <= 1'b0;
      rpt_axis_tvalid <= 1'b0;
    end else begin
      s_axis_tready   <= m_axis_tready;
      m_axis_tvalid   <= s_axis_tvalid && s_axis_tready;
      rpt_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    m_axis_tdata <= s_axis_tdata;
    m_axis_tkeep <= s_axis_tkeep;
    m_axis_tlast <= s_axis_tlast;
  end

  // REGISTER ACCESS
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_awready <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready;
      s_axil_wready  <= s_axil_awvalid && s_axil_wvalid && !s_axil_awready;
      s_axil_arready <= s_axil_arvalid && !s_axil_arready && !s_axil_rvalid;
      s_axil_rvalid  <= (s_axil_arvalid && s_axil_arready) || (s_axil_rvalid && !s_axil_rready);
    end
  end

  // The planted fault: bvalid is only ever set or cleared by a handshake.
  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = 32'h4652_4147;

endmodule
