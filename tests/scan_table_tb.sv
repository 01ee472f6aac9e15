// Gate-level testbench of the tunnel table across a scan load.
module scan_table_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HIGH_NS = 0.444;
  localparam real LOW_NS = 0.445;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int SHIFT_MARGIN = 64;      // shifts past the longest chain
  localparam int ENTRIES = 1024;
  localparam int ROWS = 256;             // entries in each of the four table macros
  localparam int RESET_CYCLES = 16;      // the specification's minimum, in core_clk cycles
  localparam int RESPONSE_LIMIT = 256;   // cfg_clk cycles that a transaction may take
  localparam int STATUS_POLLS = 64;
  localparam int SAMPLED_ENTRIES = 16;   // entries read back before the scan load
  localparam int LISTED_DIFFERENCES = 8;

  // REGISTER MAP
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_TBL_INDEX = 8'h20;
  localparam bit [7:0] REG_TBL_ID = 8'h24;
  localparam bit [7:0] REG_TBL_CFG = 8'h28;
  localparam bit [7:0] REG_REVISION = 8'h2C;
  localparam bit [31:0] ID_VALUE = 32'h4652_4147;
  localparam bit [1:0] RESP_OKAY = 2'b00;

  // PORTS
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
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

  // FUNCTION CLOCKS
  // cfg_clk toggles at every rising edge of core_clk in the same step. The
  // mode is read right after each falling edge, so a change made there
  // takes effect after one more cycle.
  typedef enum {STOPPED, RUNNING} clock_mode_t;

  clock_mode_t clock_mode = STOPPED;

  always begin
    if (clock_mode == RUNNING) begin
      #(LOW_NS);
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(HIGH_NS);
      core_clk = 1'b0;
    end else begin
      @(clock_mode);
    end
  end

  // Both clocks end low, after a last cycle that brings cfg_clk down.
  task automatic stop_clocks();
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b1);
    clock_mode = STOPPED;
    @(negedge core_clk);
  endtask

  // Half a core_clk cycle after a rising edge of cfg_clk, where inputs
  // change and outputs are read.
  task automatic cfg_cycle();
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b1);
  endtask

  // OPTIONS AND CHAINS
  int unsigned seed = 1;
  int length [CHAINS];
  int longest = 0;
  int shortest = MAX_LENGTH;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH)
        stop($sformatf("no usable length for chain %0d", chain));
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
  end

  // Own generator, so that a seed gives the same values in every simulator.
  longint unsigned random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // FAILURE
  // An access that goes wrong stops the run, since nothing after it could be
  // judged. Differences in the table are counted and judged at the end.
  function automatic void stop(input string message);
    $display("BENCH FAIL: %s", message);
    $fatal(1, "scan_table_tb: %s", message);
  endfunction

  // AXI4-LITE
  task automatic wait_cycle(input string what, inout int cycles);
    if (++cycles > RESPONSE_LIMIT)
      stop($sformatf("%s: no response in %0d cfg_clk cycles", what, RESPONSE_LIMIT));
    cfg_cycle();
  endtask

  task automatic write_register(input bit [7:0] address, input bit [31:0] value);
    string what = $sformatf("write of 0x%08h to 0x%02h", value, address);
    int    cycles = 0;

    cfg_cycle();
    s_axil_awaddr = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awready !== 1'b1)
      wait_cycle(what, cycles);
    if (s_axil_wready !== 1'b1)
      stop($sformatf("%s: awready without wready", what));

    // Taken at the next edge
    cfg_cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1)
      wait_cycle(what, cycles);
    if (s_axil_bresp !== RESP_OKAY)
      stop($sformatf("%s: response %b", what, s_axil_bresp));
    cfg_cycle();
  endtask

  task automatic read_register(input bit [7:0] address, output logic [31:0] value);
    string what = $sformatf("read of 0x%02h", address);
    int    cycles = 0;

    cfg_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1)
      wait_cycle(what, cycles);

    // Taken at the next edge
    cfg_cycle();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1)
      wait_cycle(what, cycles);
    if (s_axil_rresp !== RESP_OKAY)
      stop($sformatf("%s: response %b", what, s_axil_rresp));
    value = s_axil_rdata;
    cfg_cycle();
  endtask

  // RESET
  // Both pins low for the minimum length with both clocks running, then
  // STATUS[0] is polled until the core has left reset.
  task automatic reset_block(input string when);
    logic [31:0] status;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clock_mode = RUNNING;
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int poll = 0; poll <= STATUS_POLLS; poll++) begin
      if (poll == STATUS_POLLS)
        stop($sformatf("%s: STATUS reads 0x%08h after %0d reads", when, status, STATUS_POLLS));
      read_register(REG_STATUS, status);
      if (status === 32'd0)
        break;
    end
  endtask

  // TABLE
  typedef struct {
    logic [31:0] ident;
    logic [31:0] config_word;             // TBL_CFG as read: policy in bit 16, MTU in bits 13 to 0
  } entry_t;

  entry_t written [ENTRIES];

  task automatic read_entry(input int entry, output entry_t value);
    write_register(REG_TBL_INDEX, 32'(entry));
    read_register(REG_TBL_ID, value.ident);
    read_register(REG_TBL_CFG, value.config_word);
  endtask

  function automatic bit same_entry(input entry_t left, input entry_t right);
    return left.ident === right.ident && left.config_word === right.config_word;
  endfunction

  function automatic string describe(input int entry, input entry_t value);
    return $sformatf("entry %0d (macro %0d, row %0d): TBL_ID 0x%08h TBL_CFG 0x%08h, written 0x%08h 0x%08h",
                     entry, entry / ROWS, entry % ROWS, value.ident, value.config_word,
                     written[entry].ident, written[entry].config_word);
  endfunction

  // RUN
  bit loaded [CHAINS][MAX_LENGTH + SHIFT_MARGIN];
  int shift_errors [CHAINS];

  initial begin
    logic [31:0] value;
    bit          used_ident [bit [31:0]];
    entry_t      read_back;
    int          shifts;
    int          broken;
    int          differ;
    int          unknown;
    int          differ_in_macro [ENTRIES / ROWS];

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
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
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b1;

    #1;  // options are read at time 0
    random_state = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) + 1);

    // Power-up reset
    reset_block("after power-up");
    read_register(REG_ID, value);
    if (value !== ID_VALUE)
      stop($sformatf("ID reads 0x%08h", value));
    read_register(REG_REVISION, value);
    $display("START: REVISION 0x%08h, seed %0d, %0d chains of %0d to %0d flops", value, seed, CHAINS,
             shortest, longest);

    // Every entry, with an identifier of its own
    for (int entry = 0; entry < ENTRIES; entry++) begin
      do
        value = next_random();
      while (used_ident.exists(value));
      used_ident[value] = 1'b1;
      written[entry].ident = value;
      value = next_random();
      written[entry].config_word = {15'd0, value[16], 2'd0, value[13:0]};

      write_register(REG_TBL_INDEX, 32'(entry));
      write_register(REG_TBL_ID, written[entry].ident);
      write_register(REG_TBL_CFG, written[entry].config_word);
    end

    // The first and last row of each macro, and eight more
    for (int sample = 0; sample < SAMPLED_ENTRIES; sample++) begin
      int entry;
      entry = sample < 8 ? (sample / 2) * ROWS + (sample % 2) * (ROWS - 1) : int'(next_random() % ENTRIES);
      read_entry(entry, read_back);
      if (!same_entry(read_back, written[entry]))
        stop($sformatf("write path: %s", describe(entry, read_back)));
    end
    $display("TABLE WRITTEN: %0d entries, %0d read back as written", ENTRIES, SAMPLED_ENTRIES);

    // Scan load
    // Both clocks stop around the mode change, so no capture edge falls
    // between function and shift.
    stop_clocks();
    test_mode = 1'b1;
    scan_en = 1'b1;
    shifts = longest + SHIFT_MARGIN;
    shift_errors = '{default: 0};
    for (int shift = 0; shift < shifts; shift++) begin
      value = next_random();
      for (int chain = 0; chain < CHAINS; chain++) begin
        loaded[chain][shift] = value[chain];
        scan_in[chain] = value[chain];
      end
      #(SHIFT_PERIOD_NS / 2);
      core_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      core_clk = 1'b0;

      // A bit leaves a chain of N flops N - 1 edges after the edge that took
      // it, inverted when N is odd, because every scan flop stores it
      // inverted.
      for (int chain = 0; chain < CHAINS; chain++)
        if (shift >= length[chain] - 1
            && scan_out[chain] !== (loaded[chain][shift - length[chain] + 1] ^ length[chain][0]))
          shift_errors[chain]++;
    end
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift_errors[chain] != 0) begin
        broken++;
        $display("BENCH FAIL: chain %0d of %0d flops does not shift: %0d of %0d bits out wrong", chain,
                 length[chain], shift_errors[chain], shifts - length[chain] + 1);
      end
    end
    $display("SCAN LOAD: %0d shifts of random bits on every chain, %0d of %0d chains shift", shifts,
             CHAINS - broken, CHAINS);

    // Exit from scan test
    // Both reset pins fall before scan_en, and test_mode falls only after
    // RESET_CYCLES edges with them low, as the specification's exit from
    // scan test asks. A macro write at any of these edges, or at the first
    // function edges, shows in the compare as well.
    #(SHIFT_PERIOD_NS / 2);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(SHIFT_PERIOD_NS / 2);
    scan_en = 1'b0;
    repeat (RESET_CYCLES) begin
      #(SHIFT_PERIOD_NS / 2);
      core_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2);
      core_clk = 1'b0;
    end
    test_mode = 1'b0;
    #(SHIFT_PERIOD_NS / 2);
    reset_block("after the scan load");

    // Every entry compared
    differ = 0;
    unknown = 0;
    differ_in_macro = '{default: 0};
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_entry(entry, read_back);
      if (!same_entry(read_back, written[entry])) begin
        differ++;
        differ_in_macro[entry / ROWS]++;
        if ($isunknown({read_back.ident, read_back.config_word}))
          unknown++;
        if (differ <= LISTED_DIFFERENCES)
          $display("TABLE DIFF: %s", describe(entry, read_back));
      end
    end
    $display("TABLE COMPARED: %0d of %0d entries differ, %0d %0d %0d %0d in macros 0 to 3, %0d with unknown bits",
             differ, ENTRIES, differ_in_macro[0], differ_in_macro[1], differ_in_macro[2], differ_in_macro[3],
             unknown);

    if (differ != 0)
      $display("BENCH FAIL: %0d of %0d table entries differ after the scan load", differ, ENTRIES);
    if (differ != 0 || broken != 0)
      $fatal(1, "scan_table_tb: %0d entries differ, %0d chains broken", differ, broken);
    $display("BENCH PASS: %0d table entries kept across a scan load of %0d shifts", ENTRIES, shifts);
    $finish;
  end

endmodule
