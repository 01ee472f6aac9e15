module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam int RESET_CYCLES = 16;      // the specification's minimum, in core_clk cycles
  localparam int IDLE_CYCLES = 32;
  localparam int HANDSHAKE_LIMIT = 64;   // core cycles
  localparam int WATCHDOG_CYCLES = 2000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TBL_INDEX = 8'h20;
  localparam logic [7:0] REG_TBL_ID = 8'h24;
  localparam logic [7:0] REG_TBL_CFG = 8'h28;
  localparam int TUNNEL = 5;
  localparam int PACKET_BYTES = 100;

  // PORTS
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] s_axis_tdata;
  logic [63:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [9:0]   s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         rpt_axis_tvalid;
  logic         rpt_axis_tready;
  logic [511:0] rpt_axis_tdata;
  logic [63:0]  rpt_axis_tkeep;
  logic         rpt_axis_tlast;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  rems_frag dut (.*);

  // CLOCKS
  // cfg_clk toggles in the same step as each rising edge of core_clk.
  longint edge_count = 0;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2);
      edge_count++;
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Each output is reported once, at the first cycle it is unknown. Stream
  // qualifiers and responses count only while their valid is high.
  string phase = "reset";
  bit judging = 1'b0;
  int failures = 0;
  bit reported[string];

  function automatic void judge(string name, logic [63:0] value, bit unknown);
    if (!unknown || reported.exists(name))
      return;
    reported[name] = 1'b1;
    failures++;
    $display("XPROP FAIL: %s is %0b at core edge %0d, %s", name, value, edge_count, phase);
  endfunction

  always @(negedge core_clk) begin
    if (judging) begin
      judge("s_axis_tready", s_axis_tready, $isunknown(s_axis_tready));
      judge("m_axis_tvalid", m_axis_tvalid, $isunknown(m_axis_tvalid));
      judge("rpt_axis_tvalid", rpt_axis_tvalid, $isunknown(rpt_axis_tvalid));
      judge("s_axil_awready", s_axil_awready, $isunknown(s_axil_awready));
      judge("s_axil_wready", s_axil_wready, $isunknown(s_axil_wready));
      judge("s_axil_bvalid", s_axil_bvalid, $isunknown(s_axil_bvalid));
      judge("s_axil_arready", s_axil_arready, $isunknown(s_axil_arready));
      judge("s_axil_rvalid", s_axil_rvalid, $isunknown(s_axil_rvalid));
      judge("m_axis_tlast", m_axis_tlast, m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast));
      judge("m_axis_tkeep", m_axis_tkeep, m_axis_tvalid === 1'b1 && $isunknown(m_axis_tkeep));
      judge("rpt_axis_tlast", rpt_axis_tlast, rpt_axis_tvalid === 1'b1 && $isunknown(rpt_axis_tlast));
      judge("rpt_axis_tkeep", rpt_axis_tkeep, rpt_axis_tvalid === 1'b1 && $isunknown(rpt_axis_tkeep));
      judge("s_axil_bresp", s_axil_bresp, s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp));
      judge("s_axil_rresp", s_axil_rresp, s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp));
    end
  end

  initial begin
    #(WATCHDOG_CYCLES * CORE_PERIOD_NS);
    $display("XPROP FAIL: watchdog after %0d core cycles, %s", WATCHDOG_CYCLES, phase);
    $finish;
  end

  function automatic void enter(string name);
    phase = name;
    $display("xprop: %s from core edge %0d", name, edge_count);
  endfunction

  function automatic void give_up(string message);
    $display("XPROP FAIL: %s", message);
    $finish;
  endfunction

  // REGISTER ACCESS
  // Requests change at falling edges of core_clk and handshakes are taken at
  // rising edges of cfg_clk.
  task automatic axil_write(logic [7:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;

    @(negedge core_clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_done |= s_axil_awready === 1'b1;
      data_done |= s_axil_wready === 1'b1;
      @(negedge core_clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      if (++waited > HANDSHAKE_LIMIT)
        give_up($sformatf("no write handshake at %h, %s", address, phase));
    end

    s_axil_bready = 1'b1;
    do begin
      @(posedge cfg_clk);
      if (++waited > HANDSHAKE_LIMIT)
        give_up($sformatf("no write response at %h, %s", address, phase));
    end while (s_axil_bvalid !== 1'b1);
    @(negedge core_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(logic [7:0] address);
    int waited = 0;

    @(negedge core_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do begin
      @(posedge cfg_clk);
      if (++waited > HANDSHAKE_LIMIT)
        give_up($sformatf("no read handshake at %h, %s", address, phase));
    end while (s_axil_arready !== 1'b1);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;

    s_axil_rready = 1'b1;
    do begin
      @(posedge cfg_clk);
      if (++waited > HANDSHAKE_LIMIT)
        give_up($sformatf("no read response at %h, %s", address, phase));
    end while (s_axil_rvalid !== 1'b1);
    @(negedge core_clk);
    s_axil_rready = 1'b0;
  endtask

  // SMALL PACKET
  // A 100-byte IPv6 packet in two beats, well under the tunnel's MTU.
  task automatic send_packet();
    logic [7:0] packet [PACKET_BYTES];
    int waited = 0;

    foreach (packet[i])
      packet[i] = 8'(i * 7 + 3);
    packet[0] = 8'h60;
    packet[4] = 8'h00;
    packet[5] = 8'(PACKET_BYTES - 40);
    packet[6] = 8'd17;
    packet[7] = 8'd64;

    for (int beat = 0; beat * 64 < PACKET_BYTES; beat++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = 10'(TUNNEL);
      s_axis_tlast = (beat + 1) * 64 >= PACKET_BYTES;
      s_axis_tdata = '0;
      s_axis_tkeep = '0;
      for (int lane = 0; lane < 64 && beat * 64 + lane < PACKET_BYTES; lane++) begin
        s_axis_tdata[8 * lane +: 8] = packet[beat * 64 + lane];
        s_axis_tkeep[lane] = 1'b1;
      end
      do begin
        @(posedge core_clk);
        if (++waited > HANDSHAKE_LIMIT)
          give_up($sformatf("ingress took no beat %0d of the packet", beat));
      end while (s_axis_tready !== 1'b1);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    do begin
      @(posedge core_clk);
      if (++waited > HANDSHAKE_LIMIT)
        give_up("the packet did not leave on the egress stream");
    end while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1));
    $display("xprop: the packet left the egress stream at core edge %0d", edge_count);
  endtask

  // SEQUENCE
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    rpt_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b0;

    // Both resets together for exactly the minimum length, from an unknown state.
    wait (edge_count == RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    judging = 1'b1;

    enter("idle after reset");
    repeat (IDLE_CYCLES) @(negedge core_clk);

    enter("register access");
    axil_read(REG_ID);
    axil_write(REG_TBL_INDEX, 32'(TUNNEL));
    axil_write(REG_TBL_CFG, 32'd1500);
    axil_write(REG_TBL_ID, 32'h0000_0100);

    enter("small packet");
    send_packet();

    enter("idle after the packet");
    repeat (IDLE_CYCLES) @(negedge core_clk);

    if (failures == 0)
      $display("XPROP PASS: every control output known for %0d core cycles after reset", edge_count - RESET_CYCLES);
    else
      $display("XPROP FAIL: %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
