package frag_tb_pkg;
  import frag_model_pkg::*;

  // RANDOM NUMBERS

  // The bench keeps its own generator, so a run repeats exactly in every simulator and gate run.
  class frag_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // PACKETS

  class frag_input;
    int number;
    int tunnel;
    byte_queue_t data;
    int gaps[$];                         // idle cycles before each beat
    longint not_before;                  // earliest edge for the first handshake
    longint first_edge;
    longint last_edge;
    longint done_edge;                   // last output handshake on m_axis
    int walk_beat;                       // last beat the walk reads, for a fragmented packet
    bit walk_delayed;                    // a bench gap came before that beat
    bit length_error;                    // payload length field disagrees with the beats sent

    function int beats();
      return (data.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction
  endclass

  // One input packet's expected outcome; two choices when a table write or a reset races its lookup.
  class frag_expect;
    frag_input packet;
    frag_result choices[$];
    int unsigned ident_after[$];
    bit table_race;                      // choices differ in the table entry, so its identifier waits
    int chosen;
    int next_frame;
    longint first_out_edge;
    longint done_edge;
  endclass

  class axil_request;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    longint start_edge;                  // earliest edge at which valid is sampled
    bit [1:0] resp;
    bit [31:0] read_data;
    bit accepted;
    bit done;
    bit lost;                            // response cut by a cfg reset
    longint accept_edge;
    longint done_edge;
  endclass

  // Extension headers as type and size lists, then the upper-layer type.
  function automatic byte_queue_t build_packet(frag_random rng, int total_bytes, byte unsigned types[$],
                                               int sizes[$], byte unsigned upper);
    byte_queue_t data;
    int offset;
    byte unsigned next;

    for (int i = 0; i < total_bytes; i++)
      data.push_back(byte'(rng.next()));
    data[0] = 8'h60 | (data[0] & 8'h0F);
    data[4] = byte'((total_bytes - IPV6_BYTES) >> 8);
    data[5] = byte'(total_bytes - IPV6_BYTES);
    data[6] = (types.size() > 0) ? types[0] : upper;

    offset = IPV6_BYTES;
    foreach (types[i]) begin
      next = (i + 1 < types.size()) ? types[i + 1] : upper;
      if (offset + 1 < total_bytes) begin
        data[offset] = next;
        data[offset + 1] = byte'(sizes[i] / 8 - 1);
      end
      offset += sizes[i];
    end
    return data;
  endfunction

  function automatic byte_queue_t plain_packet(frag_random rng, int total_bytes, byte unsigned upper = 8'd6);
    byte unsigned types[$];
    int sizes[$];
    return build_packet(rng, total_bytes, types, sizes, upper);
  endfunction

  // One's complement sum over the received Packet Too Big, pseudo-header included; a good one sums to FFFF.
  function automatic bit report_checksum_good(byte_queue_t frame, output bit [15:0] total);
    int unsigned high;
    int unsigned low;
    int unsigned sum;
    int length;

    high = 0;
    low = 0;
    length = frame.size() - IPV6_BYTES;
    for (int i = 8; i < frame.size(); i++) begin
      if (i % 2 == 0)
        high += frame[i];
      else
        low += frame[i];
    end
    sum = (high << 8) + low + 58 + (length & 16'hFFFF) + (length >> 16);
    while (sum > 16'hFFFF)
      sum = (sum & 16'hFFFF) + (sum >> 16);
    total = sum[15:0];
    return sum == 16'hFFFF;
  endfunction

  function automatic string expected_bytes(frag_frame frame, int first, int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < frame.data.size(); i++)
      text = {text, frame.specified(i) ? $sformatf("%02x", frame.data[i]) : "--"};
    return text;
  endfunction

  function automatic string seen_bytes(byte_queue_t data, bit unknown[$], int first, int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, unknown[i] ? "xx" : $sformatf("%02x", data[i])};
    return text;
  endfunction

endpackage
