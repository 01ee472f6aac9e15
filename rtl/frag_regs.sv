// AXI4-Lite register block with event counters and tunnel table access.
module frag_regs (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst,
  input  logic         cfg_rst,
  input  logic         scan_en,

  // REGISTER ACCESS
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_awprot,  // protection attributes are ignored
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // EVENTS AND CONFIGURATION
  input  logic [8:0]   count_event,
  output logic [7:0]   cfg_hop_limit,
  output logic [127:0] cfg_src_addr,

  // TABLE ACCESS
  output logic         tbl_req_toggle,
  output logic [1:0]   tbl_req_kind,
  output logic [9:0]   tbl_req_index,
  output logic [31:0]  tbl_req_data,
  input  logic         tbl_ack_toggle,
  input  logic [31:0]  tbl_rd_ident,
  input  logic [13:0]  tbl_rd_mtu,
  input  logic         tbl_rd_policy
);

  // ADDRESS MAP
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_HOP_LIMIT  = 8'h04;
  localparam logic [7:0]  ADDR_STATUS     = 8'h08;
  localparam logic [7:0]  ADDR_SRC0       = 8'h10;
  localparam logic [7:0]  ADDR_TBL_INDEX  = 8'h20;
  localparam logic [7:0]  ADDR_TBL_ID     = 8'h24;
  localparam logic [7:0]  ADDR_TBL_CFG    = 8'h28;
  localparam logic [7:0]  ADDR_COUNT0     = 8'h40;
  localparam int          COUNTERS        = 9;
  localparam logic [31:0] ID_VALUE        = 32'h4652_4147;  // "FRAG"

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_IDENT = 2'd1;
  localparam logic [1:0] KIND_FIELD = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_EXECUTE,
    READ_ACCEPT,
    READ_EXECUTE,
    WAIT_TABLE,
    WAIT_COUNT,
    RESPOND
  } state_t;

  // PORT REGISTERS
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [7:0]  awaddr_q;
  logic [7:0]  araddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q  <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // Address and data are sampled every cycle. They are used only in the
  // cycle after the handshake, when they hold the values of the handshake.
  always_ff @(posedge cfg_clk) begin
    awaddr_q <= s_axil_awaddr;
    araddr_q <= s_axil_araddr;
    wdata_q  <= s_axil_wdata;
    wstrb_q  <= s_axil_wstrb;
  end

  // CONTROL STATE
  state_t      state;
  logic        pending_read;      // outstanding table access is a read
  logic        pending_field;     // outstanding table read returns TBL_CFG
  logic [3:0]  count_select;
  logic        count_req_toggle;
  logic        count_ack_toggle;
  logic [31:0] count_hold;
  logic [7:0]  hop_limit;
  logic [31:0] source_word [4];
  logic [9:0]  table_index;

  // DECODE
  logic        write_hop_limit;
  logic        write_source;
  logic        write_table_index;
  logic        write_table;
  logic        write_plain;
  logic        read_table;
  logic        read_count;
  logic        read_plain;
  logic [31:0] read_plain_value;
  logic [7:0]  count_offset;

  assign write_hop_limit   = awaddr_q == ADDR_HOP_LIMIT;
  assign write_source      = awaddr_q[7:4] == ADDR_SRC0[7:4] && awaddr_q[1:0] == 2'b00;
  assign write_table_index = awaddr_q == ADDR_TBL_INDEX;
  assign write_table       = awaddr_q == ADDR_TBL_ID || awaddr_q == ADDR_TBL_CFG;
  assign write_plain       = write_hop_limit || write_source || write_table_index;

  assign count_offset = araddr_q - ADDR_COUNT0;
  assign read_table   = araddr_q == ADDR_TBL_ID || araddr_q == ADDR_TBL_CFG;
  assign read_count   = count_offset[1:0] == 2'b00 && count_offset[7:2] < 6'(COUNTERS);

  always_comb begin
    read_plain       = 1'b1;
    read_plain_value = '0;
    unique case (araddr_q)
      ADDR_ID:        read_plain_value = ID_VALUE;
      ADDR_HOP_LIMIT: read_plain_value = {24'd0, hop_limit};
      ADDR_STATUS:    read_plain_value = {30'd0, tbl_req_toggle != tbl_ack_toggle, core_rst};
      ADDR_SRC0:      read_plain_value = source_word[0];
      8'h14:          read_plain_value = source_word[1];
      8'h18:          read_plain_value = source_word[2];
      8'h1C:          read_plain_value = source_word[3];
      ADDR_TBL_INDEX: read_plain_value = {22'd0, table_index};
      default:        read_plain = 1'b0;
    endcase
  end

  // TRANSACTION STEP
  logic        finish_write;
  logic        finish_read;
  logic        finish_error;
  logic [31:0] read_value;
  logic        start_table;
  logic        start_count;
  logic        table_done;
  logic        count_done;

  assign table_done = tbl_ack_toggle == tbl_req_toggle;
  assign count_done = count_ack_toggle == count_req_toggle;

  // A table or counter access while the core is in reset, or one that the
  // core reset overtakes, ends with SLVERR and read data 0. An acknowledge
  // seen in the same cycle as the reset wins, because the access was done.
  always_comb begin
    finish_write = 1'b0;
    finish_read  = 1'b0;
    finish_error = 1'b0;
    read_value   = '0;
    start_table  = 1'b0;
    start_count  = 1'b0;
    unique case (state)
      WRITE_EXECUTE: begin
        if (write_table && !core_rst && wstrb_q == 4'hF) begin
          start_table = 1'b1;
        end else begin
          finish_write = 1'b1;
          finish_error = !write_plain;
        end
      end
      READ_EXECUTE: begin
        if (read_table && !core_rst) begin
          start_table = 1'b1;
        end else if (read_count && !core_rst) begin
          start_count = 1'b1;
        end else begin
          finish_read  = 1'b1;
          finish_error = !read_plain;
          read_value   = read_plain_value;
        end
      end
      WAIT_TABLE: begin
        finish_write = (core_rst || table_done) && !pending_read;
        finish_read  = (core_rst || table_done) && pending_read;
        finish_error = !table_done;
        if (!table_done) begin
          read_value = '0;
        end else if (pending_field) begin
          read_value = {15'd0, tbl_rd_policy, 2'd0, tbl_rd_mtu};
        end else begin
          read_value = tbl_rd_ident;
        end
      end
      WAIT_COUNT: begin
        finish_read  = core_rst || count_done;
        finish_error = !count_done;
        if (count_done) begin
          read_value = count_hold;
        end
      end
      default: begin
      end
    endcase
  end

  // HANDSHAKE AND STATE
  logic write_error;
  logic read_error;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state          <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      write_error    <= 1'b0;
      read_error     <= 1'b0;
      pending_read   <= 1'b0;
      pending_field  <= 1'b0;
      count_select   <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (awvalid_q && wvalid_q) begin
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            state          <= WRITE_ACCEPT;
          end else if (arvalid_q) begin
            s_axil_arready <= 1'b1;
            state          <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready  <= 1'b0;
          state          <= WRITE_EXECUTE;
        end
        READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          state          <= READ_EXECUTE;
        end
        WRITE_EXECUTE, READ_EXECUTE, WAIT_TABLE, WAIT_COUNT: begin
          if (start_table) begin
            pending_read  <= state == READ_EXECUTE;
            pending_field <= araddr_q == ADDR_TBL_CFG;
            state         <= WAIT_TABLE;
          end
          if (start_count) begin
            count_select <= count_offset[5:2];
            state        <= WAIT_COUNT;
          end
          if (finish_write) begin
            write_error <= finish_error;
            state       <= RESPOND;
          end
          if (finish_read) begin
            read_error <= finish_error;
            state      <= RESPOND;
          end
        end
        RESPOND: begin
          if (!s_axil_bvalid && !s_axil_rvalid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The ready inputs go straight into the valid flops, so a response drops
  // in the cycle after its handshake.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= finish_write || (s_axil_bvalid && !s_axil_bready);
      s_axil_rvalid <= finish_read || (s_axil_rvalid && !s_axil_rready);
    end
  end

  // Only OKAY and SLVERR are returned.
  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};

  // READ DATA
  logic read_data_clk;

  frag_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (cfg_rst || finish_read),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (cfg_rst) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  // HOP LIMIT
  logic hop_limit_clk;

  frag_clock_gate u_hop_limit_gate (
    .clk         (cfg_clk),
    .enable      (cfg_rst || (state == WRITE_EXECUTE && write_hop_limit && wstrb_q[0])),
    .test_enable (scan_en),
    .gated_clk   (hop_limit_clk)
  );

  always_ff @(posedge hop_limit_clk) begin
    if (cfg_rst) begin
      hop_limit <= 8'hFF;
    end else begin
      hop_limit <= wdata_q[7:0];
    end
  end

  assign cfg_hop_limit = hop_limit;

  // REPORT SOURCE ADDRESS
  for (genvar word = 0; word < 4; word++) begin : g_source_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic       lane_clk;
      logic       lane_write;
      logic [7:0] lane_value;

      assign lane_write = state == WRITE_EXECUTE && write_source && awaddr_q[3:2] == 2'(word) && wstrb_q[lane];

      frag_clock_gate u_gate (
        .clk         (cfg_clk),
        .enable      (cfg_rst || lane_write),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (cfg_rst) begin
          lane_value <= '0;
        end else begin
          lane_value <= wdata_q[8*lane +: 8];
        end
      end

      assign source_word[word][8*lane +: 8] = lane_value;
    end
  end

  assign cfg_src_addr = {source_word[0], source_word[1], source_word[2], source_word[3]};

  // TABLE INDEX
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      table_index <= '0;
    end else if (state == WRITE_EXECUTE && write_table_index) begin
      if (wstrb_q[0]) begin
        table_index[7:0] <= wdata_q[7:0];
      end
      if (wstrb_q[1]) begin
        table_index[9:8] <= wdata_q[9:8];
      end
    end
  end

  // TABLE REQUEST
  // The index register cannot change while a request is outstanding, since
  // one transaction runs at a time, so it drives the request index directly.
  assign tbl_req_index = table_index;

  logic request_clk;

  frag_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (cfg_rst || start_table),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_rst) begin
      tbl_req_kind <= KIND_READ;
      tbl_req_data <= '0;
    end else if (state == READ_EXECUTE) begin
      tbl_req_kind <= KIND_READ;
      tbl_req_data <= '0;
    end else if (awaddr_q == ADDR_TBL_CFG) begin
      tbl_req_kind <= KIND_FIELD;
      tbl_req_data <= {15'd0, wdata_q[16], 2'd0, wdata_q[13:0]};
    end else begin
      tbl_req_kind <= KIND_IDENT;
      tbl_req_data <= wdata_q;
    end
  end

  // While the core is in reset both request toggles follow their
  // acknowledges, which withdraws a request that the reset overtook.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      tbl_req_toggle   <= 1'b0;
      count_req_toggle <= 1'b0;
    end else if (core_rst) begin
      tbl_req_toggle   <= tbl_ack_toggle;
      count_req_toggle <= count_ack_toggle;
    end else begin
      if (start_table) begin
        tbl_req_toggle <= !tbl_req_toggle;
      end
      if (start_count) begin
        count_req_toggle <= !count_req_toggle;
      end
    end
  end

  // EVENT COUNTERS
  logic [31:0] count_value [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter;

    frag_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (core_rst || count_event[index]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_rst) begin
        counter <= '0;
      end else begin
        counter <= counter + 32'd1;
      end
    end

    assign count_value[index] = counter;
  end

  // COUNTER SAMPLE
  // The selected counter is copied into a hold register on request, so the
  // cfg side reads a value that stays put until its next request. The
  // acknowledge and the hold register keep their values through a core
  // reset, so a sample taken just before the reset is still returned intact
  // and a request that the reset overtook is never acknowledged.
  logic        hold_clk;
  logic        sample;
  logic [31:0] selected_count;

  assign sample = !core_rst && !count_done;

  always_comb begin
    selected_count = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (count_select == 4'(index)) begin
        selected_count = count_value[index];
      end
    end
  end

  frag_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    count_hold <= selected_count;
  end

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      count_ack_toggle <= 1'b0;
    end else if (sample) begin
      count_ack_toggle <= count_req_toggle;
    end
  end

endmodule
