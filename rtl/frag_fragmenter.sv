// Fragmenter that turns each FIFO packet into egress beats, a report capture or nothing.
module frag_fragmenter #(
  parameter int HDR_WINDOW_BYTES = 192
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // FIFO HEAD
  input  logic         fifo_rd_valid,
  output logic         fifo_rd_ready,
  input  logic [511:0] fifo_rd_data,
  input  logic         fifo_rd_last,
  input  logic [6:0]   fifo_rd_bytes,

  // DESCRIPTOR HEAD
  input  logic         desc_valid,
  output logic         desc_pop,
  input  logic [1:0]   desc_action,
  input  logic [16:0]  desc_pkt_bytes,
  input  logic [7:0]   desc_hdr_bytes,
  input  logic [7:0]   desc_nh_offset,
  input  logic [13:0]  desc_frag_bytes,
  input  logic [31:0]  desc_ident,
  input  logic [13:0]  desc_mtu,
  output logic         work_step,
  output logic         frag_idle,

  // REPORT CAPTURE
  input  logic         rpt_slot_free,
  output logic         rpt_cap_valid,
  output logic [511:0] rpt_cap_data,
  output logic         rpt_cap_first,
  output logic         rpt_cap_last,
  output logic [13:0]  rpt_cap_mtu,

  // EGRESS HANDOFF
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [511:0] eg_data,
  output logic [63:0]  eg_keep,
  output logic         eg_last,

  // EVENTS
  output logic         count_frag_out,
  output logic         count_drop_rpt_busy
);

  localparam int          WINDOW_WORDS    = HDR_WINDOW_BYTES / 8;
  localparam int          SEGMENTS        = (WINDOW_WORDS + 7) / 8;
  localparam logic [1:0]  PASS            = 2'd0;
  localparam logic [1:0]  FRAG            = 2'd1;
  localparam logic [1:0]  REPORT          = 2'd2;
  localparam logic [1:0]  DROP            = 2'd3;
  localparam logic [7:0]  FRAGMENT_HEADER = 8'd44;
  localparam logic [4:0]  REPORT_BEATS    = 5'd20;

  // Output word i of a fragment is header word i below U/8, the fragment
  // header at U/8, and input word i - 1 + k*F/8 above it. Each output beat
  // therefore reads eight consecutive words from the last popped input beat
  // (low) and the FIFO head (high), starting at word 1 + shift of the pair.

  // EXTRACT REGISTER
  logic         extract_valid;
  logic         extract_output;            // goes to egress
  logic         extract_report;            // goes to the report capture
  logic         extract_fragment;
  logic         extract_first;
  logic         extract_last;
  logic [6:0]   extract_bytes;
  logic [1:0]   extract_lane;              // beat index, selects window words
  logic [7:0]   extract_header_mask;
  logic [7:0]   extract_frag_header_mask;  // word that takes the fragment header
  logic [12:0]  extract_offset;
  logic         extract_more;
  logic [31:0]  extract_ident;
  logic [511:0] extract_data;
  logic         extract_paid;              // counts as a unit of owed work
  logic         retire;
  logic         can_load;

  assign retire   = extract_valid && (!extract_output || eg_ready);
  assign can_load = !extract_valid || retire;

  // PACKET STATE
  logic              active;
  logic [1:0]        action;
  logic [4:0]        header_words;   // U / 8
  logic [4:0]        nh_word;
  logic              nh_in_base;     // next-header byte 6 of the IPv6 header
  logic [13:0]       frag_total;     // L, length of every fragment but the last
  logic [13:0]       frag_payload;   // F
  logic signed [4:0] shift_step;     // shift change from one fragment to the next
  logic [16:0]       rest;           // payload bytes after the current fragment
  logic [12:0]       frag_offset;    // offset of the fragment in 8-byte units
  logic [31:0]       ident;
  logic [13:0]       mtu;
  logic [7:0]        original_nh;
  logic [13:0]       next_total;
  logic              next_last;

  // BEAT STATE
  logic        input_done;      // the packet's last input beat has been popped
  logic [2:0]  beat_index;      // beat within the fragment, holds at 4
  logic [13:0] remaining;       // fragment bytes from this beat on
  logic        beat_last;
  logic        first_fragment;
  logic        last_fragment;
  logic [2:0]  shift;
  logic        low_pending;     // next payload beat of the fragment reads the low beat only
  logic        needs_head;
  logic        pops_head;
  logic [4:0]  report_count;

  // HANDSHAKES
  logic go;
  logic pop;
  logic packet_end;
  logic drain;
  logic input_end;
  logic report_end;
  logic finish;
  logic desc_load;
  logic is_frag;

  assign is_frag       = action == FRAG;
  assign go            = active && can_load && (fifo_rd_valid || !needs_head || input_done);
  assign pop           = go && pops_head && !input_done;
  assign fifo_rd_ready = pop;

  // A payload length field that disagrees with the beats must never move
  // the framing of the packets behind. A fragmented packet whose descriptor
  // ends before its last input beat drains the rest as DROP. A fragmented or
  // reported packet whose input ends first goes on without popping, and
  // those beats are not counted as owed work, since no input beat added them.
  assign input_end  = input_done || (pop && fifo_rd_last);
  assign report_end = report_count >= REPORT_BEATS - 5'd1;
  assign packet_end = go && (is_frag ? beat_last && last_fragment : action == REPORT ? input_end && report_end : fifo_rd_last);
  assign drain      = is_frag && !input_end;
  assign finish     = packet_end && !drain;
  assign desc_load  = desc_valid && (!active || finish);
  assign desc_pop   = desc_load;

  // BEAT DECODE
  logic [5:0] beat_word;
  logic       header_only;
  logic       capture;
  logic       low_only;
  logic       fragment_start;

  assign beat_word      = {beat_index, 3'd0};
  assign header_only    = {beat_index, 3'd7} <= {1'b0, header_words};
  assign capture        = first_fragment && beat_word < {1'b0, header_words};
  assign low_only       = low_pending && !header_only;
  assign fragment_start = is_frag && beat_index == 3'd0;

  // FOLLOWING BEAT OF A FRAGMENTED PACKET
  // Crossing into the next fragment moves the read position by shift_step
  // words. A sum of 8 or more pops the head on the last beat, and a negative
  // sum means the next payload starts inside the low beat.
  logic signed [5:0] shift_sum;
  logic [2:0]        follow_index;
  logic [13:0]       follow_remaining;
  logic [2:0]        follow_last_word;  // last word of the beat when it ends the fragment
  logic              follow_last;
  logic              follow_first_fragment;
  logic              follow_last_fragment;
  logic [2:0]        follow_shift;
  logic              follow_low_pending;
  logic              follow_header_only;
  logic              follow_capture;
  logic              follow_low_only;
  logic              follow_reach;
  logic              follow_needs;
  logic              follow_pops;

  assign shift_sum = $signed({3'd0, shift}) + 6'(shift_step);

  always_comb begin
    if (beat_last) begin
      follow_index          = 3'd0;
      follow_remaining      = next_total;
      follow_last           = next_total <= 14'd64;
      follow_first_fragment = 1'b0;
      follow_last_fragment  = next_last;
      follow_shift          = shift_sum[2:0];
      follow_low_pending    = shift_sum < 0;
    end else begin
      follow_index          = beat_index == 3'd4 ? 3'd4 : beat_index + 3'd1;
      follow_remaining      = remaining - 14'd64;
      follow_last           = remaining <= 14'd128;
      follow_first_fragment = first_fragment;
      follow_last_fragment  = last_fragment;
      follow_shift          = shift;
      follow_low_pending    = low_pending && header_only;
    end

    follow_last_word   = 3'((follow_remaining[5:0] - 6'd1) >> 3);
    follow_header_only = {follow_index, 3'd7} <= {1'b0, header_words};
    follow_capture     = follow_first_fragment && {follow_index, 3'd0} < {1'b0, header_words};
    follow_low_only    = follow_low_pending && !follow_header_only;
    follow_reach       = {1'b0, follow_last_word} + {1'b0, follow_shift} >= 4'd7;

    if (follow_header_only) begin
      follow_needs = follow_capture;
      follow_pops  = follow_capture;
    end else if (follow_low_only) begin
      follow_needs = 1'b0;
      follow_pops  = 1'b0;
    end else if (!follow_last) begin
      follow_needs = 1'b1;
      follow_pops  = 1'b1;
    end else if (follow_last_fragment) begin
      follow_needs = follow_reach;
      follow_pops  = follow_reach;
    end else begin
      follow_needs = follow_reach;
      follow_pops  = shift_sum >= 6'sd8;
    end
  end

  // FIRST BEAT DERIVED FROM THE DESCRIPTOR
  logic [3:0] load_last_words;
  logic [2:0] load_header_end;
  logic [1:0] load_action;

  assign load_last_words = 4'((desc_frag_bytes[5:0] - 6'd1) >> 3) + 4'd1;
  assign load_header_end = desc_hdr_bytes[5:3] + 3'd1;
  assign load_action     = desc_action == REPORT && !rpt_slot_free ? DROP : desc_action;

  // PACKET AND BEAT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      action         <= PASS;
      header_words   <= '0;
      nh_word        <= '0;
      nh_in_base     <= 1'b0;
      frag_total     <= '0;
      frag_payload   <= '0;
      shift_step     <= '0;
      rest           <= '0;
      frag_offset    <= '0;
      ident          <= '0;
      mtu            <= '0;
      input_done     <= 1'b0;
      beat_index     <= '0;
      remaining      <= '0;
      beat_last      <= 1'b0;
      first_fragment <= 1'b0;
      last_fragment  <= 1'b0;
      shift          <= '0;
      low_pending    <= 1'b0;
      needs_head     <= 1'b0;
      pops_head      <= 1'b0;
      report_count   <= '0;
    end else if (desc_load) begin
      active         <= 1'b1;
      action         <= load_action;
      header_words   <= desc_hdr_bytes[7:3];
      nh_word        <= desc_nh_offset[7:3];
      nh_in_base     <= desc_nh_offset[2:0] != 3'd0;
      frag_total     <= desc_frag_bytes;
      frag_payload   <= desc_frag_bytes - 14'(desc_hdr_bytes) - 14'd8;
      shift_step     <= $signed({1'b0, load_last_words}) - $signed({2'b0, load_header_end});
      rest           <= desc_pkt_bytes - 17'(desc_frag_bytes) + 17'd8;
      frag_offset    <= '0;
      ident          <= desc_ident;
      mtu            <= desc_mtu;
      input_done     <= 1'b0;
      beat_index     <= '0;
      remaining      <= desc_frag_bytes;
      beat_last      <= 1'b0;
      first_fragment <= 1'b1;
      last_fragment  <= 1'b0;
      shift          <= desc_action == FRAG ? 3'd6 : 3'd7;
      low_pending    <= 1'b0;
      needs_head     <= 1'b1;
      pops_head      <= 1'b1;
      report_count   <= '0;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (pop && fifo_rd_last) begin
        input_done <= 1'b1;
      end
      if (go && !is_frag && report_count != REPORT_BEATS) begin
        report_count <= report_count + 5'd1;
      end
      if (packet_end && drain) begin
        action     <= DROP;
        needs_head <= 1'b1;
        pops_head  <= 1'b1;
      end else if (go && is_frag) begin
        beat_index     <= follow_index;
        remaining      <= follow_remaining;
        beat_last      <= follow_last;
        first_fragment <= follow_first_fragment;
        last_fragment  <= follow_last_fragment;
        shift          <= follow_shift;
        low_pending    <= follow_low_pending;
        needs_head     <= follow_needs;
        pops_head      <= follow_pops;
      end
      if (go && is_frag && beat_last && !last_fragment) begin
        rest        <= rest - 17'(frag_payload);
        frag_offset <= frag_offset + 13'(frag_payload[13:3]);
      end
    end
  end

  // NEXT FRAGMENT
  // rest changes only at a fragment boundary and every fragment but the last
  // is at least 17 beats long, so one cycle to settle these is always there.
  logic next_last_now;

  assign next_last_now = rest <= 17'(frag_payload);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_last  <= 1'b0;
      next_total <= '0;
    end else begin
      next_last  <= next_last_now;
      next_total <= next_last_now ? {6'd0, header_words, 3'd0} + 14'd8 + rest[13:0] : frag_total;
    end
  end

  // LOW BEAT
  logic [511:0] low;

  always_ff @(posedge clk) begin
    if (pop) begin
      low <= fifo_rd_data;
    end
  end

  // HEADER WINDOW
  // Words 0 to WINDOW_WORDS-1 hold the rewritten header. The next-header
  // byte that becomes 44 is byte 6 when U is 40 and else the first byte of
  // an extension header, which starts on a word at byte 40 or later. Bytes
  // 4 and 5 hold the payload length of the fragment in progress.
  logic [63:0] window [32];
  logic [13:0] payload_length;

  assign payload_length = remaining - 14'd40;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic segment_clk;

    frag_clock_gate u_gate (
      .clk         (clk),
      .enable      (go && is_frag && capture && beat_index == 3'(segment)),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : g_word
      localparam int WORD = 8 * segment + lane;

      if (WORD == 0) begin : g_first
        logic [47:0] stored;  // bytes 0..3, 6 and 7
        logic [13:0] length;

        always_ff @(posedge segment_clk) begin
          stored[31:0]  <= fifo_rd_data[31:0];
          stored[47:32] <= {fifo_rd_data[63:56], nh_in_base ? FRAGMENT_HEADER : fifo_rd_data[55:48]};
        end

        always_ff @(posedge clk) begin
          if (go && fragment_start) begin
            length <= payload_length;
          end
        end

        assign window[WORD] = {stored[47:32], length[7:0], 2'd0, length[13:8], stored[31:0]};
      end else if (WORD < 5) begin : g_base
        logic [63:0] stored;

        always_ff @(posedge segment_clk) begin
          stored <= fifo_rd_data[64*lane +: 64];
        end

        assign window[WORD] = stored;
      end else if (WORD < WINDOW_WORDS) begin : g_extension
        logic [63:0] stored;

        always_ff @(posedge segment_clk) begin
          stored[63:8] <= fifo_rd_data[64*lane + 8 +: 56];
          stored[7:0]  <= !nh_in_base && nh_word == 5'(WORD) ? FRAGMENT_HEADER : fifo_rd_data[64*lane +: 8];
        end

        assign window[WORD] = stored;
      end else begin : g_empty
        assign window[WORD] = '0;
      end
    end
  end

  for (genvar word = 8 * SEGMENTS; word < 32; word++) begin : g_unused
    assign window[word] = '0;
  end

  // ORIGINAL NEXT HEADER
  logic [1:0] nh_beat;
  logic [7:0] nh_byte;

  assign nh_beat = nh_in_base ? 2'd0 : nh_word[4:3];
  assign nh_byte = nh_in_base ? fifo_rd_data[55:48] : fifo_rd_data[64*nh_word[2:0] +: 8];

  always_ff @(posedge clk) begin
    if (go && is_frag && capture && beat_index[1:0] == nh_beat) begin
      original_nh <= nh_byte;
    end
  end

  // PAYLOAD EXTRACT
  logic [511:0]  high;
  logic [1023:0] pair;
  logic [511:0]  shifted;

  assign high = low_only ? low : fifo_rd_data;
  assign pair = {high, low};

  for (genvar lane = 0; lane < 8; lane++) begin : g_extract
    assign shifted[64*lane +: 64] = pair[64 * (lane + 1 + 32'(shift)) +: 64];
  end

  // MERGE MASKS
  logic [7:0] header_mask;
  logic [7:0] frag_header_mask;

  for (genvar lane = 0; lane < 8; lane++) begin : g_mask
    assign header_mask[lane]      = is_frag && beat_word + 6'(lane) < {1'b0, header_words};
    assign frag_header_mask[lane] = is_frag && beat_word + 6'(lane) == {1'b0, header_words};
  end

  // EXTRACT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      extract_valid <= 1'b0;
      extract_paid  <= 1'b0;
    end else if (go) begin
      extract_valid <= 1'b1;
      extract_paid  <= !(pops_head && input_done);
    end else if (retire) begin
      extract_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      extract_output           <= 1'b0;
      extract_report           <= 1'b0;
      extract_fragment         <= 1'b0;
      extract_first            <= 1'b0;
      extract_last             <= 1'b0;
      extract_bytes            <= '0;
      extract_lane             <= '0;
      extract_header_mask      <= '0;
      extract_frag_header_mask <= '0;
    end else if (go) begin
      extract_output           <= action == PASS || is_frag;
      extract_report           <= action == REPORT && report_count != REPORT_BEATS;
      extract_fragment         <= is_frag;
      extract_first            <= report_count == 5'd0;
      extract_last             <= is_frag ? beat_last : action == REPORT ? report_count == REPORT_BEATS - 5'd1 : fifo_rd_last;
      extract_bytes            <= is_frag ? (beat_last ? remaining[6:0] : 7'd64) : fifo_rd_bytes;
      extract_lane             <= beat_index[1:0];
      extract_header_mask      <= header_mask;
      extract_frag_header_mask <= frag_header_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      extract_data <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (go && fragment_start) begin
      extract_offset <= frag_offset;
      extract_more   <= !last_fragment;
      extract_ident  <= ident;
    end
  end

  // HEADER MERGE AND LANE MUX
  logic [63:0] fragment_header;

  assign fragment_header = {extract_ident[7:0], extract_ident[15:8], extract_ident[23:16], extract_ident[31:24],
                            extract_offset[4:0], 2'd0, extract_more, extract_offset[12:5], 8'd0, original_nh};

  for (genvar lane = 0; lane < 8; lane++) begin : g_merge
    logic [63:0] header_word;

    assign header_word = window[{extract_lane, 3'(lane)}];

    always_comb begin
      if (extract_header_mask[lane]) begin
        eg_data[64*lane +: 64] = header_word;
      end else if (extract_frag_header_mask[lane]) begin
        eg_data[64*lane +: 64] = fragment_header;
      end else begin
        eg_data[64*lane +: 64] = extract_data[64*lane +: 64];
      end
    end
  end

  for (genvar lane = 0; lane < 64; lane++) begin : g_keep
    assign eg_keep[lane] = 7'(lane) < extract_bytes;
  end

  assign eg_valid = extract_valid && extract_output;
  assign eg_last  = extract_last;

  // REPORT CAPTURE
  assign rpt_cap_valid = extract_valid && extract_report;
  assign rpt_cap_data  = extract_data;
  assign rpt_cap_first = extract_first;
  assign rpt_cap_last  = extract_last;
  assign rpt_cap_mtu   = mtu;

  // EVENTS
  assign work_step      = retire && extract_paid;
  assign frag_idle      = !active && !extract_valid;
  assign count_frag_out = retire && extract_output && extract_fragment && extract_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_drop_rpt_busy <= 1'b0;
    end else begin
      count_drop_rpt_busy <= desc_load && desc_action == REPORT && !rpt_slot_free;
    end
  end

endmodule
