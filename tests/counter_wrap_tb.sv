module counter_wrap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam logic [7:0] REG_DROP_RPT_LIMIT = 8'h64;
  localparam int COUNTER = 9;             // DROP_RPT_LIMIT
  localparam logic [31:0] START = 32'hFFFF_FFFE;
  localparam int EVENTS = 3;
  localparam int HANDSHAKE_LIMIT = 64;

  // PORTS
  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst;
  logic        cfg_rst;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [9:0]  count_event;
  logic        tbl_req_toggle;
  logic        tbl_ack_toggle;
  int          errors = 0;

  frag_regs dut (
    .core_clk           (core_clk),
    .cfg_clk            (cfg_clk),
    .core_rst           (core_rst),
    .cfg_rst            (cfg_rst),
    .scan_en            (1'b0),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awprot      (3'd0),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b1),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arprot      (3'd0),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .count_event        (count_event),
    .cfg_hop_limit      (),
    .cfg_src_addr       (),
    .cfg_limit_enable   (),
    .cfg_limit_burst    (),
    .cfg_limit_interval (),
    .tbl_req_toggle     (tbl_req_toggle),
    .tbl_req_kind       (),
    .tbl_req_index      (),
    .tbl_req_data       (),
    .tbl_ack_toggle     (tbl_ack_toggle),
    .tbl_rd_ident       ('0),
    .tbl_rd_mtu         ('0),
    .tbl_rd_policy      (1'b0)
  );

  // No table behind the slave: every request is answered at once.
  assign tbl_ack_toggle = tbl_req_toggle;

  // CLOCKS
  // cfg_clk toggles in the same step as each rising edge of core_clk.
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2);
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
    end
  end

  // COUNTER READ
  task automatic read_counter(output logic [31:0] value, output logic [1:0] response);
    int waited;

    @(negedge cfg_clk);
    s_axil_araddr = REG_DROP_RPT_LIMIT;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_arready && waited < HANDSHAKE_LIMIT);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!s_axil_rvalid && waited < HANDSHAKE_LIMIT);
    if (waited >= HANDSHAKE_LIMIT) begin
      $display("WRAP FAIL: no read response");
      errors++;
    end
    value = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_count(input logic [31:0] expected, input string when);
    logic [31:0] value;
    logic [1:0] response;

    read_counter(value, response);
    if (response !== 2'b00 || value !== expected) begin
      $display("WRAP FAIL: DROP_RPT_LIMIT reads %h with response %b %s, expected %h", value, response, when,
               expected);
      errors++;
    end else begin
      $display("WRAP PASS: DROP_RPT_LIMIT reads %h %s", value, when);
    end
  endtask

  // STIMULUS
  // 2^32 drops take far too long to simulate, so the counter is forced close
  // to its end and then counts through it.
  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    count_event = '0;
    core_rst = 1'b1;
    cfg_rst = 1'b1;
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
    cfg_rst = 1'b0;
    repeat (8) @(posedge core_clk);

    @(negedge core_clk);
    force dut.g_counter[COUNTER].counter = START;
    @(negedge core_clk);
    release dut.g_counter[COUNTER].counter;
    expect_count(START, "after it was set near its end");

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      @(negedge core_clk);
      count_event[COUNTER] = 1'b1;
      @(negedge core_clk);
      count_event[COUNTER] = 1'b0;
    end
    expect_count(START + 32'(EVENTS), $sformatf("after %0d drops", EVENTS));

    if (errors == 0)
      $display("WRAP PASS: the counter wraps from %h to %h", START, START + 32'(EVENTS));
    $finish;
  end

  initial begin
    #(CORE_PERIOD_NS * 5000);
    $display("WRAP FAIL: watchdog");
    $finish;
  end

endmodule
