package frag_model_pkg;

  // SIZES
  localparam int BEAT_BYTES = 64;
  localparam int IPV6_BYTES = 40;
  localparam int MIN_MTU = 1280;
  localparam int QUOTE_BYTES = 1232;
  localparam int REPORT_BYTES = 1280;
  localparam int WINDOW_BYTES = 192;    // HDR_WINDOW_BYTES as built
  localparam byte unsigned FILL_BYTE = 8'hA5;  // tdata outside tkeep, xor the lane

  // NEXT-HEADER VALUES
  localparam byte unsigned NH_HOP_BY_HOP = 8'd0;
  localparam byte unsigned NH_ROUTING = 8'd43;
  localparam byte unsigned NH_FRAGMENT = 8'd44;
  localparam byte unsigned NH_ICMPV6 = 8'd58;
  localparam byte unsigned NH_DEST_OPTIONS = 8'd60;

  // COUNTERS
  typedef enum int {
    PKT_IN,
    PKT_PASS,
    PKT_FRAG,
    FRAG_OUT,
    RPT_SENT,
    DROP_CHAIN,
    DROP_FRAG_HDR,
    DROP_RPT_BUSY,
    DROP_RUNT,
    COUNTER_COUNT
  } counter_t;

  typedef enum int {
    ACTION_PASS,
    ACTION_FRAG,
    ACTION_REPORT,
    ACTION_DROP
  } action_t;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    bit policy;                          // 1 = report
    int unsigned mtu;                    // 14 bits as written
    int unsigned ident;                  // next fragment identifier
  } table_entry_t;

  typedef struct {
    byte unsigned hop_limit;
    byte unsigned source[16];
  } report_config_t;

  typedef struct {
    int unfrag_bytes;
    int nh_offset;
    bit bad_chain;
    bit overrun;
    bit fragment_header;
    int last_byte;                       // highest byte offset the walk reads
  } walk_t;

  // A byte that is not specified may leave with any value, X included.
  class frag_frame;
    byte_queue_t data;
    bit unspecified[$];

    function void add(byte unsigned value, bit not_specified = 0);
      data.push_back(value);
      unspecified.push_back(not_specified);
    endfunction

    function void mark_unspecified(int index);
      unspecified[index] = 1;
    endfunction

    function bit specified(int index);
      return !unspecified[index];
    endfunction
  endclass

  class frag_result;
    action_t action;
    counter_t drop_counter;
    bit oversize;
    walk_t walk;
    int mtu;                             // after the 1,280 floor
    int frag_bytes;
    int unsigned ident;
    bit ident_used;
    frag_frame frames[$];                // egress packets, or the one report
    int counts[COUNTER_COUNT];
  endclass

  // TABLE FIELDS

  function automatic int effective_mtu(int unsigned mtu);
    if (mtu < MIN_MTU)
      return MIN_MTU;
    return int'(mtu);
  endfunction

  function automatic int payload_length(byte_queue_t data);
    return int'({data[4], data[5]});
  endfunction

  // BYTES SENT

  function automatic byte unsigned fill_byte(int lane);
    return FILL_BYTE ^ byte'(lane);
  endfunction

  // The walker reads whole beats, so the last beat is completed with what tdata holds outside tkeep.
  function automatic byte_queue_t sent_beats(byte_queue_t data);
    byte_queue_t beats;
    beats = data;
    while (beats.size() % BEAT_BYTES != 0)
      beats.push_back(fill_byte(beats.size() % BEAT_BYTES));
    return beats;
  endfunction

  function automatic byte unsigned packet_byte(byte_queue_t data, int index);
    if (index < data.size())
      return data[index];
    return 8'h00;
  endfunction

  // EXTENSION-CHAIN WALK

  function automatic walk_t walk_chain(byte_queue_t data, int window);
    walk_t walk;
    byte unsigned next;
    int offset;
    int size;
    bit first;
    bit pending_options;

    walk.unfrag_bytes = IPV6_BYTES;
    walk.nh_offset = 6;
    walk.bad_chain = 0;
    walk.overrun = 0;
    walk.fragment_header = 0;
    walk.last_byte = 6;
    next = data[6];
    offset = IPV6_BYTES;
    first = 1;
    pending_options = 0;

    for (int step = 0; step < 4; step++) begin
      if (next == NH_FRAGMENT) begin
        walk.fragment_header = 1;
        return walk;
      end

      if (next == NH_HOP_BY_HOP && !first) begin
        walk.bad_chain = 1;
        return walk;
      end

      if (next == NH_DEST_OPTIONS && pending_options)
        return walk;

      if (next != NH_HOP_BY_HOP && next != NH_DEST_OPTIONS && next != NH_ROUTING)
        return walk;

      // The header's own next-header and length bytes must lie in the window.
      if (offset + 8 > window) begin
        walk.overrun = 1;
        return walk;
      end

      // A header in a beat that never came breaks the chain.
      if (offset >= data.size()) begin
        walk.bad_chain = 1;
        return walk;
      end
      walk.last_byte = offset + 1;
      size = (int'(data[offset + 1]) + 1) * 8;

      if (next == NH_DEST_OPTIONS) begin
        pending_options = 1;
      end else begin
        walk.unfrag_bytes = offset + size;
        walk.nh_offset = offset;
        if (walk.unfrag_bytes > window) begin
          walk.overrun = 1;
          return walk;
        end

        // The walk ends at a routing header, but its own next-header byte is still read.
        if (next == NH_ROUTING) begin
          walk.fragment_header = data[offset] == NH_FRAGMENT;
          return walk;
        end
      end

      next = data[offset];
      offset += size;
      first = 0;
    end
    return walk;
  endfunction

  // FRAGMENTS

  // Every byte taken from packet offset data.size() or later is not specified.
  function automatic frag_frame build_fragment(byte_queue_t data, int unfrag_bytes, int nh_offset,
                                               int first_byte, int payload_bytes, int unsigned ident,
                                               bit more);
    frag_frame frame;
    int total;
    int offset_units;

    frame = new();
    total = unfrag_bytes + 8 + payload_bytes;
    offset_units = (first_byte - unfrag_bytes) / 8;

    for (int i = 0; i < unfrag_bytes; i++)
      frame.add(packet_byte(data, i), i >= data.size());
    frame.data[4] = byte'((total - IPV6_BYTES) >> 8);
    frame.data[5] = byte'(total - IPV6_BYTES);
    frame.data[nh_offset] = NH_FRAGMENT;
    frame.unspecified[nh_offset] = 0;

    frame.add(packet_byte(data, nh_offset), nh_offset >= data.size());
    frame.add(8'h00);
    frame.add(byte'(offset_units >> 5));
    frame.add(byte'(((offset_units & 31) << 3) | int'(more)));
    frame.add(ident[31:24]);
    frame.add(ident[23:16]);
    frame.add(ident[15:8]);
    frame.add(ident[7:0]);

    for (int i = first_byte; i < first_byte + payload_bytes; i++)
      frame.add(packet_byte(data, i), i >= data.size());
    return frame;
  endfunction

  // ICMPV6 CHECKSUM

  function automatic bit [15:0] icmpv6_checksum(byte_queue_t frame);
    longint unsigned sum;
    int length;

    sum = 0;
    length = frame.size() - IPV6_BYTES;
    for (int i = 8; i < IPV6_BYTES; i += 2)
      sum += {frame[i], frame[i + 1]};
    sum += length >> 16;
    sum += length & 16'hFFFF;
    sum += NH_ICMPV6;
    for (int i = IPV6_BYTES; i < frame.size(); i += 2) begin
      if (i == IPV6_BYTES + 2)
        continue;
      if (i + 1 < frame.size())
        sum += {frame[i], frame[i + 1]};
      else
        sum += {frame[i], 8'h00};
    end
    while (sum >> 16 != 0)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  // PACKET TOO BIG

  // A quote byte past the bytes sent is not specified, and so is the checksum that covers it.
  function automatic frag_frame build_report(byte_queue_t data, int mtu, report_config_t settings);
    frag_frame frame;
    bit [15:0] checksum;
    int unsigned mtu_word;

    frame = new();
    mtu_word = mtu;
    frame.add(8'h60);
    frame.add(8'h00);
    frame.add(8'h00);
    frame.add(8'h00);
    frame.add(byte'((REPORT_BYTES - IPV6_BYTES) >> 8));
    frame.add(byte'(REPORT_BYTES - IPV6_BYTES));
    frame.add(NH_ICMPV6);
    frame.add(settings.hop_limit);
    for (int i = 0; i < 16; i++)
      frame.add(settings.source[i]);
    for (int i = 8; i < 24; i++)
      frame.add(packet_byte(data, i), i >= data.size());

    frame.add(8'd2);
    frame.add(8'd0);
    frame.add(8'h00);
    frame.add(8'h00);
    frame.add(mtu_word[31:24]);
    frame.add(mtu_word[23:16]);
    frame.add(mtu_word[15:8]);
    frame.add(mtu_word[7:0]);
    for (int i = 0; i < QUOTE_BYTES; i++)
      frame.add(packet_byte(data, i), i >= data.size());

    checksum = icmpv6_checksum(frame.data);
    frame.data[42] = checksum[15:8];
    frame.data[43] = checksum[7:0];
    if (data.size() < QUOTE_BYTES) begin
      frame.mark_unspecified(42);
      frame.mark_unspecified(43);
    end
    return frame;
  endfunction

  // PACKET DECISION

  function automatic frag_result process_packet(byte_queue_t data, table_entry_t entry,
                                                report_config_t settings, int window);
    frag_result result;
    frag_frame frame;
    int packet_bytes;
    int fragment_payload;
    int fragmentable;
    int count;
    int first_byte;
    int payload_bytes;

    result = new();
    foreach (result.counts[i])
      result.counts[i] = 0;
    result.counts[PKT_IN] = 1;
    result.ident = entry.ident;
    result.ident_used = 0;
    result.mtu = effective_mtu(entry.mtu);
    result.frag_bytes = (result.mtu / 8) * 8;
    result.walk = walk_chain('{8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd59}, 0);

    // One beat is a runt whatever its header says.
    if (data.size() <= BEAT_BYTES) begin
      result.action = ACTION_DROP;
      result.drop_counter = DROP_RUNT;
      result.counts[DROP_RUNT] = 1;
      return result;
    end

    // The field decides, even where the beats sent disagree with it.
    packet_bytes = IPV6_BYTES + payload_length(data);
    result.oversize = packet_bytes > result.mtu;
    if (!result.oversize) begin
      result.action = ACTION_PASS;
      result.counts[PKT_PASS] = 1;
      frame = new();
      foreach (data[i])
        frame.add(data[i]);
      result.frames.push_back(frame);
      return result;
    end

    if (entry.policy) begin
      result.action = ACTION_REPORT;
      result.counts[RPT_SENT] = 1;
      result.frames.push_back(build_report(data, result.mtu, settings));
      return result;
    end

    // Every oversize packet on a fragmenting tunnel takes an identifier, also one the walk drops.
    result.ident_used = 1;
    result.walk = walk_chain(sent_beats(data), window);
    if (result.walk.fragment_header) begin
      result.action = ACTION_DROP;
      result.drop_counter = DROP_FRAG_HDR;
      result.counts[DROP_FRAG_HDR] = 1;
      return result;
    end
    if (result.walk.bad_chain || result.walk.overrun) begin
      result.action = ACTION_DROP;
      result.drop_counter = DROP_CHAIN;
      result.counts[DROP_CHAIN] = 1;
      return result;
    end

    result.action = ACTION_FRAG;
    result.counts[PKT_FRAG] = 1;
    fragment_payload = result.frag_bytes - result.walk.unfrag_bytes - 8;
    fragmentable = packet_bytes - result.walk.unfrag_bytes;
    count = (fragmentable + fragment_payload - 1) / fragment_payload;
    for (int k = 0; k < count; k++) begin
      first_byte = result.walk.unfrag_bytes + k * fragment_payload;
      payload_bytes = (k < count - 1) ? fragment_payload : fragmentable - (count - 1) * fragment_payload;
      result.frames.push_back(build_fragment(data, result.walk.unfrag_bytes, result.walk.nh_offset,
                                             first_byte, payload_bytes, entry.ident, k < count - 1));
    end
    result.counts[FRAG_OUT] = count;
    return result;
  endfunction

endpackage
