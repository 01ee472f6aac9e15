module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED_BITS = 256;    // bits checked at the output of every chain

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

  // SHIFT CLOCK
  // Only core_clk runs. In test mode it also clocks the cfg domain.
  initial begin
    core_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2);
      core_clk = ~core_clk;
    end
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so a chain that is cut,
  // shorter or longer than listed, or crossed with another, shows mismatches.
  bit pattern [CHAINS][MAX_LENGTH + COMPARED_BITS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_value [CHAINS];

  initial begin
    longint unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
      for (int cycle = 0; cycle < MAX_LENGTH + COMPARED_BITS; cycle++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        pattern[chain][cycle] = state[40];
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_in changes at falling edges. Every SDFH flop stores its scan input
  // inverted, so a bit leaves a chain of N flops N rising edges later,
  // inverted when N is odd.
  initial begin
    int broken;
    logic expected;

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    rpt_axis_tready = 1'b0;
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
    mismatches = '{default: 0};
    first_mismatch = '{default: -1};

    #1;  // lengths and pattern are set at time 0
    for (int cycle = 0; cycle < longest + COMPARED_BITS; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED_BITS) begin
          expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN PASS: chain %0d, %0d flops, %0d bits out as shifted in", chain, length[chain], COMPARED_BITS);
      end else begin
        broken++;
        $display("SCAN FAIL: chain %0d, %0d flops, %0d of %0d bits wrong, first after %0d shifts (%b)",
                 chain, length[chain], mismatches[chain], COMPARED_BITS, first_mismatch[chain], first_value[chain]);
      end
    end
    if (broken == 0)
      $display("SCAN PASS: all %0d chains shift", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains broken", broken, CHAINS);
    $finish;
  end

endmodule
