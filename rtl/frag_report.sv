// Packet Too Big generator with quote store, checksum and report stream.
module frag_report (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CONFIGURATION
  input  logic [7:0]   cfg_hop_limit,
  input  logic [127:0] cfg_src_addr,

  // CAPTURE
  output logic         rpt_slot_free,
  input  logic         rpt_cap_valid,
  input  logic [511:0] rpt_cap_data,
  input  logic         rpt_cap_first,
  input  logic         rpt_cap_last,
  input  logic [13:0]  rpt_cap_mtu,

  // REPORT STREAM
  output logic         rpt_axis_tvalid,
  input  logic         rpt_axis_tready,
  output logic [511:0] rpt_axis_tdata,
  output logic [63:0]  rpt_axis_tkeep,
  output logic         rpt_axis_tlast,

  output logic         count_rpt_sent
);

  // Each quote store row holds one report beat as it is sent. Row r of a slot
  // takes bytes 16..63 of captured beat r-1 and bytes 0..15 of captured beat
  // r. Row 0 carries the IPv6 and ICMPv6 headers with a zero checksum, which
  // is merged in on the way out.
  localparam int          GROUPS         = 8;
  localparam int          GROUP_WORDS    = 4;
  localparam int          HALVES         = 2;
  localparam logic [25:0] PSEUDO_REST    = 26'h0512;  // upper-layer length 1240 plus next header 58
  localparam logic [15:0] PAYLOAD_LENGTH = 16'd1240;
  localparam logic [7:0]  ICMPV6         = 8'd58;
  localparam logic [7:0]  TOO_BIG        = 8'd2;

  // CAPTURE REGISTER
  logic         capture_clk;
  logic         cap_valid_q;
  logic         cap_first_q;
  logic         cap_last_q;
  logic [5:0]   cap_row_q;
  logic [13:0]  cap_mtu_q;
  logic [511:0] cap_data_q;
  logic [4:0]   cap_next_beat;
  logic         capture_slot;

  frag_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rpt_cap_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_data_q <= rpt_cap_data;
    cap_last_q <= rpt_cap_last;
    if (rpt_cap_first) begin
      cap_mtu_q <= rpt_cap_mtu;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid_q   <= 1'b0;
      cap_first_q   <= 1'b0;
      cap_row_q     <= '0;
      cap_next_beat <= '0;
      capture_slot  <= 1'b0;
    end else begin
      cap_valid_q <= rpt_cap_valid;
      if (rpt_cap_valid && rpt_cap_first) begin
        cap_first_q   <= 1'b1;
        cap_row_q     <= {capture_slot, 5'd0};
        cap_next_beat <= 5'd1;
        capture_slot  <= !capture_slot;
      end else if (rpt_cap_valid) begin
        cap_first_q   <= 1'b0;
        cap_row_q     <= {cap_row_q[5], cap_next_beat};
        cap_next_beat <= cap_next_beat + 5'd1;
      end
    end
  end

  // ROW ASSEMBLY
  logic         previous_clk;
  logic [383:0] previous_upper;  // bytes 16..63 of the last captured beat
  logic [383:0] header;
  logic [511:0] row_data;

  frag_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (cap_valid_q),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_upper <= cap_data_q[511:128];
  end

  // Header bytes 0..47, byte i at bits 8i+7..8i
  always_comb begin
    header = '0;
    header[7:0]   = 8'h60;
    header[39:32] = PAYLOAD_LENGTH[15:8];
    header[47:40] = PAYLOAD_LENGTH[7:0];
    header[55:48] = ICMPV6;
    header[63:56] = cfg_hop_limit;
    for (int i = 0; i < 16; i++) begin
      header[64 + 8*i +: 8]  = cfg_src_addr[127 - 8*i -: 8];
      header[192 + 8*i +: 8] = cap_data_q[64 + 8*i +: 8];
    end
    header[327:320] = TOO_BIG;
    header[375:368] = {2'd0, cap_mtu_q[13:8]};
    header[383:376] = cap_mtu_q[7:0];
  end

  assign row_data = {cap_data_q[127:0], cap_first_q ? header : previous_upper};

  // CHECKSUM TREE
  // The sum is kept in binary and folded once at the end. From byte 8 on,
  // row 0 holds the pseudo-header addresses and the ICMPv6 header, and
  // PSEUDO_REST adds the upper-layer length and next header.
  logic        tree_clk;
  logic        tree_valid;
  logic        tree_first;
  logic        tree_last;
  logic        tree_slot;
  logic [17:0] group_sum [GROUPS];

  frag_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (cap_valid_q),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [17:0] sum;

    always_comb begin
      sum = '0;
      for (int k = 0; k < GROUP_WORDS; k++) begin
        sum = sum + 18'({row_data[64*group + 16*k +: 8], row_data[64*group + 16*k + 8 +: 8]});
      end
    end

    always_ff @(posedge tree_clk) begin
      group_sum[group] <= sum;
    end
  end

  always_ff @(posedge tree_clk) begin
    tree_first <= cap_first_q;
    tree_last  <= cap_last_q;
    tree_slot  <= cap_row_q[5];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= cap_valid_q;
    end
  end

  // HALF SUMS
  logic        half_clk;
  logic        half_valid;
  logic        half_first;
  logic        half_last;
  logic        half_slot;
  logic [19:0] half_sum [HALVES];

  frag_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  // Group 0 of the first row is bytes 0..7 of the IPv6 header, which the
  // pseudo-header does not contain, so it is left out.
  always_ff @(posedge half_clk) begin
    half_sum[0] <= 20'(tree_first ? 18'd0 : group_sum[0]) + 20'(group_sum[1]) + 20'(group_sum[2]) + 20'(group_sum[3]);
    half_sum[1] <= 20'(group_sum[4]) + 20'(group_sum[5]) + 20'(group_sum[6]) + 20'(group_sum[7]);
    half_first  <= tree_first;
    half_last   <= tree_last;
    half_slot   <= tree_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= tree_valid;
    end
  end

  // ACCUMULATOR
  logic        accumulate_clk;
  logic [25:0] accumulator;
  logic        sum_done;
  logic        sum_slot;

  frag_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator <= (half_first ? PSEUDO_REST : accumulator) + 26'(half_sum[0]) + 26'(half_sum[1]);
    sum_slot    <= half_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= half_valid && half_last;
    end
  end

  // CHECKSUM FOLD
  logic [16:0] fold_once;
  logic [15:0] fold_twice;
  logic [15:0] checksum [2];
  logic [1:0]  checksum_ready;

  assign fold_once  = 17'(accumulator[15:0]) + 17'(accumulator[25:16]);
  assign fold_twice = fold_once[15:0] + 16'(fold_once[16]);

  for (genvar slot = 0; slot < 2; slot++) begin : g_checksum
    always_ff @(posedge clk) begin
      if (sum_done && sum_slot == 1'(slot)) begin
        checksum[slot] <= ~fold_twice;
      end
    end
  end

  // SLOT STATE
  logic       send_active;
  logic       send_slot;
  logic [4:0] send_beat;
  logic       output_slot;
  logic [1:0] slot_busy;
  logic [1:0] slot_busy_next;
  logic       start_send;

  assign start_send = !send_active && checksum_ready[send_slot];

  always_comb begin
    slot_busy_next = slot_busy;
    if (count_rpt_sent) begin
      slot_busy_next[output_slot] = 1'b0;
    end
    if (rpt_cap_valid && rpt_cap_first) begin
      slot_busy_next[capture_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy      <= '0;
      rpt_slot_free  <= 1'b1;
      output_slot    <= 1'b0;
      checksum_ready <= '0;
    end else begin
      slot_busy     <= slot_busy_next;
      rpt_slot_free <= !(slot_busy_next[0] && slot_busy_next[1]);
      if (count_rpt_sent) begin
        output_slot <= !output_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (sum_done && sum_slot == 1'(slot)) begin
          checksum_ready[slot] <= 1'b1;
        end else if (start_send && send_slot == 1'(slot)) begin
          checksum_ready[slot] <= 1'b0;
        end
      end
    end
  end

  // SEND PIPELINE
  // Reads stop while a capture beat is written, and move on only when the
  // stage ahead is free, judged from registered state alone.
  logic       fetch;
  logic       sram_valid;
  logic       sram_first;
  logic       sram_last;
  logic       sram_slot;
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic       read_slot;
  logic       read_load;
  logic       push;
  logic       skid_valid;

  assign push      = read_valid && !skid_valid;
  assign read_load = sram_valid && (!read_valid || push);
  assign fetch     = send_active && !cap_valid_q && (!sram_valid || read_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_active <= 1'b0;
      send_slot   <= 1'b0;
      send_beat   <= '0;
      sram_valid  <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      if (start_send) begin
        send_active <= 1'b1;
        send_beat   <= '0;
      end else if (fetch && send_beat == 5'd19) begin
        send_active <= 1'b0;
        send_slot   <= !send_slot;
      end else if (fetch) begin
        send_beat <= send_beat + 5'd1;
      end
      if (fetch) begin
        sram_valid <= 1'b1;
      end else if (read_load) begin
        sram_valid <= 1'b0;
      end
      if (read_load) begin
        read_valid <= 1'b1;
      end else if (push) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      sram_first <= send_beat == 5'd0;
      sram_last  <= send_beat == 5'd19;
      sram_slot  <= send_slot;
    end
    if (read_load) begin
      read_first <= sram_first;
      read_last  <= sram_last;
      read_slot  <= sram_slot;
    end
  end

  // QUOTE STORE
  logic         ram_enable;
  logic [5:0]   ram_address;
  logic [511:0] ram_read_data;

  assign ram_enable  = cap_valid_q || fetch;
  assign ram_address = cap_valid_q ? cap_row_q : {send_slot, send_beat};

  frag_ram_quote u_quote_low (
    .clk     (clk),
    .en      (ram_enable),
    .wr      (cap_valid_q),
    .addr    (ram_address),
    .wr_data (row_data[255:0]),
    .rd_data (ram_read_data[255:0])
  );

  frag_ram_quote u_quote_high (
    .clk     (clk),
    .en      (ram_enable),
    .wr      (cap_valid_q),
    .addr    (ram_address),
    .wr_data (row_data[511:256]),
    .rd_data (ram_read_data[511:256])
  );

  // READ REGISTER
  logic         read_clk;
  logic [511:0] read_data;
  logic [511:0] push_data;

  frag_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= ram_read_data;
  end

  always_comb begin
    push_data = read_data;
    if (read_first) begin
      push_data[343:336] = checksum[read_slot][15:8];
      push_data[351:344] = checksum[read_slot][7:0];
    end
  end

  // OUTPUT SKID BUFFER
  // rpt_axis_tready feeds only the valid flops, the sent pulse and the clock
  // gate of the output register, never a wide enable.
  logic         skid_clk;
  logic [511:0] skid_data;
  logic         skid_last;
  logic         output_load;
  logic         output_clk;

  frag_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= read_last;
  end

  assign output_load = !rpt_axis_tvalid || rpt_axis_tready;

  frag_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst || (output_load && (skid_valid || push))),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      rpt_axis_tlast <= 1'b0;
    end else if (skid_valid) begin
      rpt_axis_tdata <= skid_data;
      rpt_axis_tlast <= skid_last;
    end else begin
      rpt_axis_tdata <= push_data;
      rpt_axis_tlast <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_axis_tvalid <= 1'b0;
      skid_valid      <= 1'b0;
      count_rpt_sent  <= 1'b0;
    end else begin
      if (output_load) begin
        rpt_axis_tvalid <= skid_valid || push;
      end
      skid_valid     <= skid_valid ? !output_load : push && !output_load;
      count_rpt_sent <= rpt_axis_tvalid && rpt_axis_tready && rpt_axis_tlast;
    end
  end

  // Every report beat is full.
  assign rpt_axis_tkeep = '1;

endmodule
