// Packet decision and descriptor queue between ingress and the fragmenter.
module frag_desc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // FIRST BEAT
  input  logic        pkt_start,
  input  logic        pkt_runt,
  input  logic [15:0] pkt_payload_len,

  // TABLE
  input  logic [13:0] lookup_mtu,
  input  logic        lookup_policy,
  input  logic [31:0] lookup_ident,
  output logic        writeback_valid,

  // WALKER
  input  logic        walk_done,
  input  logic [7:0]  walk_hdr_bytes,
  input  logic [7:0]  walk_nh_offset,
  input  logic        walk_bad_chain,
  input  logic        walk_frag_header,

  // ADMISSION
  output logic        extra_valid,
  output logic [9:0]  extra_beats,

  // DESCRIPTOR HEAD
  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [1:0]  desc_action,
  output logic [16:0] desc_pkt_bytes,
  output logic [7:0]  desc_hdr_bytes,
  output logic [7:0]  desc_nh_offset,
  output logic [13:0] desc_frag_bytes,
  output logic [31:0] desc_ident,
  output logic [13:0] desc_mtu,

  // EVENTS
  output logic        count_pkt_pass,
  output logic        count_pkt_frag,
  output logic        count_drop_chain,
  output logic        count_drop_fraghdr,
  output logic        count_drop_runt
);

  localparam int DEPTH      = 16;
  localparam int INDEX_BITS = 4;

  localparam logic [1:0] PASS   = 2'd0;
  localparam logic [1:0] FRAG   = 2'd1;
  localparam logic [1:0] REPORT = 2'd2;
  localparam logic [1:0] DROP   = 2'd3;

  // A packet of at most 1,280 bytes never exceeds the floored MTU, and the
  // table is not read for it.
  localparam logic [13:0] MIN_MTU      = 14'd1280;
  localparam logic [15:0] LONG_PAYLOAD = 16'd1240;

  // PACKET STAGES
  // The table answers two cycles after the first beat, in step with stage B.
  logic                  a_valid;
  logic                  a_runt;
  logic                  a_long;
  logic [16:0]           a_pkt_bytes;
  logic [INDEX_BITS-1:0] a_index;
  logic                  b_valid;
  logic                  b_runt;
  logic                  b_long;
  logic [16:0]           b_pkt_bytes;
  logic [INDEX_BITS-1:0] b_index;
  logic [INDEX_BITS-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= pkt_start;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_runt      <= pkt_runt;
    a_long      <= pkt_payload_len > LONG_PAYLOAD;
    a_pkt_bytes <= 17'(pkt_payload_len) + 17'd40;
    a_index     <= write_pointer;
    b_runt      <= a_runt;
    b_long      <= a_long;
    b_pkt_bytes <= a_pkt_bytes;
    b_index     <= a_index;
  end

  // DECISION
  logic        decide;
  logic        oversize;
  logic [13:0] mtu_floor;
  logic [1:0]  decision;

  // pkt_bytes > max(MTU, 1280), with the 1,280 part taken at stage A
  assign decide    = b_valid;
  assign oversize  = b_long && b_pkt_bytes > 17'(lookup_mtu);
  assign mtu_floor = lookup_mtu < MIN_MTU ? MIN_MTU : lookup_mtu;

  always_comb begin
    if (b_runt) begin
      decision = DROP;
    end else if (!oversize) begin
      decision = PASS;
    end else if (lookup_policy) begin
      decision = REPORT;
    end else begin
      decision = FRAG;
    end
  end

  // WALK RESULT
  // Only an oversize packet uses the walk, and it is long enough that no
  // later first beat restarts the walker before the result is stored.
  logic                  walk_pending;
  logic                  walk_write;
  logic [INDEX_BITS-1:0] walk_index;

  assign walk_write = walk_done && walk_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pending <= 1'b0;
    end else if (pkt_start) begin
      walk_pending <= 1'b1;
    end else if (walk_write) begin
      walk_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_start) begin
      walk_index <= write_pointer;
    end
  end

  // ENTRY STATUS
  logic                  pop;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_decided;
  logic [DEPTH-1:0]      entry_walked;
  logic [DEPTH-1:0]      valid_next;
  logic [DEPTH-1:0]      decided_next;
  logic [DEPTH-1:0]      walked_next;
  logic [DEPTH-1:0]      allocate;

  assign pop = desc_pop;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      allocate[index]     = pkt_start && write_pointer == INDEX_BITS'(index);
      valid_next[index]   = (entry_valid[index] && !(pop && read_pointer == INDEX_BITS'(index))) || allocate[index];
      decided_next[index] = (entry_decided[index] && !allocate[index]) || (decide && b_index == INDEX_BITS'(index));
      walked_next[index]  = (entry_walked[index] && !allocate[index]) || (walk_write && walk_index == INDEX_BITS'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid   <= '0;
      entry_decided <= '0;
      entry_walked  <= '0;
    end else begin
      entry_valid   <= valid_next;
      entry_decided <= decided_next;
      entry_walked  <= walked_next;
    end
  end

  // ENTRY DATA
  // The walk fields hold U / 8, the next-header word, and whether that
  // byte is 6 in the IPv6 header instead of the first byte of the word.
  logic [1:0]  entry_action     [DEPTH];
  logic [16:0] entry_pkt_bytes  [DEPTH];
  logic [13:0] entry_mtu        [DEPTH];
  logic [31:0] entry_ident      [DEPTH];
  logic [4:0]  entry_hdr_words  [DEPTH];
  logic [4:0]  entry_nh_word    [DEPTH];
  logic        entry_nh_in_base [DEPTH];
  logic        entry_bad_chain  [DEPTH];
  logic        entry_frag       [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        decision_clk;
    logic        walk_clk;
    logic [1:0]  action_q;
    logic [16:0] pkt_bytes_q;
    logic [13:0] mtu_q;
    logic [31:0] ident_q;
    logic [4:0]  hdr_words_q;
    logic [4:0]  nh_word_q;
    logic        nh_in_base_q;
    logic        bad_chain_q;
    logic        frag_q;

    frag_clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (decide && b_index == INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (decision_clk)
    );

    frag_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (walk_write && walk_index == INDEX_BITS'(index)),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge decision_clk) begin
      action_q    <= decision;
      pkt_bytes_q <= b_pkt_bytes;
      mtu_q       <= mtu_floor;
      ident_q     <= lookup_ident;
    end

    always_ff @(posedge walk_clk) begin
      hdr_words_q  <= walk_hdr_bytes[7:3];
      nh_word_q    <= walk_nh_offset[7:3];
      nh_in_base_q <= walk_nh_offset[2:0] != 3'd0;
      bad_chain_q  <= walk_bad_chain;
      frag_q       <= walk_frag_header;
    end

    assign entry_action[index]     = action_q;
    assign entry_pkt_bytes[index]  = pkt_bytes_q;
    assign entry_mtu[index]        = mtu_q;
    assign entry_ident[index]      = ident_q;
    assign entry_hdr_words[index]  = hdr_words_q;
    assign entry_nh_word[index]    = nh_word_q;
    assign entry_nh_in_base[index] = nh_in_base_q;
    assign entry_bad_chain[index]  = bad_chain_q;
    assign entry_frag[index]       = frag_q;
  end

  // HEAD REGISTER
  // The head is a registered copy of the oldest entry, including writes of
  // this cycle. Both the current and the following entry are prepared, so
  // desc_pop only selects between them.
  logic        head_valid;
  logic        head_decided;
  logic        head_walked;
  logic [1:0]  head_action;
  logic [16:0] head_pkt_bytes;
  logic [13:0] head_mtu;
  logic [31:0] head_ident;
  logic [4:0]  head_hdr_words;
  logic [4:0]  head_nh_word;
  logic        head_nh_in_base;
  logic        head_bad_chain;
  logic        head_frag;

  logic [INDEX_BITS-1:0] candidate [2];
  logic [1:0]            candidate_valid;
  logic [1:0]            candidate_decided;
  logic [1:0]            candidate_walked;
  logic [1:0]            candidate_action    [2];
  logic [16:0]           candidate_pkt_bytes [2];
  logic [13:0]           candidate_mtu       [2];
  logic [31:0]           candidate_ident     [2];
  logic [4:0]            candidate_hdr_words [2];
  logic [4:0]            candidate_nh_word   [2];
  logic                  candidate_nh_base   [2];
  logic                  candidate_bad_chain [2];
  logic                  candidate_frag      [2];

  assign candidate[0] = read_pointer;
  assign candidate[1] = read_pointer + INDEX_BITS'(1);

  always_comb begin
    for (int choice = 0; choice < 2; choice++) begin
      candidate_valid[choice]   = valid_next[candidate[choice]];
      candidate_decided[choice] = decided_next[candidate[choice]];
      candidate_walked[choice]  = walked_next[candidate[choice]];

      if (decide && b_index == candidate[choice]) begin
        candidate_action[choice]    = decision;
        candidate_pkt_bytes[choice] = b_pkt_bytes;
        candidate_mtu[choice]       = mtu_floor;
        candidate_ident[choice]     = lookup_ident;
      end else begin
        candidate_action[choice]    = entry_action[candidate[choice]];
        candidate_pkt_bytes[choice] = entry_pkt_bytes[candidate[choice]];
        candidate_mtu[choice]       = entry_mtu[candidate[choice]];
        candidate_ident[choice]     = entry_ident[candidate[choice]];
      end

      if (walk_write && walk_index == candidate[choice]) begin
        candidate_hdr_words[choice] = walk_hdr_bytes[7:3];
        candidate_nh_word[choice]   = walk_nh_offset[7:3];
        candidate_nh_base[choice]   = walk_nh_offset[2:0] != 3'd0;
        candidate_bad_chain[choice] = walk_bad_chain;
        candidate_frag[choice]      = walk_frag_header;
      end else begin
        candidate_hdr_words[choice] = entry_hdr_words[candidate[choice]];
        candidate_nh_word[choice]   = entry_nh_word[candidate[choice]];
        candidate_nh_base[choice]   = entry_nh_in_base[candidate[choice]];
        candidate_bad_chain[choice] = entry_bad_chain[candidate[choice]];
        candidate_frag[choice]      = entry_frag[candidate[choice]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      head_decided <= 1'b0;
      head_walked  <= 1'b0;
    end else begin
      head_valid   <= candidate_valid[pop];
      head_decided <= candidate_decided[pop];
      head_walked  <= candidate_walked[pop];
    end
  end

  always_ff @(posedge clk) begin
    head_action     <= candidate_action[pop];
    head_pkt_bytes  <= candidate_pkt_bytes[pop];
    head_mtu        <= candidate_mtu[pop];
    head_ident      <= candidate_ident[pop];
    head_hdr_words  <= candidate_hdr_words[pop];
    head_nh_word    <= candidate_nh_word[pop];
    head_nh_in_base <= candidate_nh_base[pop];
    head_bad_chain  <= candidate_bad_chain[pop];
    head_frag       <= candidate_frag[pop];
  end

  // HEAD OUTPUTS
  // A fragmenting head whose walk ends in this cycle takes the result
  // straight from the walker, one cycle before the entry holds it.
  logic [4:0] out_hdr_words;
  logic [4:0] out_nh_word;
  logic       out_nh_in_base;
  logic       out_bad_chain;
  logic       out_frag;

  assign out_hdr_words  = head_walked ? head_hdr_words : walk_hdr_bytes[7:3];
  assign out_nh_word    = head_walked ? head_nh_word : walk_nh_offset[7:3];
  assign out_nh_in_base = head_walked ? head_nh_in_base : walk_nh_offset[2:0] != 3'd0;
  assign out_bad_chain  = head_walked ? head_bad_chain : walk_bad_chain;
  assign out_frag       = head_walked ? head_frag : walk_frag_header;

  assign desc_valid      = head_valid && head_decided && (head_action != FRAG || head_walked || walk_done);
  assign desc_action     = head_action == FRAG && (out_bad_chain || out_frag) ? DROP : head_action;
  assign desc_pkt_bytes  = head_pkt_bytes;
  assign desc_hdr_bytes  = {out_hdr_words, 3'd0};
  assign desc_nh_offset  = {out_nh_word, out_nh_in_base ? 3'd6 : 3'd0};
  assign desc_frag_bytes = {head_mtu[13:3], 3'd0};
  assign desc_ident      = head_ident;
  assign desc_mtu        = head_mtu;

  // POINTERS
  // The queue needs no room signal. Each waiting packet owes the fragmenter
  // at least one unit, and ingress admits a first beat only while at most
  // eight are owed, so no more than nine entries are ever in use.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + INDEX_BITS'(pkt_start);
      read_pointer  <= read_pointer + INDEX_BITS'(pop);
    end
  end

  // WRITE-BACK AND DECISION EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
      count_pkt_pass  <= 1'b0;
      count_drop_runt <= 1'b0;
    end else begin
      writeback_valid <= decide && decision == FRAG;
      count_pkt_pass  <= decide && decision == PASS;
      count_drop_runt <= decide && b_runt;
    end
  end

  // WALK OUTCOME
  logic resolve_pending;
  logic resolve;
  logic fragment;

  assign resolve  = resolve_pending && walk_done;
  assign fragment = resolve && !walk_frag_header && !walk_bad_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_pending    <= 1'b0;
      count_pkt_frag     <= 1'b0;
      count_drop_chain   <= 1'b0;
      count_drop_fraghdr <= 1'b0;
    end else begin
      if (decide && decision == FRAG) begin
        resolve_pending <= 1'b1;
      end else if (resolve) begin
        resolve_pending <= 1'b0;
      end
      count_pkt_frag     <= fragment;
      count_drop_chain   <= resolve && !walk_frag_header && walk_bad_chain;
      count_drop_fraghdr <= resolve && walk_frag_header;
    end
  end

  // EXTRA OUTPUT BEATS
  // Output beats minus input beats of a fragmented packet, one fragment per
  // cycle. Every fragment but the last is L bytes and carries F = L - U - 8
  // payload bytes. A packet has at least 16 beats per fragment, so the sum
  // is ready well before the next first beat asks for admission.
  logic        extra_busy;
  logic [16:0] extra_remain;    // payload bytes not yet placed
  logic [13:0] extra_payload;   // F
  logic [8:0]  extra_frag_beats;
  logic [7:0]  extra_header;    // U + 8
  logic [11:0] extra_total;     // output beats so far minus input beats
  logic [11:0] last_beats;

  assign last_beats = 12'((15'(extra_header) + 15'(extra_remain[13:0]) + 15'd63) >> 6);

  always_ff @(posedge clk) begin
    if (rst) begin
      extra_busy  <= 1'b0;
      extra_valid <= 1'b0;
    end else begin
      extra_valid <= 1'b0;
      if (fragment) begin
        extra_busy <= 1'b1;
      end else if (extra_busy && extra_remain <= 17'(extra_payload)) begin
        extra_busy  <= 1'b0;
        extra_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide && decision == FRAG) begin
      extra_remain     <= b_pkt_bytes;
      extra_payload    <= {mtu_floor[13:3], 3'd0} - 14'd8;
      extra_frag_beats <= 9'((12'(mtu_floor[13:3]) + 12'd7) >> 3);
      extra_total      <= 12'd0 - 12'((b_pkt_bytes + 17'd63) >> 6);
    end else if (fragment) begin
      extra_remain  <= extra_remain - 17'(walk_hdr_bytes);
      extra_payload <= extra_payload - 14'(walk_hdr_bytes);
      extra_header  <= walk_hdr_bytes + 8'd8;
    end else if (extra_busy) begin
      if (extra_remain > 17'(extra_payload)) begin
        extra_remain <= extra_remain - 17'(extra_payload);
        extra_total  <= extra_total + 12'(extra_frag_beats);
      end else begin
        extra_beats <= 10'(extra_total + last_beats);
      end
    end
  end

endmodule
