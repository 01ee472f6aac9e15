// Ingress port register, first-beat capture, lane decode and admission of packets.
module frag_ingress #(
  parameter  int HDR_WINDOW_BYTES = 192,
  localparam int HDR_LANES        = HDR_WINDOW_BYTES / 8,
  localparam int LANE_BITS        = $clog2(HDR_LANES + 1)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // INGRESS STREAM
  input  logic                           s_axis_tvalid,
  output logic                           s_axis_tready,
  input  logic [511:0]                   s_axis_tdata,
  input  logic [63:0]                    s_axis_tkeep,
  input  logic                           s_axis_tlast,
  input  logic [9:0]                     s_axis_tuser,

  // FIFO WRITE
  output logic                           fifo_wr_valid,
  output logic [511:0]                   fifo_wr_data,
  output logic                           fifo_wr_last,
  output logic [6:0]                     fifo_wr_bytes,
  input  logic [6:0]                     fifo_free,

  // TABLE LOOKUP
  output logic                           lookup_valid,
  output logic [9:0]                     lookup_index,

  // FIRST BEAT
  output logic                           pkt_start,
  output logic                           pkt_runt,
  output logic [15:0]                    pkt_payload_len,
  output logic [3:0]                     pkt_first_type,

  // LANE DECODE
  output logic [2:0]                     lane_valid,
  output logic                           lane_final,
  output logic [HDR_LANES*4-1:0]         lane_type,
  output logic [HDR_LANES*LANE_BITS-1:0] lane_end,
  output logic [HDR_LANES-1:0]           lane_outside,
  output logic [HDR_LANES-1:0]           lane_over,

  // ADMISSION
  input  logic                           extra_valid,
  input  logic [9:0]                     extra_beats,
  input  logic                           work_step,
  input  logic                           frag_idle,

  // EVENTS
  output logic                           count_pkt_in
);

  localparam int FIRST_LANE = 5;  // first extension header at byte 40
  localparam int HDR_BEATS  = (HDR_WINDOW_BYTES + 63) / 64;

  localparam int TYPE_HOP   = 0;
  localparam int TYPE_DEST  = 1;
  localparam int TYPE_ROUTE = 2;
  localparam int TYPE_FRAG  = 3;

  // A packet of at most 1,280 bytes never exceeds the floored MTU.
  localparam logic [15:0] LONG_PAYLOAD = 16'd1240;

  // The units owed ahead of a first beat retire one per cycle before its
  // first output beat, so admitting it at 8 owed keeps the latency within
  // 8 + 2 = 10 cycles, and back-to-back packets through a pipeline of
  // latency 9 or less never owe more than 8, so they stream at full rate.
  localparam logic [9:0] OWED_LIMIT = 10'd8;

  function automatic logic [3:0] header_type(input logic [7:0] next_header);
    header_type             = '0;
    header_type[TYPE_HOP]   = next_header == 8'd0;
    header_type[TYPE_DEST]  = next_header == 8'd60;
    header_type[TYPE_ROUTE] = next_header == 8'd43;
    header_type[TYPE_FRAG]  = next_header == 8'd44;
  endfunction

  // PORT REGISTER
  // Every accepted beat goes to the FIFO in the next cycle, since tready
  // already reserved its row, so the port register needs no enable.
  logic         accept;
  logic         port_valid;
  logic [511:0] port_data;
  logic [63:0]  port_keep;
  logic         port_last;
  logic [9:0]   port_user;
  logic [1:0]   port_beat;   // beat of the packet, holds at 3
  logic [1:0]   next_beat;   // beat index of the next accepted beat
  logic         port_first;

  assign accept     = s_axis_tvalid && s_axis_tready;
  assign port_first = port_beat == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      next_beat  <= '0;
    end else begin
      port_valid <= accept;
      if (accept) begin
        next_beat <= s_axis_tlast ? 2'd0 : next_beat == 2'd3 ? 2'd3 : next_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_keep <= s_axis_tkeep;
    port_last <= s_axis_tlast;
    port_user <= s_axis_tuser;
    port_beat <= next_beat;
  end

  // FIFO WRITE
  // tkeep is contiguous from lane 0, so the byte count is decoded as a
  // thermometer code: bit j is set where the count lies in an odd block
  // of 2^j lanes.
  always_comb begin
    fifo_wr_bytes    = '0;
    fifo_wr_bytes[6] = port_keep[63];
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int block = 1; block < (64 >> bit_index); block += 2) begin
        if (port_keep[(block << bit_index) - 1] && !port_keep[((block + 1) << bit_index) - 1]) begin
          fifo_wr_bytes[bit_index] = 1'b1;
        end
      end
    end
  end

  assign fifo_wr_valid = port_valid;
  assign fifo_wr_data  = port_data;
  assign fifo_wr_last  = port_last;

  // FIRST BEAT
  assign pkt_start       = port_valid && port_first;
  assign pkt_runt        = port_last;
  assign pkt_payload_len = {port_data[39:32], port_data[47:40]};
  assign pkt_first_type  = header_type(port_data[55:48]);
  assign count_pkt_in    = pkt_start;

  // Only a packet that can be oversize reads the table.
  assign lookup_valid = pkt_start && !port_last && pkt_payload_len > LONG_PAYLOAD;
  assign lookup_index = port_user;

  // LANE DECODE
  // Each lane keeps the class of its next-header byte and the lane just
  // past the header that would start there, with its window flags. The
  // walker then needs a lane select only, and no adder, in its step.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else if (pkt_start) begin
      lane_valid <= 3'b001;
    end else if (port_valid && port_beat < 2'(HDR_BEATS)) begin
      lane_valid[port_beat] <= 1'b1;
    end
  end

  // The walker ends a walk whose next header lies in a beat that never came.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_final <= 1'b0;
    end else if (port_valid) begin
      lane_final <= port_last;
    end
  end

  for (genvar beat = 0; beat < HDR_BEATS; beat++) begin : g_beat
    logic beat_clk;

    frag_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_valid && port_beat == 2'(beat)),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    for (genvar slot = 0; slot < 8; slot++) begin : g_lane
      localparam int LANE = 8 * beat + slot;

      if (LANE >= FIRST_LANE && LANE < HDR_LANES) begin : g_decode
        logic [8:0]           header_end;
        logic [3:0]           type_q;
        logic [LANE_BITS-1:0] end_q;
        logic                 outside_q;  // next header starts at or past the window edge
        logic                 over_q;     // this header ends past the window edge

        assign header_end = 9'(LANE + 1) + 9'(port_data[64*slot + 8 +: 8]);

        always_ff @(posedge beat_clk) begin
          type_q    <= header_type(port_data[64*slot +: 8]);
          end_q     <= header_end[LANE_BITS-1:0];
          outside_q <= header_end >= 9'(HDR_LANES);
          over_q    <= header_end > 9'(HDR_LANES);
        end

        assign lane_type[4*LANE +: 4]                = type_q;
        assign lane_end[LANE_BITS*LANE +: LANE_BITS] = end_q;
        assign lane_outside[LANE]                    = outside_q;
        assign lane_over[LANE]                       = over_q;
      end
    end
  end

  for (genvar lane = 0; lane < HDR_LANES; lane++) begin : g_fixed
    if (lane < FIRST_LANE) begin : g_base
      assign lane_type[4*lane +: 4]                = '0;
      assign lane_end[LANE_BITS*lane +: LANE_BITS] = '0;
      assign lane_outside[lane]                    = 1'b0;
      assign lane_over[lane]                       = 1'b0;
    end
  end

  // OWED WORK
  logic [9:0] owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      owed <= owed + 10'(port_valid) + (extra_valid ? extra_beats : 10'd0) - 10'(work_step);
    end
  end

  // SHORT PACKET HOLD
  // A packet whose field gives more than 1,280 bytes but whose tlast comes
  // before the beats that the field gives makes the fragmenter send beats
  // that no input beat added to the owed count. Nothing is admitted behind
  // such a packet until the block has emptied, so the latency bound holds
  // for the packets after it, and its walk, table write-back and extra-beat
  // sum never overlap those of the next packet.
  logic [10:0] beat_count;       // beats of this packet taken before this cycle, holds at 2047
  logic        long_packet;
  logic [10:0] claimed_last;     // index of the last beat that the field gives
  logic        early_if_last;
  logic        short_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= s_axis_tlast ? 11'd0 : &beat_count ? beat_count : beat_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_start) begin
      long_packet  <= lookup_valid;
      claimed_last <= 11'((17'(pkt_payload_len) + 17'd39) >> 6);
    end
  end

  // A second beat taken while the first sits in the port register is always
  // early for a long packet, which has at least 21 beats. The registers
  // describe the packet of this beat only from its second beat on.
  assign early_if_last = pkt_start ? lookup_valid : beat_count != '0 && long_packet && beat_count < claimed_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      short_hold <= 1'b0;
    end else if (accept && s_axis_tlast && early_if_last) begin
      short_hold <= 1'b1;
    end else if (owed == '0 && frag_idle) begin
      short_hold <= 1'b0;
    end
  end

  // READY
  // The limit is checked by comparing the owed count with constants for
  // each case of the beat counted and the unit retired in this cycle, so no
  // adder lies on the way to tready. A first beat waits in the cycle that
  // adds extra beats. Both outcomes of this cycle's handshake are prepared
  // from registers, so the stream inputs only select between them.
  logic       within_limit_minus_one;
  logic       within_limit;
  logic       within_limit_plus_one;
  logic       owed_room_taken;
  logic       owed_room_idle;
  logic       fifo_room_taken;
  logic       fifo_room_idle;
  logic       next_first;
  logic       ready_next;

  assign within_limit_minus_one = port_valid ? owed < OWED_LIMIT - 10'd1 : owed < OWED_LIMIT;
  assign within_limit           = port_valid ? owed < OWED_LIMIT : owed <= OWED_LIMIT;
  assign within_limit_plus_one  = port_valid ? owed <= OWED_LIMIT : owed <= OWED_LIMIT + 10'd1;

  assign owed_room_taken = !extra_valid && !short_hold && (work_step ? within_limit : within_limit_minus_one);
  assign owed_room_idle  = !extra_valid && !short_hold && (work_step ? within_limit_plus_one : within_limit);
  assign fifo_room_taken = fifo_free > 7'(port_valid) + 7'd1;
  assign fifo_room_idle  = fifo_free > 7'(port_valid);

  assign next_first = accept ? s_axis_tlast : next_beat == 2'd0;

  always_comb begin
    if (accept) begin
      ready_next = fifo_room_taken && (!next_first || (owed_room_taken && !early_if_last));
    end else begin
      ready_next = fifo_room_idle && (!next_first || owed_room_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

endmodule
