// Extension-chain walker that finds the unfragmentable part, one header per cycle.
module frag_walker #(
  parameter  int HDR_WINDOW_BYTES = 192,
  localparam int HDR_LANES        = HDR_WINDOW_BYTES / 8,
  localparam int LANE_BITS        = $clog2(HDR_LANES + 1)
) (
  input  logic                           clk,
  input  logic                           rst,

  // PACKET AND LANES
  input  logic                           pkt_start,
  input  logic [3:0]                     pkt_first_type,
  input  logic [2:0]                     lane_valid,
  input  logic                           lane_final,
  input  logic [HDR_LANES*4-1:0]         lane_type,
  input  logic [HDR_LANES*LANE_BITS-1:0] lane_end,
  input  logic [HDR_LANES-1:0]           lane_outside,
  input  logic [HDR_LANES-1:0]           lane_over,

  // RESULT
  output logic                           walk_done,
  output logic [7:0]                     walk_hdr_bytes,
  output logic [7:0]                     walk_nh_offset,
  output logic                           walk_bad_chain,
  output logic                           walk_frag_header
);

  localparam logic [LANE_BITS-1:0] FIRST_LANE = LANE_BITS'(5);

  localparam int TYPE_HOP   = 0;
  localparam int TYPE_DEST  = 1;
  localparam int TYPE_ROUTE = 2;
  localparam int TYPE_FRAG  = 3;

  // WALK STATE
  logic                 active;
  logic [LANE_BITS-1:0] lane;           // header under examination
  logic [3:0]           header_type;    // its class, one-hot or zero
  logic                 outside;        // it starts at or past the window edge
  logic                 first;          // it follows the IPv6 header
  logic                 tentative;      // a destination-options header was passed
  logic [LANE_BITS-1:0] unfrag_lanes;   // U / 8
  logic [LANE_BITS-1:0] last_lane;      // last header counted in U
  logic                 committed;      // U goes past the IPv6 header
  logic                 bad_chain;
  logic                 frag_header;

  // LANE SELECT
  // Lane ends and window flags come precomputed from the decode, so a step
  // is this select and no adder.
  logic [3:0]           select_type;
  logic [LANE_BITS-1:0] select_end;
  logic                 select_outside;
  logic                 select_over;
  logic                 select_ready;
  logic [3:0]           beat_valid;
  logic [1:0]           lane_beat;

  assign beat_valid = {1'b0, lane_valid};
  assign lane_beat  = 2'(lane >> 3);

  always_comb begin
    select_type    = '0;
    select_end     = '0;
    select_outside = 1'b0;
    select_over    = 1'b0;
    for (int index = 0; index < HDR_LANES; index++) begin
      if (lane == LANE_BITS'(index)) begin
        select_type    = lane_type[4*index +: 4];
        select_end     = lane_end[LANE_BITS*index +: LANE_BITS];
        select_outside = lane_outside[index];
        select_over    = lane_over[index];
      end
    end
    select_ready = beat_valid[lane_beat];
  end

  // STEP
  // A header needs its lane when it can extend the walk: hop-by-hop in
  // first position, the first destination-options header, or routing.
  logic needs_lane;
  logic counted;

  assign needs_lane = (header_type[TYPE_HOP] && first) || (header_type[TYPE_DEST] && !tentative) || header_type[TYPE_ROUTE];
  assign counted    = header_type[TYPE_HOP] || header_type[TYPE_ROUTE];

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      walk_done   <= 1'b0;
      bad_chain   <= 1'b0;
      frag_header <= 1'b0;
    end else if (pkt_start) begin
      active      <= 1'b1;
      walk_done   <= 1'b0;
      bad_chain   <= 1'b0;
      frag_header <= 1'b0;
    end else if (active) begin
      if (header_type[TYPE_FRAG]) begin
        frag_header <= 1'b1;
        walk_done   <= 1'b1;
        active      <= 1'b0;
      end else if ((header_type[TYPE_HOP] && !first) || (needs_lane && outside)) begin
        bad_chain <= 1'b1;
        walk_done <= 1'b1;
        active    <= 1'b0;
      end else if (!needs_lane) begin
        walk_done <= 1'b1;
        active    <= 1'b0;
      end else if (!select_ready && lane_final) begin
        bad_chain <= 1'b1;
        walk_done <= 1'b1;
        active    <= 1'b0;
      end else if (select_ready && counted && (select_over || header_type[TYPE_ROUTE])) begin
        bad_chain   <= select_over;
        frag_header <= !select_over && select_type[TYPE_FRAG];
        walk_done   <= 1'b1;
        active      <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_start) begin
      lane         <= FIRST_LANE;
      header_type  <= pkt_first_type;
      outside      <= 1'b0;
      first        <= 1'b1;
      tentative    <= 1'b0;
      unfrag_lanes <= FIRST_LANE;
      last_lane    <= FIRST_LANE;
      committed    <= 1'b0;
    end else if (active && needs_lane && !outside && select_ready) begin
      lane        <= select_end;
      header_type <= select_type;
      outside     <= select_outside;
      first       <= 1'b0;
      if (header_type[TYPE_DEST]) begin
        tentative <= 1'b1;
      end
      if (counted) begin
        unfrag_lanes <= select_end;
        last_lane    <= lane;
        committed    <= 1'b1;
      end
    end
  end

  // RESULT
  assign walk_hdr_bytes   = 8'({unfrag_lanes, 3'd0});
  assign walk_nh_offset   = committed ? 8'({last_lane, 3'd0}) : 8'd6;
  assign walk_bad_chain   = bad_chain;
  assign walk_frag_header = frag_header;

endmodule
