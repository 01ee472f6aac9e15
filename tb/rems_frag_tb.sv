module rems_frag_tb #(
  parameter int HDR_WINDOW_BYTES = frag_model_pkg::WINDOW_BYTES
);
  timeunit 1ns;
  timeprecision 1ps;

  import frag_model_pkg::*;
  import frag_tb_pkg::*;

  // LIMITS
  localparam int RESET_CYCLES = 16;     // the specification's minimum, in core_clk cycles
  localparam int CORE_GRACE = 4;        // reset pin to quiet port: two synchronizer flops and a port register
  localparam int CFG_GRACE = 8;         // the same in core edges, four cfg_clk edges
  localparam int LATENCY_BOUND = 10;
  localparam int ERROR_LIMIT = 30;

  // REGISTER MAP
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_HOP_LIMIT = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_SRC0 = 8'h10;
  localparam bit [7:0] REG_TBL_INDEX = 8'h20;
  localparam bit [7:0] REG_TBL_ID = 8'h24;
  localparam bit [7:0] REG_TBL_CFG = 8'h28;
  localparam bit [7:0] REG_COUNTERS = 8'h40;
  localparam bit [31:0] ID_VALUE = 32'h4652_4147;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // PORTS
  logic         core_clk;
  logic         cfg_clk;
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

  // Only the window sweep sets the design's parameter. The sign-off bench runs the design as built.
`ifdef WINDOW_SWEEP
  rems_frag #(
    .HDR_WINDOW_BYTES (HDR_WINDOW_BYTES)
  ) dut (
`else
  rems_frag dut (
`endif
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .rpt_axis_tvalid (rpt_axis_tvalid),
    .rpt_axis_tready (rpt_axis_tready),
    .rpt_axis_tdata  (rpt_axis_tdata),
    .rpt_axis_tkeep  (rpt_axis_tkeep),
    .rpt_axis_tlast  (rpt_axis_tlast),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awprot   (s_axil_awprot),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arprot   (s_axil_arprot),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp)
  );

  // RUN STATE
  string test_name;
  int seed;
  int errors;
  longint edge_count;
  longint watchdog_edges;
  longint progress_edge;                 // last handshake on any stream
  bit judging;                           // outputs are judged once the first reset has acted
  frag_random stimulus_random;
  frag_random ready_random;
  frag_random axil_random;

  // Every check reports through here; the last line of the run decides.
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL: edge %0d: %s", edge_count, message);
  endfunction

  // CLOCKS
  // cfg_clk toggles on every core_clk rising edge in the same process, so both rise in the same step.
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    edge_count = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      edge_count = edge_count + 1;
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  function automatic bit cfg_edge(longint index);
    return index % 2 == 1;
  endfunction

  // RESET WINDOWS
  // Edges at which each reset pin is sampled low; the pins change at falling edges of core_clk.
  longint core_low_first;
  longint core_low_last;
  longint cfg_low_first;
  longint cfg_low_last;

  function automatic bit core_quiet_due();
    return edge_count >= core_low_first + CORE_GRACE && edge_count <= core_low_last;
  endfunction

  function automatic bit core_window();
    return edge_count >= core_low_first && edge_count <= core_low_last;
  endfunction

  function automatic bit cfg_quiet_due();
    return edge_count >= cfg_low_first + CFG_GRACE && edge_count <= cfg_low_last;
  endfunction

  function automatic bit cfg_window();
    return edge_count >= cfg_low_first && edge_count <= cfg_low_last;
  endfunction

  // MODEL STATE
  typedef struct {
    bit ident_write;
    bit [31:0] value;
    bit raced;
  } table_write_t;

  table_entry_t table_model[int];
  table_write_t table_pending[int];
  frag_expect unresolved[int];
  longint ident_taken_edge[int];         // last edge a packet of the tunnel took an identifier
  bit ident_seen[longint];
  report_config_t report_config;
  report_config_t report_config_alt;
  longint report_alt_first;
  longint report_alt_last;
  int counts_expected[COUNTER_COUNT];
  bit [31:0] counts_read[COUNTER_COUNT];

  // FIGURES
  int max_latency;
  int latency_samples;
  int max_frag_cycles;
  int frag_samples;
  bit backpressure_used;
  bit latency_enforced;

  // STREAM STATE
  frag_input ingress_queue[$];
  frag_input ingress_current;
  bit ingress_busy;
  int ingress_beat;
  int ingress_gap;
  bit ingress_pause;
  int packet_number;

  frag_expect egress_expect[$];
  frag_expect report_expect[$];
  byte_queue_t egress_bytes;
  byte_queue_t report_bytes;
  bit egress_unknown[$];                 // X or Z in the byte as received
  bit report_unknown[$];
  int egress_beats;
  int report_beats;
  bit egress_stalled;
  bit report_stalled;
  logic [576:0] egress_held;
  logic [576:0] report_held;
  longint report_done_edges[$];
  int reports_delivered;
  int reports_skipped;

  int m_ready_percent;
  int rpt_ready_percent;
  bit rpt_hold;

  // DECISIONS
  function automatic table_entry_t written_entry(table_entry_t entry, table_write_t write);
    table_entry_t result;
    result = entry;
    if (write.ident_write) begin
      result.ident = write.value;
    end else begin
      result.policy = write.value[16];
      result.mtu = write.value[13:0];
    end
    return result;
  endfunction

  function automatic void resolve(frag_expect item, int choice);
    frag_result result;
    int tunnel;
    result = item.choices[choice];
    item.chosen = choice;
    tunnel = item.packet.tunnel;
    foreach (result.counts[i])
      if (i != PKT_IN && i != RPT_SENT)
        counts_expected[i] += result.counts[i];
    if (item.table_race) begin
      table_model[tunnel].ident = item.ident_after[choice];
      if (unresolved.exists(tunnel) && unresolved[tunnel] == item)
        unresolved.delete(tunnel);
    end
  endfunction

  function automatic void accept_packet(frag_input packet);
    frag_expect item;
    frag_result result;
    table_entry_t entry;
    table_write_t write;
    int tunnel;

    tunnel = packet.tunnel;
    counts_expected[PKT_IN]++;
    item = new();
    item.packet = packet;
    item.table_race = 0;
    item.chosen = -1;
    item.next_frame = 0;
    if (!table_model.exists(tunnel)) begin
      fail($sformatf("bench: packet %0d uses tunnel %0d, which was never written", packet.number, tunnel));
      return;
    end
    if (unresolved.exists(tunnel))
      fail($sformatf("bench: packet %0d looks up tunnel %0d before an earlier racing lookup is resolved",
                     packet.number, tunnel));

    entry = table_model[tunnel];
    result = process_packet(packet.data, entry, report_config, HDR_WINDOW_BYTES);
    item.choices.push_back(result);
    item.ident_after.push_back(entry.ident + int'(result.ident_used));

    // A table write between request and response may or may not be seen by this lookup.
    if (table_pending.exists(tunnel)) begin
      write = table_pending[tunnel];
      if (write.raced)
        fail($sformatf("bench: a second packet (%0d) races the same table write", packet.number));
      table_pending[tunnel].raced = 1;
      item.table_race = 1;
      if (write.ident_write)
        item.ident_after[0] = write.value;
      result = process_packet(packet.data, written_entry(entry, write), report_config, HDR_WINDOW_BYTES);
      item.choices.push_back(result);
      item.ident_after.push_back(written_entry(entry, write).ident + int'(result.ident_used));
    end else if (edge_count >= report_alt_first && edge_count <= report_alt_last &&
                 result.action == ACTION_REPORT) begin
      result = process_packet(packet.data, entry, report_config_alt, HDR_WINDOW_BYTES);
      item.choices.push_back(result);
      item.ident_after.push_back(entry.ident);
    end

    foreach (item.choices[i])
      if (item.choices[i].action != item.choices[0].action)
        fail($sformatf("bench: the racing write changes the action of packet %0d", packet.number));

    result = item.choices[0];
    if (result.ident_used)
      ident_taken_edge[tunnel] = edge_count;
    packet.walk_beat = (result.action == ACTION_FRAG) ? result.walk.last_byte / BEAT_BYTES : 0;
    if (item.table_race) begin
      unresolved[tunnel] = item;
    end else begin
      table_model[tunnel].ident = item.ident_after[0];
      if (item.choices.size() == 1)
        resolve(item, 0);
    end

    case (result.action)
      ACTION_PASS, ACTION_FRAG: egress_expect.push_back(item);
      ACTION_REPORT: report_expect.push_back(item);
      default: begin
        if (item.chosen < 0)
          resolve(item, 0);
      end
    endcase
  endfunction

  // COMPARISON
  function automatic string action_name(action_t action);
    case (action)
      ACTION_PASS: return "pass";
      ACTION_FRAG: return "fragmented";
      ACTION_REPORT: return "reported";
      default: return "dropped";
    endcase
  endfunction

  function automatic string packet_text(frag_expect item);
    string size_text;
    size_text = $sformatf("%0d bytes", item.packet.data.size());
    if (item.packet.length_error)
      size_text = $sformatf("%0d bytes sent, field %0d", item.packet.data.size(),
                            IPV6_BYTES + payload_length(item.packet.data));
    return $sformatf("packet %0d (tunnel %0d, %s, %s)", item.packet.number, item.packet.tunnel, size_text,
                     action_name(item.choices[0].action));
  endfunction

  // Bytes that the model leaves unspecified are skipped, whatever arrived there.
  function automatic string difference(frag_frame expected, byte_queue_t seen, bit unknown[$]);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int i = 0; i < expected.data.size() && i < seen.size(); i++) begin
      if (expected.specified(i) && (unknown[i] || expected.data[i] != seen[i])) begin
        if (first < 0)
          first = i;
        count++;
      end
    end
    if (first < 0 && expected.data.size() == seen.size())
      return "";
    if (first < 0)
      return $sformatf("length expected %0d seen %0d", expected.data.size(), seen.size());
    return $sformatf("byte %0d (beat %0d lane %0d) expected %s seen %s, %0d bytes differ, length expected %0d seen %0d",
                     first, first / BEAT_BYTES, first % BEAT_BYTES, expected_bytes(expected, first, 8),
                     seen_bytes(seen, unknown, first, 8), count, expected.data.size(), seen.size());
  endfunction

  function automatic void check_keep(string port, logic [63:0] keep, logic last);
    int count;
    count = 0;
    while (count < 64 && keep[count])
      count++;
    if (!last && keep != '1)
      fail($sformatf("%s: tkeep %h on a beat without tlast", port, keep));
    if (last && (count == 0 || (count < 64 && (keep >> count) != 0)))
      fail($sformatf("%s: tkeep %h on the last beat is not contiguous from lane 0", port, keep));
  endfunction

  // EGRESS SCOREBOARD
  function automatic bit first_frame_matches(frag_expect item, output int choice);
    foreach (item.choices[i])
      if (difference(item.choices[i].frames[0], egress_bytes, egress_unknown) == "") begin
        choice = i;
        return 1;
      end
    choice = 0;
    return 0;
  endfunction

  function automatic void egress_frame_done();
    frag_expect item;
    frag_result result;
    string text;
    int choice;
    int unfrag;
    longint key;
    int unsigned ident;

    if (egress_expect.size() == 0) begin
      fail($sformatf("m_axis: packet of %0d bytes with none expected", egress_bytes.size()));
      return;
    end
    // A packet that left nothing is reported once, and matching goes on with the next ones.
    if (egress_expect[0].next_frame == 0 && !first_frame_matches(egress_expect[0], choice)) begin
      for (int j = 1; j < egress_expect.size() && j < 5; j++) begin
        if (egress_expect[j].next_frame == 0 && first_frame_matches(egress_expect[j], choice)) begin
          for (int k = 0; k < j; k++) begin
            item = egress_expect.pop_front();
            fail($sformatf("m_axis: no output for %s", packet_text(item)));
            if (item.chosen < 0)
              resolve(item, 0);
          end
          break;
        end
      end
    end
    item = egress_expect[0];
    if (item.chosen < 0) begin
      void'(first_frame_matches(item, choice));
      resolve(item, choice);
    end
    result = item.choices[item.chosen];
    text = difference(result.frames[item.next_frame], egress_bytes, egress_unknown);
    if (text != "")
      fail($sformatf("m_axis: %s, output %0d of %0d: %s", packet_text(item), item.next_frame + 1,
                     result.frames.size(), text));

    if (result.action == ACTION_FRAG && item.next_frame == 0) begin
      unfrag = result.walk.unfrag_bytes;
      if (egress_bytes.size() >= unfrag + 8) begin
        ident = {egress_bytes[unfrag + 4], egress_bytes[unfrag + 5], egress_bytes[unfrag + 6], egress_bytes[unfrag + 7]};
        key = (longint'(item.packet.tunnel) << 32) | longint'(ident);
        if (ident_seen.exists(key))
          fail($sformatf("m_axis: %s repeats identifier %0d of tunnel %0d", packet_text(item), ident,
                         item.packet.tunnel));
        ident_seen[key] = 1;
      end
    end

    item.next_frame++;
    if (item.next_frame == result.frames.size()) begin
      item.done_edge = edge_count;
      item.packet.done_edge = edge_count;
      if (result.action == ACTION_FRAG) begin
        frag_samples++;
        if (edge_count - item.first_out_edge + 1 > max_frag_cycles)
          max_frag_cycles = int'(edge_count - item.first_out_edge + 1);
      end
      void'(egress_expect.pop_front());
    end
  endfunction

  task automatic egress_edge();
    logic [576:0] beat;
    int latency;
    bit first_beat;

    beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (egress_stalled && !core_window() && edge_count > core_low_last + 1) begin
      if (!m_axis_tvalid)
        fail("m_axis: tvalid fell before its handshake");
      else if (beat !== egress_held)
        fail("m_axis: beat changed while tready was low");
    end
    egress_stalled = m_axis_tvalid && !m_axis_tready;
    egress_held = beat;

    if (!(m_axis_tvalid && m_axis_tready))
      return;
    if (core_quiet_due()) begin
      fail("m_axis: handshake during core reset");
      return;
    end
    if (core_window() || !judging)
      return;

    check_keep("m_axis", m_axis_tkeep, m_axis_tlast);
    if (egress_beats == 0 && egress_expect.size() > 0)
      first_beat = egress_expect[0].next_frame == 0;
    else
      first_beat = 0;
    if (first_beat) begin
      egress_expect[0].first_out_edge = edge_count;
      if (!egress_expect[0].packet.walk_delayed && !egress_expect[0].packet.length_error) begin
        latency = int'(edge_count - egress_expect[0].packet.first_edge);
        latency_samples++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency_enforced && latency > LATENCY_BOUND)
          fail($sformatf("latency: %s took %0d cycles to its first output beat", packet_text(egress_expect[0]),
                         latency));
      end
    end
    for (int i = 0; i < 64; i++)
      if (m_axis_tkeep[i]) begin
        egress_bytes.push_back(m_axis_tdata[8 * i +: 8]);
        egress_unknown.push_back($isunknown(m_axis_tdata[8 * i +: 8]));
      end
    egress_beats++;
    if (m_axis_tlast) begin
      egress_frame_done();
      egress_bytes.delete();
      egress_unknown.delete();
      egress_beats = 0;
    end
  endtask

  // REPORT SCOREBOARD
  function automatic bit report_matches(frag_expect item, output int choice);
    foreach (item.choices[i])
      if (difference(item.choices[i].frames[0], report_bytes, report_unknown) == "") begin
        choice = i;
        return 1;
      end
    choice = 0;
    return 0;
  endfunction

  // A report may be missing only when both slots were still busy as its packet arrived.
  function automatic void skip_report(frag_expect item);
    int count;
    count = report_done_edges.size();
    if (count < 2 || report_done_edges[count - 1] <= item.packet.first_edge ||
        report_done_edges[count - 2] <= item.packet.first_edge)
      fail($sformatf("rpt_axis: no report for %s although a report slot was free", packet_text(item)));
    if (item.chosen < 0)
      resolve(item, 0);
    counts_expected[DROP_RPT_BUSY]++;
    reports_skipped++;
  endfunction

  function automatic void report_frame_done();
    bit [15:0] total;
    int unknown;
    int found;
    int choice;
    frag_expect item;

    unknown = 0;
    foreach (report_unknown[i])
      unknown += report_unknown[i];
    if (!report_checksum_good(report_bytes, total))
      fail($sformatf("rpt_axis: ICMPv6 checksum %02x%02x of a %0d-byte report is wrong (sum %h, %0d bytes unknown)",
                     report_bytes[42], report_bytes[43], report_bytes.size(), total, unknown));
    if (report_bytes.size() != REPORT_BYTES)
      fail($sformatf("rpt_axis: report of %0d bytes", report_bytes.size()));
    if (report_expect.size() == 0) begin
      fail("rpt_axis: report with none expected");
      return;
    end

    found = -1;
    foreach (report_expect[j])
      if (report_matches(report_expect[j], choice)) begin
        found = j;
        break;
      end
    if (found < 0) begin
      fail($sformatf("rpt_axis: %s: %s", packet_text(report_expect[0]),
                     difference(report_expect[0].choices[0].frames[0], report_bytes, report_unknown)));
      found = 0;
      choice = 0;
    end
    for (int j = 0; j < found; j++)
      skip_report(report_expect.pop_front());
    item = report_expect.pop_front();
    if (item.chosen < 0)
      resolve(item, choice);
    counts_expected[RPT_SENT]++;
    reports_delivered++;
    report_done_edges.push_back(edge_count);
  endfunction

  task automatic report_edge();
    logic [576:0] beat;

    beat = {rpt_axis_tlast, rpt_axis_tkeep, rpt_axis_tdata};
    if (report_stalled && !core_window() && edge_count > core_low_last + 1) begin
      if (!rpt_axis_tvalid)
        fail("rpt_axis: tvalid fell before its handshake");
      else if (beat !== report_held)
        fail("rpt_axis: beat changed while tready was low");
    end
    report_stalled = rpt_axis_tvalid && !rpt_axis_tready;
    report_held = beat;

    if (!(rpt_axis_tvalid && rpt_axis_tready))
      return;
    if (core_quiet_due()) begin
      fail("rpt_axis: handshake during core reset");
      return;
    end
    if (core_window() || !judging)
      return;

    check_keep("rpt_axis", rpt_axis_tkeep, rpt_axis_tlast);
    for (int i = 0; i < 64; i++)
      if (rpt_axis_tkeep[i]) begin
        report_bytes.push_back(rpt_axis_tdata[8 * i +: 8]);
        report_unknown.push_back($isunknown(rpt_axis_tdata[8 * i +: 8]));
      end
    report_beats++;
    if (rpt_axis_tlast) begin
      report_frame_done();
      report_bytes.delete();
      report_unknown.delete();
      report_beats = 0;
    end
  endtask

  // INGRESS DRIVER
  task automatic ingress_edge();
    frag_input packet;
    logic [511:0] word;
    logic [63:0] keep;
    int index;

    if (s_axis_tvalid && s_axis_tready) begin
      if (core_quiet_due())
        fail("s_axis: beat accepted during core reset");
      packet = ingress_current;
      if (ingress_beat == 0) begin
        packet.first_edge = edge_count;
        accept_packet(packet);
      end else if (ingress_beat <= packet.walk_beat && packet.gaps[ingress_beat] > 0) begin
        packet.walk_delayed = 1;
      end
      ingress_beat++;
      if (ingress_beat == packet.beats()) begin
        packet.last_edge = edge_count;
        ingress_current = null;
        ingress_busy = 0;
      end else begin
        ingress_gap = packet.gaps[ingress_beat];
      end
    end else if (s_axis_tvalid && edge_count != core_low_last) begin
      return;
    end

    // A core reset cuts the packet on the port; the next one starts in the first cycle after release.
    if (edge_count == core_low_last) begin
      ingress_current = null;
      ingress_busy = 0;
    end

    if (!ingress_busy && !ingress_pause && ingress_queue.size() > 0) begin
      ingress_current = ingress_queue.pop_front();
      ingress_busy = 1;
      ingress_beat = 0;
      ingress_gap = ingress_current.gaps[0];
    end
    if (!ingress_busy) begin
      s_axis_tvalid <= 1'b0;
      return;
    end
    if (ingress_beat == 0 && edge_count + 1 < ingress_current.not_before) begin
      s_axis_tvalid <= 1'b0;
      return;
    end
    if (ingress_gap > 0) begin
      ingress_gap--;
      s_axis_tvalid <= 1'b0;
      return;
    end

    for (int i = 0; i < 64; i++) begin
      index = ingress_beat * BEAT_BYTES + i;
      if (index < ingress_current.data.size()) begin
        word[8 * i +: 8] = ingress_current.data[index];
        keep[i] = 1'b1;
      end else begin
        word[8 * i +: 8] = fill_byte(i);
        keep[i] = 1'b0;
      end
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= word;
    s_axis_tkeep <= keep;
    s_axis_tlast <= ingress_beat == ingress_current.beats() - 1;
    s_axis_tuser <= 10'(ingress_current.tunnel);
  endtask

  // CORE RESET RELEASE
  function automatic void flush_core();
    foreach (counts_expected[i])
      counts_expected[i] = 0;
    foreach (counts_read[i])
      counts_read[i] = 0;
    egress_expect.delete();
    report_expect.delete();
    unresolved.delete();
    egress_bytes.delete();
    report_bytes.delete();
    egress_unknown.delete();
    report_unknown.delete();
    egress_beats = 0;
    report_beats = 0;
    egress_stalled = 0;
    report_stalled = 0;
    report_done_edges.delete();
  endfunction

  // CORE EDGE
  always @(posedge core_clk) begin
    if (edge_count == core_low_last + 1)
      flush_core();
    if (judging && !core_window()) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, rpt_axis_tvalid}))
        fail("unknown value on s_axis_tready, m_axis_tvalid or rpt_axis_tvalid");
    end
    if (core_quiet_due() && (s_axis_tready || m_axis_tvalid || rpt_axis_tvalid))
      fail($sformatf("core reset: s_axis_tready %b m_axis_tvalid %b rpt_axis_tvalid %b", s_axis_tready,
                     m_axis_tvalid, rpt_axis_tvalid));
    ingress_edge();
    egress_edge();
    report_edge();
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || (rpt_axis_tvalid && rpt_axis_tready))
      progress_edge = edge_count;

    m_axis_tready <= ready_random.chance(m_ready_percent);
    rpt_axis_tready <= !rpt_hold && ready_random.chance(rpt_ready_percent);

    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: test %s still running after %0d edges", test_name, watchdog_edges));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // AXI4-LITE MASTER
  axil_request axil_queue[$];
  axil_request axil_active;
  bit axil_busy;
  longint axil_active_since;
  bit axil_address_done;
  bit axil_data_done;
  bit axil_b_stalled;
  bit axil_r_stalled;
  logic [2:0] axil_b_held;
  logic [34:0] axil_r_held;
  int axil_ready_percent;
  semaphore axil_lock;
  bit registers_on_core_clock;           // test_mode is high, so the register domain runs on core_clk

  always @(posedge cfg_clk)
    if (!registers_on_core_clock)
      axil_edge();

  always @(posedge core_clk)
    if (registers_on_core_clock)
      axil_edge();

  task automatic axil_edge();
    bit write_waiting;
    bit read_waiting;
    bit address_phase;

    if (judging && !cfg_window() &&
        $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      fail("unknown value on an AXI4-Lite ready or valid");
    if (cfg_quiet_due() &&
        (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                     s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

    // response holding
    if (axil_b_stalled && !cfg_window() && edge_count > cfg_low_last + 2 &&
        (!s_axil_bvalid || {s_axil_bvalid, s_axil_bresp} !== axil_b_held))
      fail("AXI4-Lite: B response changed before bready");
    if (axil_r_stalled && !cfg_window() && edge_count > cfg_low_last + 2 &&
        (!s_axil_rvalid || {s_axil_rvalid, s_axil_rresp, s_axil_rdata} !== axil_r_held))
      fail("AXI4-Lite: R response changed before rready");
    axil_b_stalled = s_axil_bvalid && !s_axil_bready;
    axil_r_stalled = s_axil_rvalid && !s_axil_rready;
    axil_b_held = {s_axil_bvalid, s_axil_bresp};
    axil_r_held = {s_axil_rvalid, s_axil_rresp, s_axil_rdata};

    // sample
    write_waiting = 0;
    read_waiting = 0;
    if (axil_busy) begin
      write_waiting = axil_active.write && axil_active.accepted;
      read_waiting = !axil_active.write && axil_active.accepted;
    end
    if (judging && !axil_manual && !cfg_window()) begin
      if (s_axil_bvalid && s_axil_bready && !write_waiting)
        fail("AXI4-Lite: B response with no write outstanding");
      if (s_axil_rvalid && s_axil_rready && !read_waiting)
        fail("AXI4-Lite: R response with no read outstanding");
    end
    address_phase = 0;
    if (axil_busy)
      address_phase = !axil_active.accepted;
    if (axil_manual) begin
      axil_manual_edge();
    end else if (address_phase) begin
      if (axil_active.write) begin
        if (s_axil_awvalid && s_axil_awready)
          axil_address_done = 1;
        if (s_axil_wvalid && s_axil_wready)
          axil_data_done = 1;
        if (axil_address_done && axil_data_done) begin
          axil_active.accepted = 1;
          axil_active.accept_edge = edge_count;
        end
      end else if (s_axil_arvalid && s_axil_arready) begin
        axil_active.accepted = 1;
        axil_active.accept_edge = edge_count;
      end
    end else if (axil_busy) begin
      if (axil_active.write && s_axil_bvalid && s_axil_bready) begin
        axil_active.resp = s_axil_bresp;
        axil_active.done_edge = edge_count;
        axil_active.done = 1;
        axil_active = null;
        axil_busy = 0;
      end else if (!axil_active.write && s_axil_rvalid && s_axil_rready) begin
        axil_active.resp = s_axil_rresp;
        axil_active.read_data = s_axil_rdata;
        axil_active.done_edge = edge_count;
        axil_active.done = 1;
        axil_active = null;
        axil_busy = 0;
      end else if (cfg_window()) begin
        axil_active.lost = 1;
        axil_active.done_edge = edge_count;
        axil_active.done = 1;
        axil_active = null;
        axil_busy = 0;
      end
    end

    if (axil_busy && !cfg_window() && edge_count - axil_active_since > 2000) begin
      if (axil_active.write)
        fail($sformatf("AXI4-Lite: write of %h not finished after 2,000 cycles", axil_active.address));
      else
        fail($sformatf("AXI4-Lite: read of %h not finished after 2,000 cycles", axil_active.address));
      axil_active.lost = 1;
      axil_active.done = 1;
      axil_busy = 0;
    end

    // drive
    if (axil_manual) begin
    end else if (!axil_busy && axil_queue.size() > 0) begin
      if (edge_count + 2 >= axil_queue[0].start_edge) begin
        axil_active = axil_queue.pop_front();
        axil_active_since = edge_count;
        axil_busy = 1;
        axil_address_done = 0;
        axil_data_done = 0;
      end
    end
    if (axil_manual) begin
    end else if (axil_busy) begin
      s_axil_awvalid <= axil_active.write && !axil_active.accepted && !axil_address_done;
      s_axil_wvalid <= axil_active.write && !axil_active.accepted && !axil_data_done;
      s_axil_arvalid <= !axil_active.write && !axil_active.accepted;
      s_axil_awaddr <= axil_active.address;
      s_axil_araddr <= axil_active.address;
      s_axil_wdata <= axil_active.data;
      s_axil_wstrb <= axil_active.strobe;
    end else begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
    end
    s_axil_bready <= axil_random.chance(axil_ready_percent);
    s_axil_rready <= axil_random.chance(axil_ready_percent);
  endtask

  // WRITE AND READ TOGETHER
  // The pins are driven directly, since the master above keeps one transaction at a time.
  bit axil_manual;
  longint together_write_edge;
  longint together_read_edge;
  longint together_b_edge;
  longint together_r_edge;
  bit [1:0] together_bresp;
  bit [1:0] together_rresp;
  bit [31:0] together_rdata;
  bit together_start;
  bit [7:0] together_address;
  bit [31:0] together_value;

  task automatic axil_manual_edge();
    if (together_start) begin
      together_start = 0;
      s_axil_awvalid <= 1'b1;
      s_axil_awaddr <= together_address;
      s_axil_wvalid <= 1'b1;
      s_axil_wdata <= together_value;
      s_axil_wstrb <= 4'hF;
      s_axil_arvalid <= 1'b1;
      s_axil_araddr <= together_address;
      return;
    end
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
      together_write_edge = edge_count;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      together_read_edge = edge_count;
      s_axil_arvalid <= 1'b0;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      together_b_edge = edge_count;
      together_bresp = s_axil_bresp;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      together_r_edge = edge_count;
      together_rresp = s_axil_rresp;
      together_rdata = s_axil_rdata;
    end
  endtask

  task automatic write_read_together(bit [7:0] address, bit [31:0] value);
    longint start;
    axil_lock.get(1);
    while (axil_busy)
      @(posedge cfg_clk);
    together_write_edge = -1;
    together_read_edge = -1;
    together_b_edge = -1;
    together_r_edge = -1;
    together_address = address;
    together_value = value;
    together_start = 1;
    axil_manual = 1;
    start = edge_count;
    while ((together_b_edge < 0 || together_r_edge < 0) && edge_count - start < 400)
      @(posedge cfg_clk);
    axil_manual = 0;
    axil_lock.put(1);
    if (together_b_edge < 0 || together_r_edge < 0)
      fail("AXI4-Lite: a write and a read presented together did not both complete");
    else if (together_write_edge >= together_read_edge || together_bresp != RESP_OKAY ||
             together_rresp != RESP_OKAY || together_rdata != value)
      fail($sformatf("AXI4-Lite: write and read together: write taken at %0d, read at %0d, read data %h, expected the written %h",
                     together_write_edge, together_read_edge, together_rdata, value));
  endtask

  task automatic axil_issue(axil_request request);
    axil_queue.push_back(request);
    while (!request.done)
      @(posedge core_clk);
  endtask

  function automatic axil_request axil_new(bit write, bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
    axil_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.start_edge = 0;
    return request;
  endfunction

  task automatic axil_write(bit [7:0] address, bit [31:0] data, output bit [1:0] resp, input bit [3:0] strobe = 4'hF);
    axil_request request;
    request = axil_new(1, address, data, strobe);
    axil_lock.get(1);
    axil_issue(request);
    axil_lock.put(1);
    resp = request.resp;
  endtask

  task automatic axil_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] resp);
    axil_request request;
    request = axil_new(0, address, 0, 4'h0);
    axil_lock.get(1);
    axil_issue(request);
    axil_lock.put(1);
    data = request.read_data;
    resp = request.resp;
  endtask

  task automatic write_okay(bit [7:0] address, bit [31:0] data);
    bit [1:0] resp;
    axil_write(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("AXI4-Lite: write of %h to %h answered %b", data, address, resp));
  endtask

  task automatic read_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    bit [1:0] resp;
    axil_read(address, data, resp);
    if (resp != RESP_OKAY || data != expected)
      fail($sformatf("AXI4-Lite: %s at %h read %h (%b), expected %h", what, address, data, resp, expected));
  endtask

  // TABLE ACCESS
  // The index write and the entry access go out under one lock, so no other access comes between them.
  task automatic table_access(bit write, bit ident, int tunnel, bit [31:0] value, output bit [31:0] data,
                              output bit [1:0] resp, output bit lost);
    axil_request index_request;
    axil_request request;
    table_write_t pending;

    index_request = axil_new(1, REG_TBL_INDEX, tunnel, 4'hF);
    request = axil_new(write, ident ? REG_TBL_ID : REG_TBL_CFG, value, 4'hF);
    axil_lock.get(1);
    axil_issue(index_request);
    if (index_request.resp != RESP_OKAY)
      fail($sformatf("AXI4-Lite: TBL_INDEX write answered %b", index_request.resp));
    if (write && table_model.exists(tunnel)) begin
      pending.ident_write = ident;
      pending.value = value;
      pending.raced = 0;
      table_pending[tunnel] = pending;
    end
    axil_issue(request);
    axil_lock.put(1);
    data = request.read_data;
    resp = request.resp;
    lost = request.lost;
    if (write && table_model.exists(tunnel)) begin
      if (resp == RESP_OKAY && !lost) begin
        pending = table_pending[tunnel];
        if (!ident) begin
          table_model[tunnel].policy = value[16];
          table_model[tunnel].mtu = value[13:0];
        end else if (!pending.raced) begin
          table_model[tunnel].ident = value;
        end
      end
      table_pending.delete(tunnel);
    end
  endtask

  task automatic program_tunnel(int tunnel, bit policy, int mtu, int unsigned ident);
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    table_entry_t entry;
    entry.policy = policy;
    entry.mtu = mtu;
    entry.ident = ident;
    table_model[tunnel] = entry;
    table_access(1, 0, tunnel, {15'd0, policy, 2'd0, 14'(mtu)}, data, resp, lost);
    if (resp != RESP_OKAY || lost)
      fail($sformatf("AXI4-Lite: TBL_CFG write of tunnel %0d answered %b", tunnel, resp));
    table_access(1, 1, tunnel, ident, data, resp, lost);
    if (resp != RESP_OKAY || lost)
      fail($sformatf("AXI4-Lite: TBL_ID write of tunnel %0d answered %b", tunnel, resp));
  endtask

  task automatic check_tunnel(int tunnel);
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    table_entry_t entry;
    entry = table_model[tunnel];
    table_access(0, 1, tunnel, 0, data, resp, lost);
    if (resp != RESP_OKAY || data != entry.ident)
      fail($sformatf("table: tunnel %0d identifier read %0d (%b), expected %0d", tunnel, data, resp, entry.ident));
    table_access(0, 0, tunnel, 0, data, resp, lost);
    if (resp != RESP_OKAY || data != {15'd0, entry.policy, 2'd0, 14'(entry.mtu)})
      fail($sformatf("table: tunnel %0d TBL_CFG read %h (%b), expected policy %0d MTU %0d", tunnel, data, resp,
                     entry.policy, entry.mtu));
  endtask

  task automatic set_report_config(byte unsigned hop_limit, byte unsigned source[16]);
    write_okay(REG_HOP_LIMIT, hop_limit);
    for (int i = 0; i < 4; i++)
      write_okay(REG_SRC0 + 8'(4 * i), {source[4 * i], source[4 * i + 1], source[4 * i + 2], source[4 * i + 3]});
    report_config.hop_limit = hop_limit;
    report_config.source = source;
  endtask

  // COUNTERS
  task automatic check_counters(string where);
    bit [31:0] data;
    bit [1:0] resp;
    string names[COUNTER_COUNT];
    names = '{"PKT_IN", "PKT_PASS", "PKT_FRAG", "FRAG_OUT", "RPT_SENT", "DROP_CHAIN", "DROP_FRAG_HDR",
              "DROP_RPT_BUSY", "DROP_RUNT"};
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      axil_read(REG_COUNTERS + 8'(4 * i), data, resp);
      if (resp != RESP_OKAY || data != 32'(counts_expected[i]))
        fail($sformatf("counters %s: %s read %0d (%b), expected %0d", where, names[i], data, resp,
                       counts_expected[i]));
      counts_read[i] = data;
    end
  endtask

  // Reads during traffic: never below an earlier read, never above what the model has already counted.
  task automatic sample_counters();
    bit [31:0] data;
    bit [1:0] resp;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      axil_read(REG_COUNTERS + 8'(4 * i), data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("counter %0d read answered %b", i, resp));
      else if (data < counts_read[i])
        fail($sformatf("counter %0d read %0d after %0d", i, data, counts_read[i]));
      else if (i != DROP_RPT_BUSY && unresolved.size() == 0 && data > 32'(counts_expected[i]))
        fail($sformatf("counter %0d read %0d, more than the %0d counted so far", i, data, counts_expected[i]));
      counts_read[i] = data;
    end
  endtask

  // STIMULUS
  function automatic frag_input make_input(byte_queue_t data, int tunnel, int gap_percent = 0, int gap_max = 0);
    frag_input packet;
    packet = new();
    packet.number = packet_number++;
    packet.tunnel = tunnel;
    packet.data = data;
    packet.not_before = 0;
    packet.done_edge = -1;
    packet.walk_delayed = 0;
    packet.walk_beat = 0;
    packet.length_error = 0;
    for (int b = 0; b < packet.beats(); b++)
      packet.gaps.push_back((gap_percent > 0 && stimulus_random.chance(gap_percent)) ? stimulus_random.range(1, gap_max) : 0);
    return packet;
  endfunction

  task automatic send(byte_queue_t data, int tunnel, int gap_percent = 0, int gap_max = 0);
    ingress_queue.push_back(make_input(data, tunnel, gap_percent, gap_max));
  endtask

  function automatic byte_queue_t chain_packet(int total_bytes, byte unsigned types[$], int sizes[$],
                                               byte unsigned upper = 8'd6);
    return build_packet(stimulus_random, total_bytes, types, sizes, upper);
  endfunction

  function automatic byte_queue_t plain(int total_bytes);
    return plain_packet(stimulus_random, total_bytes, stimulus_random.chance(50) ? 8'd6 : 8'd17);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_edge(longint index);
    while (edge_count < index)
      @(posedge core_clk);
  endtask

  function automatic bit streams_idle();
    return ingress_queue.size() == 0 && !ingress_busy && egress_expect.size() == 0 &&
           report_expect.size() == 0 && egress_beats == 0 && report_beats == 0;
  endfunction

  // Waits for every expected output; reports still missing at the end count as dropped for busy slots.
  task automatic drain(int limit = 2000);
    longint start;
    string first_text;
    start = edge_count;
    while (!streams_idle() && edge_count - progress_edge < limit) begin
      if (ingress_queue.size() == 0 && !ingress_busy && egress_expect.size() == 0 &&
          egress_beats == 0 && report_beats == 0 && report_expect.size() > 0) begin
        if (edge_count - report_expect[report_expect.size() - 1].packet.last_edge > 400)
          break;
      end
      @(posedge core_clk);
    end
    while (report_expect.size() > 0 && ingress_queue.size() == 0 && !ingress_busy &&
           egress_expect.size() == 0 && edge_count - progress_edge < limit)
      skip_report(report_expect.pop_front());
    if (!streams_idle()) begin
      first_text = "none";
      if (egress_expect.size() > 0)
        first_text = packet_text(egress_expect[0]);
      fail($sformatf("drain: %0d packets still queued, %0d expected on m_axis (first: %s), %0d on rpt_axis",
                     ingress_queue.size() + ingress_busy, egress_expect.size(), first_text,
                     report_expect.size()));
    end
    wait_edges(16);
  endtask

  // TRAFFIC MIX
  int mix_tunnels[$];
  int mix_report_tunnels[$];
  int mix_gap_percent;
  int mix_gap_max;

  function automatic byte_queue_t random_chain_packet(int total_bytes);
    byte unsigned types[$];
    int sizes[$];
    case (stimulus_random.below(6))
      0: begin
        types = '{NH_HOP_BY_HOP};
        sizes = '{8 * stimulus_random.range(1, 11)};
      end
      1: begin
        types = '{NH_DEST_OPTIONS};
        sizes = '{8 * stimulus_random.range(1, 14)};
      end
      2: begin
        types = '{NH_DEST_OPTIONS, NH_ROUTING};
        sizes = '{8 * stimulus_random.range(1, 5), 8 * stimulus_random.range(1, 6)};
      end
      3: begin
        types = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING};
        sizes = '{8 * stimulus_random.range(1, 4), 8 * stimulus_random.range(1, 4), 8 * stimulus_random.range(1, 4)};
      end
      4: begin
        types = '{NH_HOP_BY_HOP, NH_ROUTING, NH_DEST_OPTIONS};
        sizes = '{8 * stimulus_random.range(1, 5), 8 * stimulus_random.range(1, 5), 8 * stimulus_random.range(1, 5)};
      end
      default: begin
        types = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS};
        sizes = '{8 * stimulus_random.range(1, 6), 8 * stimulus_random.range(1, 6)};
      end
    endcase
    return chain_packet(total_bytes, types, sizes, stimulus_random.chance(50) ? 8'd6 : 8'd17);
  endfunction

  function automatic byte_queue_t error_packet(int total_bytes);
    byte unsigned types[$];
    int sizes[$];
    case (stimulus_random.below(4))
      0: begin
        types = '{NH_HOP_BY_HOP, NH_HOP_BY_HOP};
        sizes = '{16, 8};
      end
      1: begin
        types = '{NH_DEST_OPTIONS, NH_HOP_BY_HOP};
        sizes = '{8, 8};
      end
      2: begin
        types = '{NH_FRAGMENT};
        sizes = '{8};
      end
      default: begin
        types = '{NH_HOP_BY_HOP, NH_ROUTING};
        sizes = '{64, 40};
      end
    endcase
    return chain_packet(total_bytes, types, sizes);
  endfunction

  task automatic send_mixed();
    int kind;
    int tunnel;
    int size;
    kind = stimulus_random.below(100);
    tunnel = mix_tunnels[stimulus_random.below(mix_tunnels.size())];
    if (kind < 35) begin
      size = stimulus_random.chance(30) ? stimulus_random.range(65, 200) : stimulus_random.range(65, 1280);
      send(plain(size), tunnel, mix_gap_percent, mix_gap_max);
    end else if (kind < 65) begin
      send(plain(stimulus_random.range(1281, 3200)), tunnel, mix_gap_percent, mix_gap_max);
    end else if (kind < 80) begin
      send(random_chain_packet(stimulus_random.range(1281, 2600)), tunnel, mix_gap_percent, mix_gap_max);
    end else if (kind < 90 && mix_report_tunnels.size() > 0) begin
      tunnel = mix_report_tunnels[stimulus_random.below(mix_report_tunnels.size())];
      send(plain(stimulus_random.range(1281, 2000)), tunnel, mix_gap_percent, mix_gap_max);
    end else if (kind < 95) begin
      send(error_packet(stimulus_random.range(1300, 1600)), tunnel, mix_gap_percent, mix_gap_max);
    end else begin
      send(plain(stimulus_random.range(40, 64)), tunnel, mix_gap_percent, mix_gap_max);
    end
  endtask

  // Tunnels step by 257, so the mix reaches every table bank.
  task automatic setup_mix(int first_tunnel, int unsigned ident_base);
    int mtus[4];
    int tunnel;
    mtus = '{1280, 1500, 1400, 9000};
    mix_tunnels.delete();
    mix_report_tunnels.delete();
    for (int i = 0; i < 8; i++) begin
      tunnel = (first_tunnel + 257 * i) % 1024;
      if (i < 6) begin
        program_tunnel(tunnel, 0, mtus[i % 4], ident_base + 32'h0100_0000 * i);
        mix_tunnels.push_back(tunnel);
      end else begin
        program_tunnel(tunnel, 1, mtus[i % 2], ident_base + 32'h0100_0000 * i);
        mix_report_tunnels.push_back(tunnel);
      end
    end
  endtask

  function automatic void random_source(output byte unsigned source[16]);
    for (int i = 0; i < 16; i++)
      source[i] = byte'(stimulus_random.next());
  endfunction

  // MODEL CHECK
  // Hand-built cases for the model itself, run before any traffic.
  function automatic void check_model_drop(string chain_text, byte unsigned types[$], int sizes[$],
                                           byte unsigned upper, counter_t counter);
    table_entry_t entry;
    report_config_t settings;
    frag_random local_random;
    frag_result result;

    local_random = new(11);
    entry.policy = 0;
    entry.mtu = 1280;
    entry.ident = 32'h0A0B_0C0D;
    settings.hop_limit = 64;
    foreach (settings.source[i])
      settings.source[i] = 8'h00;
    result = process_packet(build_packet(local_random, 1500, types, sizes, upper), entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_DROP || result.drop_counter != counter || !result.ident_used)
      fail($sformatf("model: %s must be dropped in %s and take an identifier", chain_text, counter.name()));
  endfunction

  task automatic check_model();
    byte_queue_t data;
    frag_result result;
    table_entry_t entry;
    report_config_t settings;
    byte unsigned types[$];
    int sizes[$];
    frag_random local_random;
    bit [15:0] total;

    local_random = new(7);
    entry.policy = 0;
    entry.mtu = 1280;
    entry.ident = 32'h0102_0304;
    settings.hop_limit = 64;
    foreach (settings.source[i])
      settings.source[i] = byte'(i);

    // 1,500 bytes at 1,280, U = 40
    data = plain_packet(local_random, 1500, 6);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.frames.size() != 2 || result.frames[0].data.size() != 1280 ||
        result.frames[1].data.size() != 276)
      fail("model: 1,500 bytes at MTU 1,280 do not give fragments of 1,280 and 276 bytes");
    else begin
      if ({result.frames[0].data[42], result.frames[0].data[43]} != 16'h0001 ||
          {result.frames[1].data[42], result.frames[1].data[43]} != 16'h04D0)
        fail("model: fragment offsets and M flags are not 0/M=1 and 154/M=0");
      if (result.frames[0].data[6] != 44 || result.frames[0].data[40] != 6 ||
          {result.frames[0].data[4], result.frames[0].data[5]} != 16'd1240 ||
          {result.frames[1].data[4], result.frames[1].data[5]} != 16'd236)
        fail("model: fragment header or payload length wrong");
      if (result.frames[1].data[48] != data[1272] || result.frames[0].data[1279] != data[1271] ||
          {result.frames[0].data[44], result.frames[0].data[47]} != 16'h0104)
        fail("model: fragment payload or identifier misplaced");
      if ((result.frames[0].data.size() + 63) / 64 + (result.frames[1].data.size() + 63) / 64 != 25)
        fail("model: the example does not leave as 25 beats");
    end

    // RFC 8200 order chains, sized from the window
    types = '{NH_DEST_OPTIONS};
    sizes = '{96};
    data = build_packet(local_random, 1500, types, sizes, 41);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.walk.unfrag_bytes != 40 || result.frames[0].data[40] != 60)
      fail("model: destination options then 41 must give U = 40");
    types = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING, NH_DEST_OPTIONS};
    sizes = '{16, 24, HDR_WINDOW_BYTES - 80, 8};
    data = build_packet(local_random, 1500, types, sizes, 6);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.walk.unfrag_bytes != HDR_WINDOW_BYTES || result.walk.nh_offset != 80 ||
        result.frames[0].data[80] != 44 || result.frames[0].data[HDR_WINDOW_BYTES] != 60 ||
        result.frames[0].data.size() != 1280 ||
        result.frames[1].data.size() != 1500 - 1280 + HDR_WINDOW_BYTES + 8 + 8)
      fail($sformatf("model: 0-60-43-60-6 must give U = %0d with the routing header's next header rewritten",
                     HDR_WINDOW_BYTES));
    sizes = '{16, 24, HDR_WINDOW_BYTES - 72, 8};
    data = build_packet(local_random, 1500, types, sizes, 6);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_DROP || result.drop_counter != DROP_CHAIN || !result.ident_used)
      fail($sformatf("model: U = %0d must overrun the window and still take an identifier", HDR_WINDOW_BYTES + 8));
    types = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS};
    sizes = '{HDR_WINDOW_BYTES - 48, 8};
    data = build_packet(local_random, 1500, types, sizes, 6);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.walk.unfrag_bytes != HDR_WINDOW_BYTES - 8 ||
        result.frames[0].data[40] != 44)
      fail($sformatf("model: 0-60-6 with destination options in the last 8 bytes of the window must give U = %0d",
                     HDR_WINDOW_BYTES - 8));
    sizes = '{HDR_WINDOW_BYTES - 40, 8};
    data = build_packet(local_random, 1500, types, sizes, 6);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_DROP || result.drop_counter != DROP_CHAIN)
      fail("model: destination options starting at the window edge must overrun");
    types = '{NH_DEST_OPTIONS, NH_HOP_BY_HOP};
    sizes = '{8, 8};
    data = build_packet(local_random, 1500, types, sizes, 6);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_DROP || result.drop_counter != DROP_CHAIN)
      fail("model: hop-by-hop after destination options must be a bad chain");

    // fragment header behind the routing header
    types = '{NH_ROUTING};
    sizes = '{24};
    check_model_drop("routing then 44", types, sizes, NH_FRAGMENT, DROP_FRAG_HDR);
    types = '{NH_HOP_BY_HOP, NH_ROUTING};
    sizes = '{16, 24};
    check_model_drop("0-43-44", types, sizes, NH_FRAGMENT, DROP_FRAG_HDR);
    types = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING};
    sizes = '{8, 16, 24};
    check_model_drop("0-60-43-44", types, sizes, NH_FRAGMENT, DROP_FRAG_HDR);
    types = '{NH_ROUTING};
    sizes = '{HDR_WINDOW_BYTES - 32};
    check_model_drop("a routing header past the window edge, then 44,", types, sizes, NH_FRAGMENT, DROP_CHAIN);
    types = '{NH_DEST_OPTIONS, NH_DEST_OPTIONS};
    sizes = '{8, 8};
    data = build_packet(local_random, 1500, types, sizes, NH_FRAGMENT);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.walk.unfrag_bytes != 40)
      fail("model: 60-60-44 must be fragmented with U = 40, since the walk ends at the second 60");

    // Packet Too Big
    entry.policy = 1;
    data = plain_packet(local_random, 1500, 6);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_REPORT || result.frames[0].data.size() != 1280 ||
        !report_checksum_good(result.frames[0].data, total) || result.frames[0].data[48 + 1231] != data[1231] ||
        result.frames[0].data[24] != data[8] || {result.frames[0].data[46], result.frames[0].data[47]} != 16'd1280)
      fail("model: Packet Too Big format or checksum wrong");

    // payload length field against the beats sent
    entry.policy = 0;
    data = plain_packet(local_random, 1500, 6);
    while (data.size() > 320)
      void'(data.pop_back());
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.frames.size() != 2 || result.frames[1].data.size() != 276 ||
        !result.frames[0].specified(327) || result.frames[0].specified(328) || !result.frames[1].specified(47) ||
        result.frames[1].specified(48))
      fail("model: a field of 1,500 with 320 bytes sent must give both fragments, specified up to packet byte 319");
    data = plain_packet(local_random, 1500, 6);
    for (int i = 0; i < 420; i++)
      data.push_back(8'hEE);
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.frames.size() != 2 || result.frames[1].data.size() != 276 ||
        result.frames[1].data[275] != data[1499] || !result.frames[1].specified(275))
      fail("model: a field of 1,500 with 1,920 bytes sent must end the last fragment at packet byte 1,499");
    types = '{NH_HOP_BY_HOP, NH_ROUTING};
    sizes = '{88, 24};
    data = build_packet(local_random, 1500, types, sizes, 6);
    while (data.size() > 100)
      void'(data.pop_back());
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_DROP || result.drop_counter != DROP_CHAIN ||
        result.walk.bad_chain != (HDR_WINDOW_BYTES >= 136))
      fail("model: a routing header in beat 2 of a 2-beat packet must break the chain");
    types = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS};
    sizes = '{32, 8};
    data = build_packet(local_random, 1500, types, sizes, 6);
    while (data.size() > 70)
      void'(data.pop_back());
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_FRAG || result.walk.unfrag_bytes != 72 || result.frames[0].data[72] != 60 ||
        !result.frames[0].specified(72) || result.frames[0].specified(70))
      fail("model: destination options read from tdata outside tkeep must end the walk with U = 72");
    entry.policy = 1;
    data = plain_packet(local_random, 1500, 6);
    while (data.size() > 100)
      void'(data.pop_back());
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_REPORT || !result.frames[0].specified(48 + 99) ||
        result.frames[0].specified(48 + 100) || result.frames[0].specified(42) || result.frames[0].specified(43) ||
        !result.frames[0].specified(44))
      fail("model: a report of 100 bytes sent must leave the quote from byte 100 and the checksum unspecified");
    data = plain_packet(local_random, 1500, 6);
    while (data.size() > 1240)
      void'(data.pop_back());
    result = process_packet(data, entry, settings, HDR_WINDOW_BYTES);
    if (result.action != ACTION_REPORT || !result.frames[0].specified(42) || !result.frames[0].specified(1279) ||
        !report_checksum_good(result.frames[0].data, total))
      fail("model: a report of 1,240 bytes sent quotes in full");

    // RFC 1071 example words, as ICMPv6 body words
    data.delete();
    for (int i = 0; i < 40; i++)
      data.push_back(8'h00);
    data = {data, 8'h00, 8'h01, 8'h00, 8'h00, 8'hF2, 8'h03, 8'hF4, 8'hF5, 8'hF6, 8'hF7};
    if (icmpv6_checksum(data) != ~(16'hDDF2 + 16'd10 + 16'd58 + 16'd0))
      fail("model: checksum of the RFC 1071 example words wrong");
  endtask

  // TEST: WORKLOAD
  // Back-to-back 1,500-byte packets at MTU 1,280, every fourth one on a reporting tunnel.
  task automatic test_workload();
    byte unsigned source[16];
    random_source(source);
    set_report_config(8'd64, source);
    for (int tunnel = 0; tunnel < 8; tunnel++)
      program_tunnel(tunnel, tunnel % 4 == 3, 1280, 32'h1000_0000 * (tunnel + 1));
    for (int i = 0; i < 160; i++)
      send(plain(1500), i % 8);
    drain();
    check_counters("after the workload");
  endtask

  // TEST: DIRECTED
  task automatic send_chain(int total_bytes, int tunnel, byte unsigned types[$], int sizes[$],
                            byte unsigned upper = 8'd6);
    send(chain_packet(total_bytes, types, sizes, upper), tunnel);
  endtask

  task automatic test_directed();
    int sizes[$];
    byte unsigned chain[$];
    int lengths[$];

    program_tunnel(10, 0, 1280, 32'h0000_1000);
    program_tunnel(11, 0, 1000, 32'h0000_2000);
    program_tunnel(12, 0, 1500, 32'h0000_3000);
    program_tunnel(13, 0, 9000, 32'h0000_4000);
    program_tunnel(14, 0, 1283, 32'hFFFF_FFFE);
    program_tunnel(15, 1, 1280, 32'h0000_5000);
    program_tunnel(266, 0, 1500, 32'h0000_6000);
    program_tunnel(522, 0, 1280, 32'h0000_7000);
    program_tunnel(778, 1, 1400, 32'h0000_8000);

    // pass-through, every tail length class
    sizes = '{65, 66, 100, 127, 128, 129, 191, 192, 193, 255, 256, 600, 1023, 1279, 1280};
    foreach (sizes[i])
      send(plain(sizes[i]), 10);
    for (int size = 40; size <= 200; size++)
      send(plain(size), 10 + 256 * (size % 4));
    for (int size = 1270; size <= 1300; size++)
      send(plain(size), (size % 3 == 0) ? 15 : 10);
    send(plain(1280), 11);
    send(plain(700), 15);
    send(plain(1280), 15);
    send(plain(9000), 13);
    drain();

    // U = 40 fragments, MTU floor, MTU not a multiple of 8
    sizes = '{1281, 1288, 1289, 1500, 2000, 2513, 2514, 2600, 4000};
    foreach (sizes[i])
      send(plain(sizes[i]), 10);
    send(plain(1281), 11);
    send(plain(1500), 14);
    send(plain(9000), 12);
    send(plain(9000), 10);
    send(plain(9001), 13);
    drain();

    // destination options without a routing header stay fragmentable
    chain = '{NH_DEST_OPTIONS};
    sizes = '{8, 96, 200};
    foreach (sizes[i]) begin
      lengths = '{sizes[i]};
      send_chain(1500, 10, chain, lengths, 41);
    end
    chain = '{NH_DEST_OPTIONS, NH_DEST_OPTIONS};
    lengths = '{16, 16};
    send_chain(1500, 10, chain, lengths);

    // 60-43-41, 0-60-6 and 0-60-43-60-6 just inside and just over the window
    chain = '{NH_DEST_OPTIONS, NH_ROUTING};
    lengths = '{40, HDR_WINDOW_BYTES - 80};
    send_chain(1500, 10, chain, lengths, 41);
    lengths = '{40, HDR_WINDOW_BYTES - 72};
    send_chain(1500, 10, chain, lengths, 41);
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS};
    lengths = '{HDR_WINDOW_BYTES - 48, 16};
    send_chain(1500, 10, chain, lengths);
    lengths = '{HDR_WINDOW_BYTES - 40, 16};
    send_chain(1500, 10, chain, lengths);
    lengths = '{HDR_WINDOW_BYTES - 32, 16};
    send_chain(1500, 10, chain, lengths);
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING, NH_DEST_OPTIONS};
    lengths = '{8, 8, HDR_WINDOW_BYTES - 56, 24};
    send_chain(1500, 10, chain, lengths);
    lengths = '{8, 8, HDR_WINDOW_BYTES - 48, 24};
    send_chain(1500, 10, chain, lengths);
    lengths = '{24, 24, HDR_WINDOW_BYTES - 88, 8};
    send_chain(3000, 12, chain, lengths);
    drain();

    // second and third header at every 8-byte offset up to the window edge
    chain = '{NH_HOP_BY_HOP, NH_ROUTING};
    for (int start = 48; start <= HDR_WINDOW_BYTES; start += 8) begin
      lengths = '{start - 40, 8};
      send_chain(1400, 10, chain, lengths);
    end
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING};
    for (int start = 56; start <= HDR_WINDOW_BYTES; start += 8) begin
      lengths = '{8, start - 48, 8};
      send_chain(1400, 10, chain, lengths);
    end
    for (int start = 48; start <= HDR_WINDOW_BYTES; start += 8) begin
      lengths = '{start - 40, 8, 8};
      send_chain(1400, 10, chain, lengths);
    end
    chain = '{NH_DEST_OPTIONS, NH_ROUTING};
    for (int start = 48; start <= HDR_WINDOW_BYTES; start += 8) begin
      lengths = '{start - 40, 8};
      send_chain(1400, 10, chain, lengths);
    end
    chain = '{NH_ROUTING};
    lengths = '{HDR_WINDOW_BYTES - 40};
    send_chain(1400, 10, chain, lengths);
    lengths = '{HDR_WINDOW_BYTES - 32};
    send_chain(1400, 10, chain, lengths);

    // hop-by-hop (88) and routing (24), U = 152 with the routing header in beat 2
    chain = '{NH_HOP_BY_HOP, NH_ROUTING};
    lengths = '{88, 24};
    send_chain(1400, 10, chain, lengths);
    send_chain(1500, 12, chain, lengths);
    drain();

    // identifiers per tunnel, interleaved, with a wrap on tunnel 14
    for (int i = 0; i < 5; i++) begin
      send(plain(1400), 14);
      send(plain(1300), 10);
      send(plain(1600), 12);
    end
    drain();

    for (int tunnel = 10; tunnel <= 15; tunnel++)
      check_tunnel(tunnel);
    check_counters("after the directed cases");
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    byte unsigned chain[$];
    int lengths[$];

    program_tunnel(20, 0, 1280, 32'h0000_0100);
    program_tunnel(21, 0, 1500, 32'h0000_0200);
    program_tunnel(22, 0, 9000, 32'h0000_0300);

    // idle block
    send(plain(65), 20);
    drain();
    send(plain(128), 20);
    drain();
    send(plain(1280), 20);
    drain();
    send(plain(1500), 21);
    drain();
    send(plain(1500), 20);
    drain();
    chain = '{NH_HOP_BY_HOP, NH_ROUTING};
    lengths = '{24, 24};
    send_chain(1500, 20, chain, lengths);
    drain();
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING};
    lengths = '{8, 8, HDR_WINDOW_BYTES - 56};
    send_chain(1500, 20, chain, lengths);
    drain();
    send(plain(9000), 22);
    drain();

    // behind fragmented packets
    send(plain(1500), 20);
    send(plain(1500), 20);
    send(plain(65), 20);
    drain();
    send(plain(9000), 20);
    send(plain(100), 21);
    drain();
    for (int i = 0; i < 6; i++)
      send(plain(1500), 20);
    send(plain(130), 20);
    send(plain(1500), 21);
    send(plain(65), 22);
    drain();

    // U at the window edge repeats the most header bytes in every fragment
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING};
    lengths = '{8, 8, HDR_WINDOW_BYTES - 56};
    for (int i = 0; i < 4; i++)
      send_chain(1500, 20, chain, lengths);
    send(plain(70), 21);
    drain();
    send_chain(9000, 20, chain, lengths);
    send_chain(9000, 20, chain, lengths);
    send(plain(200), 21);
    send_chain(3000, 20, chain, lengths);
    send(plain(65), 22);
    drain();
    check_counters("after the latency cases");
  endtask

  // TEST: BACKPRESSURE
  task automatic vary_ready(int count);
    int levels[4];
    levels = '{15, 50, 80, 100};
    repeat (count) begin
      m_ready_percent = levels[stimulus_random.below(4)];
      rpt_ready_percent = levels[stimulus_random.below(4)];
      wait_edges(stimulus_random.range(20, 120));
    end
    m_ready_percent = 100;
    rpt_ready_percent = 100;
  endtask

  task automatic test_backpressure();
    byte unsigned source[16];
    backpressure_used = 1;
    latency_enforced = 0;
    random_source(source);
    set_report_config(byte'(stimulus_random.next()), source);
    setup_mix(30, 32'h0100_0000 * seed);
    for (int i = 0; i < 90; i++)
      send_mixed();
    vary_ready(40);
    drain();
    check_counters("after backpressure");
    foreach (mix_tunnels[i])
      check_tunnel(mix_tunnels[i]);
  endtask

  // TEST: INGRESS GAPS
  task automatic test_ingress_gaps();
    byte_queue_t data;
    byte unsigned chain[$];
    int lengths[$];
    frag_input packet;
    byte unsigned source[16];

    random_source(source);
    set_report_config(8'd17, source);
    setup_mix(40, 32'h0200_0000 * seed);

    // The earlier packet leaves a length of 8 in lane 8; the late second beat must replace it.
    chain = '{NH_HOP_BY_HOP, NH_ROUTING};
    lengths = '{24, 24};
    for (int gap = 1; gap <= 8; gap++) begin
      data = plain(192);
      data[64] = NH_ROUTING;
      data[65] = 8'd0;
      send(data, 40);
      packet = make_input(chain_packet(1500, chain, lengths), 40);
      packet.gaps[1] = gap;
      ingress_queue.push_back(packet);
      drain();
    end

    mix_gap_percent = 25;
    mix_gap_max = 6;
    for (int i = 0; i < 90; i++)
      send_mixed();
    drain();

    // short packets packed around walked packets whose header beats arrive late
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j < 4; j++)
        send(plain(stimulus_random.range(40, 190)), mix_tunnels[j], 20, 3);
      packet = make_input(random_chain_packet(stimulus_random.range(1281, 1700)), mix_tunnels[0]);
      packet.gaps[1] = stimulus_random.range(0, 5);
      packet.gaps[2] = stimulus_random.range(0, 3);
      ingress_queue.push_back(packet);
    end
    drain();
    check_counters("after ingress gaps");
  endtask

  // LENGTH ERRORS
  localparam int LENGTH_TUNNEL = 54;           // fragmenting, MTU 1,280, bank 0
  localparam int LENGTH_PAIR_TUNNEL = 55;      // fragmenting, MTU 1,280, bank 0
  localparam int LENGTH_BANK_TUNNEL = 310;     // fragmenting, MTU 1,280, bank 1
  localparam int LENGTH_REPORT_TUNNEL = 567;   // reporting, MTU 1,400, bank 2
  localparam int LENGTH_WIDE_TUNNEL = 823;     // fragmenting, MTU 9,000, bank 3

  // The payload length field stays as built while the packet is cut or extended with random bytes.
  function automatic byte_queue_t resized(byte_queue_t data, int sent_bytes);
    while (data.size() > sent_bytes)
      void'(data.pop_back());
    while (data.size() < sent_bytes)
      data.push_back(byte'(stimulus_random.next()));
    return data;
  endfunction

  task automatic send_faulty(byte_queue_t data, int sent_bytes, int tunnel);
    frag_input packet;
    packet = make_input(resized(data, sent_bytes), tunnel);
    packet.length_error = 1;
    ingress_queue.push_back(packet);
  endtask

  task automatic consistent_behind();
    send(plain(stimulus_random.range(65, 600)), LENGTH_TUNNEL);
    send(plain(1500), LENGTH_TUNNEL);
    send(plain(1500), LENGTH_REPORT_TUNNEL);
  endtask

  // A consistent packet goes ahead of the faulty one, and a passed, a fragmented and a reported one follow it.
  task automatic length_case(byte_queue_t ahead, byte_queue_t data, int sent_bytes, int tunnel);
    send(ahead, LENGTH_TUNNEL);
    send_faulty(data, sent_bytes, tunnel);
    consistent_behind();
    drain();
  endtask

  // A short packet whose beat 2 leaves a header record in a lane, for a later packet that never sends beat 2.
  function automatic byte_queue_t stale_lane(int offset, byte unsigned next, byte unsigned length);
    byte_queue_t data;
    data = plain(200);
    data[offset] = next;
    data[offset + 1] = length;
    return data;
  endfunction

  task automatic short_burst(int tunnels[$], int count);
    for (int i = 0; i < count; i++)
      send_faulty(plain(1500), stimulus_random.range(65, 128), tunnels[i % tunnels.size()]);
    consistent_behind();
    drain();
  endtask

  // Only a packet whose field gives more than 1,280 bytes and whose tlast comes early holds the next first beat,
  // and then until the block is empty. Any other packet lets the next one in at 8 owed units, before its own
  // last output beat.
  task automatic hold_case(int payload_bytes, int sent_beats);
    byte_queue_t data;
    frag_input packet;
    frag_input behind;
    int field_beats;
    int first_behind;
    bit held;
    string text;

    data = plain(IPV6_BYTES + payload_bytes);
    field_beats = (data.size() + BEAT_BYTES - 1) / BEAT_BYTES;
    held = sent_beats < field_beats;
    if (sent_beats == field_beats) begin
      packet = make_input(data, LENGTH_TUNNEL);
    end else begin
      packet = make_input(resized(data, (sent_beats - 1) * BEAT_BYTES + stimulus_random.range(1, BEAT_BYTES)),
                          LENGTH_TUNNEL);
      packet.length_error = 1;
    end
    ingress_queue.push_back(packet);
    first_behind = ingress_queue.size();
    consistent_behind();
    behind = ingress_queue[first_behind];
    drain();

    text = $sformatf("s_axis: packet %0d behind a field of %0d bytes sent in %0d of %0d beats", behind.number,
                     payload_bytes, sent_beats, field_beats);
    if (packet.done_edge < 0 || behind.first_edge <= packet.first_edge)
      fail($sformatf("%s: the packet ahead left nothing on m_axis, or the packet behind never entered", text));
    else if (held && behind.first_edge <= packet.done_edge)
      fail($sformatf("%s entered at edge %0d, before the packet ahead had left at %0d", text, behind.first_edge,
                     packet.done_edge));
    else if (!held && behind.first_edge >= packet.done_edge)
      fail($sformatf("%s waited until edge %0d, after the packet ahead had left at %0d", text, behind.first_edge,
                     packet.done_edge));
  endtask

  task automatic test_length_errors();
    byte unsigned chain[$];
    int lengths[$];
    int tunnels[$];

    latency_enforced = 1;
    program_tunnel(LENGTH_TUNNEL, 0, 1280, 32'h0000_A000);
    program_tunnel(LENGTH_PAIR_TUNNEL, 0, 1280, 32'h0000_B000);
    program_tunnel(LENGTH_BANK_TUNNEL, 0, 1280, 32'h0000_C000);
    program_tunnel(LENGTH_REPORT_TUNNEL, 1, 1400, 32'h0000_D000);
    program_tunnel(LENGTH_WIDE_TUNNEL, 0, 9000, 32'h0000_E000);

    // passed as sent, with and without a lookup
    length_case(plain(130), plain(300), 640, LENGTH_TUNNEL);
    length_case(plain(130), plain(1000), 170, LENGTH_TUNNEL);
    length_case(plain(130), plain(200), 3000, LENGTH_TUNNEL);
    length_case(plain(130), plain(4000), 300, LENGTH_WIDE_TUNNEL);
    length_case(plain(130), plain(2000), 2560, LENGTH_WIDE_TUNNEL);
    check_counters("after passed length errors");

    // fragmented as the field gives
    length_case(plain(130), plain(1500), 1920, LENGTH_TUNNEL);
    length_case(plain(130), plain(1500), 320, LENGTH_TUNNEL);
    length_case(plain(130), plain(9000), 120, LENGTH_TUNNEL);
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS};
    lengths = '{32, 8};
    length_case(plain(130), chain_packet(1500, chain, lengths), 70, LENGTH_TUNNEL);
    chain = '{NH_HOP_BY_HOP};
    lengths = '{HDR_WINDOW_BYTES - 40};
    length_case(plain(130), chain_packet(1500, chain, lengths), 80, LENGTH_TUNNEL);
    check_counters("after fragmented length errors");

    // Long fields cut short, sent in full and one beat over. The sizes are chosen so that any bit from 0 to 10
    // of the last beat index, given by the field or sent, stuck at 0 or 1 moves one case across the boundary.
    hold_case(20000, 100);
    hold_case(40000, 200);
    hold_case(65535, 600);
    hold_case(3000, 47);
    hold_case(3000, 48);
    hold_case(3000, 49);
    hold_case(62450, 976);
    hold_case(62450, 977);
    hold_case(65535, 1026);
    check_counters("after long fields around their last beat");

    // reported, with a full quote and with one cut short
    length_case(plain(130), plain(1500), 1920, 51);
    length_case(plain(130), plain(1300), 2000, 51);
    length_case(plain(130), plain(1500), 640, 51);
    length_case(plain(130), plain(1500), 1240, LENGTH_REPORT_TUNNEL);
    length_case(plain(130), plain(1500), 100, 51);
    check_counters("after reported length errors");

    // Dropped, including walks that need beat 2 of a 2-beat packet. The packet ahead leaves a short header
    // in lane 16, so a stale record there would let the walk go on. Below a window of 136 the same chains
    // overrun instead, which counts the same.
    chain = '{NH_FRAGMENT};
    lengths = '{8};
    length_case(plain(130), chain_packet(1500, chain, lengths), 100, LENGTH_TUNNEL);
    chain = '{NH_HOP_BY_HOP, NH_HOP_BY_HOP};
    lengths = '{16, 8};
    length_case(plain(130), chain_packet(1500, chain, lengths), 2560, LENGTH_TUNNEL);
    chain = '{NH_HOP_BY_HOP, NH_ROUTING};
    lengths = '{88, 24};
    length_case(stale_lane(128, 8'd6, 8'd0), chain_packet(1500, chain, lengths), 100, LENGTH_TUNNEL);
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS};
    lengths = '{88, 8};
    length_case(stale_lane(128, 8'd6, 8'd0), chain_packet(1500, chain, lengths), 128, LENGTH_TUNNEL);
    check_counters("after dropped length errors");

    // 2-beat packets back to back, on one tunnel, two in a bank, two banks, and between reports
    tunnels = '{LENGTH_TUNNEL};
    short_burst(tunnels, 6);
    tunnels = '{LENGTH_TUNNEL, LENGTH_PAIR_TUNNEL};
    short_burst(tunnels, 8);
    tunnels = '{LENGTH_TUNNEL, LENGTH_BANK_TUNNEL};
    short_burst(tunnels, 8);
    tunnels = '{LENGTH_TUNNEL, 51, LENGTH_BANK_TUNNEL, LENGTH_REPORT_TUNNEL, LENGTH_PAIR_TUNNEL};
    short_burst(tunnels, 10);

    check_tunnel(LENGTH_TUNNEL);
    check_tunnel(LENGTH_PAIR_TUNNEL);
    check_tunnel(LENGTH_BANK_TUNNEL);
    check_tunnel(LENGTH_WIDE_TUNNEL);
    check_counters("after length errors");
    latency_enforced = 0;
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    byte unsigned chain[$];
    int lengths[$];
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    int skipped;
    byte unsigned source[16];

    backpressure_used = 1;
    latency_enforced = 0;
    random_source(source);
    set_report_config(8'd255, source);
    program_tunnel(50, 0, 1280, 32'h0000_7000);
    program_tunnel(51, 1, 1280, 32'h0000_8000);
    program_tunnel(52, 0, 1500, 32'h0000_9000);

    // runts
    send(plain(40), 50);
    send(plain(64), 50);
    chain = '{NH_FRAGMENT};
    lengths = '{8};
    send_chain(60, 50, chain, lengths);
    send(plain(100), 50);

    // bad chains, fragment headers and overruns, each followed by a good packet
    chain = '{NH_HOP_BY_HOP, NH_HOP_BY_HOP};
    lengths = '{16, 8};
    send_chain(1500, 50, chain, lengths);
    chain = '{NH_DEST_OPTIONS, NH_HOP_BY_HOP};
    lengths = '{8, 8};
    send_chain(1500, 50, chain, lengths);
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_HOP_BY_HOP};
    lengths = '{8, 8, 8};
    send_chain(1500, 50, chain, lengths);
    send(plain(1500), 50);
    chain = '{NH_FRAGMENT};
    lengths = '{8};
    send_chain(1500, 50, chain, lengths);
    chain = '{NH_HOP_BY_HOP, NH_FRAGMENT};
    lengths = '{8, 8};
    send_chain(1500, 50, chain, lengths);
    chain = '{NH_DEST_OPTIONS, NH_FRAGMENT};
    lengths = '{16, 8};
    send_chain(1500, 50, chain, lengths);
    send(plain(1500), 50);
    chain = '{NH_HOP_BY_HOP};
    lengths = '{HDR_WINDOW_BYTES - 32};
    send_chain(1500, 50, chain, lengths);
    chain = '{NH_DEST_OPTIONS, NH_ROUTING};
    lengths = '{HDR_WINDOW_BYTES - 40, 8};
    send_chain(1500, 50, chain, lengths);
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS};
    lengths = '{HDR_WINDOW_BYTES - 40, 8};
    send_chain(1500, 50, chain, lengths);
    send(plain(1500), 50);
    drain();
    check_counters("after bad chains and overruns");

    // fragment header behind the routing header, alone and after hop-by-hop and destination options
    chain = '{NH_ROUTING};
    lengths = '{24};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);
    send(plain(1500), 50);
    chain = '{NH_HOP_BY_HOP, NH_ROUTING};
    lengths = '{16, 24};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);
    send(plain(1500), 50);
    chain = '{NH_HOP_BY_HOP, NH_DEST_OPTIONS, NH_ROUTING};
    lengths = '{8, 16, 24};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);
    send(plain(1500), 50);

    // A fragment header at the window edge is still seen, since its type is read from the header before it.
    chain = '{NH_HOP_BY_HOP};
    lengths = '{HDR_WINDOW_BYTES - 40};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);
    chain = '{NH_DEST_OPTIONS, NH_ROUTING};
    lengths = '{16, HDR_WINDOW_BYTES - 56};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);
    send(plain(1500), 50);
    drain();
    check_counters("after fragment headers behind the routing header");

    // The walk stops at an overrun, so a fragment header behind it counts as a chain drop.
    chain = '{NH_ROUTING};
    lengths = '{HDR_WINDOW_BYTES - 32};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);
    chain = '{NH_HOP_BY_HOP};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);
    send(plain(1500), 50);

    // 44 behind a second destination-options header is not looked for
    chain = '{NH_DEST_OPTIONS, NH_DEST_OPTIONS};
    lengths = '{8, 8};
    send_chain(1500, 50, chain, lengths, NH_FRAGMENT);

    // a bad chain or fragment header in a packet that fits passes unchanged
    chain = '{NH_HOP_BY_HOP, NH_HOP_BY_HOP};
    lengths = '{8, 8};
    send_chain(1200, 50, chain, lengths);
    chain = '{NH_FRAGMENT};
    lengths = '{8};
    send_chain(1400, 52, chain, lengths);
    chain = '{NH_ROUTING};
    lengths = '{24};
    send_chain(1400, 52, chain, lengths, NH_FRAGMENT);
    drain();
    check_counters("after drops");

    // Both report slots stay busy while the report stream is held.
    skipped = reports_skipped;
    rpt_hold = 1;
    for (int i = 0; i < 3; i++)
      send(plain(1500), 51);
    wait_edges(200);
    rpt_hold = 0;
    drain();
    if (reports_skipped != skipped + 1 || reports_delivered < 2)
      fail($sformatf("report slots: %0d of three held reports were dropped, expected one", reports_skipped - skipped));
    send(plain(1500), 51);
    drain();
    check_counters("after busy report slots");

    // register access errors
    axil_read(8'h30, data, resp);
    if (resp != RESP_SLVERR || data != 0)
      fail($sformatf("AXI4-Lite: unmapped read answered %b with %h", resp, data));
    axil_write(8'h34, 32'h1234_5678, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("AXI4-Lite: unmapped write answered %b", resp));
    axil_write(REG_ID, 32'h0, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("AXI4-Lite: write to ID answered %b", resp));
    axil_write(REG_COUNTERS, 32'h0, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("AXI4-Lite: write to PKT_IN answered %b", resp));
    read_expect(REG_ID, ID_VALUE, "ID");
    write_okay(REG_TBL_INDEX, 52);
    axil_write(REG_TBL_ID, 32'hDEAD_BEEF, resp, 4'h3);
    if (resp != RESP_SLVERR)
      fail($sformatf("AXI4-Lite: TBL_ID write with partial strobes answered %b", resp));
    axil_write(REG_TBL_CFG, 32'h0000_0100, resp, 4'h1);
    if (resp != RESP_SLVERR)
      fail($sformatf("AXI4-Lite: TBL_CFG write with partial strobes answered %b", resp));
    check_tunnel(52);
    write_okay(REG_HOP_LIMIT, 32'h0000_0040);
    axil_write(REG_HOP_LIMIT, 32'hAABB_CC11, resp, 4'h2);
    read_expect(REG_HOP_LIMIT, 32'h0000_0040, "RPT_HOP_LIMIT after a write without its byte strobe");
    axil_write(REG_SRC0, 32'hAABB_CCDD, resp, 4'h5);
    read_expect(REG_SRC0, {source[0], 8'hBB, source[2], 8'hDD}, "RPT_SRC0 after a write of bytes 0 and 2");
    source[1] = 8'hBB;
    source[3] = 8'hDD;
    write_read_together(REG_TBL_INDEX, 32'h0000_02A5);
    write_read_together(REG_SRC0, {source[0], source[1], 8'h5A, source[3]});
    source[2] = 8'h5A;
    report_config.hop_limit = 8'h40;
    report_config.source = source;
    send(plain(1400), 51);
    send(plain(1400), 52);
    drain();
    table_access(1, 1, 52, 32'h0000_9100, data, resp, lost);
    send(plain(1600), 52);
    drain();
    check_tunnel(52);
    check_counters("after register errors");

    test_length_errors();
  endtask

  // TEST: REPORTS
  task automatic test_reports();
    byte unsigned source[16];
    int skipped;

    random_source(source);
    set_report_config(byte'(stimulus_random.next()), source);
    program_tunnel(60, 1, 1280, 32'h0000_0010);
    program_tunnel(61, 1, 1400, 32'h0000_0020);
    program_tunnel(62, 1, 1000, 32'h0000_0030);
    program_tunnel(63, 1, 9000, 32'h0000_0040);
    program_tunnel(64, 0, 1280, 32'h0000_0050);

    // one at a time
    send(plain(1281), 60);
    drain();
    send(plain(1500), 61);
    drain();
    send(plain(2000), 62);
    drain();
    send(plain(9001), 63);
    drain();
    send(plain(9000), 63);
    drain();

    // two back to back, then with traffic between
    skipped = reports_skipped;
    send(plain(1500), 60);
    send(plain(1600), 61);
    drain();
    send(plain(1500), 60);
    send(plain(300), 60);
    send(plain(1500), 64);
    send(plain(2500), 61);
    drain();
    if (reports_skipped != skipped)
      fail("reports: a report of two back-to-back reporting packets was dropped");

    // a new source and hop limit apply from the next report
    random_source(source);
    set_report_config(8'd1, source);
    send(plain(1300), 62);
    drain();

    // three back to back
    send(plain(1500), 60);
    send(plain(1500), 61);
    send(plain(1500), 62);
    drain();
    for (int i = 0; i < 6; i++)
      send(plain(stimulus_random.range(1281, 4000)), 60 + stimulus_random.below(4));
    drain();
    check_counters("after reports");
  endtask

  // TEST: TABLE
  // A packet on tunnel 5 is looked up; a table write follows its first beat by a set number of core cycles.
  task automatic table_race(bit ident_write, int offset, int unsigned base, ref bit covered[2][9]);
    frag_input packet;
    axil_request index_request;
    axil_request request;
    table_write_t pending;
    longint write_edge;
    int actual;

    program_tunnel(5, 0, 1500, base);
    drain();

    write_edge = edge_count + 40;
    if (!cfg_edge(write_edge))
      write_edge++;
    packet = make_input(plain(2000), 5);
    packet.not_before = write_edge - offset;
    ingress_queue.push_back(packet);

    index_request = axil_new(1, REG_TBL_INDEX, 5, 4'hF);
    request = axil_new(1, ident_write ? REG_TBL_ID : REG_TBL_CFG, ident_write ? base + 32'd100 : 32'd1400, 4'hF);
    request.start_edge = write_edge;
    axil_lock.get(1);
    axil_issue(index_request);
    pending.ident_write = ident_write;
    pending.value = request.data;
    pending.raced = 0;
    table_pending[5] = pending;
    axil_issue(request);
    axil_lock.put(1);
    if (request.resp != RESP_OKAY || request.lost)
      fail($sformatf("table: racing write answered %b", request.resp));
    pending = table_pending[5];
    if (ident_write) begin
      if (!pending.raced)
        table_model[5].ident = request.data;
    end else begin
      table_model[5].mtu = 1400;
    end
    table_pending.delete(5);

    actual = int'(write_edge - packet.first_edge);
    if (actual >= 0 && actual <= 8)
      covered[ident_write][actual] = 1;
    drain();

    send(plain(2000), 5);
    send(plain(2000), 5);
    drain();
    check_tunnel(5);
  endtask

  // An identifier read of the tunnel, with the first beat of a packet planned for offset cycles before the
  // read address is taken (size 0 sends none). Gives the cycles from the address to the response, and the
  // offset that the packet really had.
  task automatic timed_read(int tunnel, int size, int offset, int accept_delay, output longint cycles,
                            output longint actual);
    frag_input packet;
    axil_request index_request;
    axil_request request;
    longint read_edge;

    read_edge = edge_count + 40;
    if (!cfg_edge(read_edge))
      read_edge++;
    if (size > 0) begin
      packet = make_input(plain(size), tunnel);
      packet.not_before = read_edge + accept_delay - offset;
      ingress_queue.push_back(packet);
    end
    index_request = axil_new(1, REG_TBL_INDEX, tunnel, 4'hF);
    request = axil_new(0, REG_TBL_ID, 0, 4'h0);
    request.start_edge = read_edge;
    axil_lock.get(1);
    axil_issue(index_request);
    axil_issue(request);
    axil_lock.put(1);
    drain();

    cycles = request.done_edge - request.accept_edge;
    actual = (size > 0) ? request.accept_edge - packet.first_edge : request.accept_edge - read_edge;
    if (request.resp != RESP_OKAY || request.read_data != table_model[tunnel].ident)
      fail($sformatf("table: tunnel %0d identifier read %0d (%b), expected %0d", tunnel, request.read_data,
                     request.resp, table_model[tunnel].ident));
  endtask

  // A packet of at most 1,280 bytes cannot be oversize and reads nothing from the table, so it never
  // delays an access to its entry.
  task automatic short_packet_access();
    longint idle_cycles;
    longint cycles;
    longint accept_delay;
    longint actual;
    bit covered[17];
    int size;

    foreach (covered[i])
      covered[i] = 0;
    program_tunnel(9, 0, 1500, 32'h0900_0000);
    drain();
    timed_read(9, 0, 0, 0, idle_cycles, accept_delay);
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        size = (pass == 0) ? 1280 : 1271 + offset;
        timed_read(9, size, offset, int'(accept_delay), cycles, actual);
        if (actual >= -8 && actual <= 8)
          covered[actual + 8] = 1;
        if (cycles != idle_cycles)
          fail($sformatf("table: a %0d-byte packet %0d cycles ahead of an identifier read of its tunnel %s",
                         size, actual, $sformatf("changes its response time from %0d to %0d cycles", idle_cycles,
                                                 cycles)));
      end
    end
    foreach (covered[i])
      if (!covered[i])
        fail($sformatf("bench: no short packet came %0d cycles ahead of an identifier read", i - 8));
  endtask

  task automatic test_table();
    bit covered[2][9];
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    int unsigned base;

    foreach (covered[i, j])
      covered[i][j] = 0;
    program_tunnel(6, 0, 1280, 32'h0600_0000);
    program_tunnel(7, 0, 1500, 32'h0700_0000);
    program_tunnel(8, 0, 1280, 32'h0800_0000);

    // MTU 1,500 and identifier 100, then an MTU write of 1,400 while the write-back is pending
    // Negative offsets put the lookup behind a write that is already crossing to the core clock.
    base = 100;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -14; offset <= 8; offset++) begin
        table_race(kind, offset, base, covered);
        base += 1000;
      end
    end
    foreach (covered[i, j])
      if (!covered[i][j]) begin
        if (i == 1)
          fail($sformatf("table: no identifier write landed %0d cycles after a lookup", j));
        else
          fail($sformatf("table: no MTU write landed %0d cycles after a lookup", j));
      end

    short_packet_access();

    // policy change between packets
    send(plain(1500), 8);
    drain();
    table_access(1, 0, 8, {15'd0, 1'b1, 2'd0, 14'd1280}, data, resp, lost);
    send(plain(1500), 8);
    drain();
    table_access(1, 0, 8, {15'd0, 1'b0, 2'd0, 14'd1280}, data, resp, lost);
    send(plain(1500), 8);
    drain();

    // register and table access during traffic, away from the tunnels in use
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send(plain(stimulus_random.range(1281, 3000)), 6 + stimulus_random.below(2));
          send(plain(stimulus_random.range(65, 1280)), 8);
        end
      end
      begin
        for (int i = 0; i < 6; i++) begin
          sample_counters();
          program_tunnel(600 + 100 * i, i % 2, 1280 + 8 * i, 32'h9000_0000 + i);
          check_tunnel(600 + 100 * i);
          table_access(0, 0, 6, 0, data, resp, lost);
          if (resp != RESP_OKAY || data != {15'd0, 1'b0, 2'd0, 14'd1280})
            fail($sformatf("table: TBL_CFG of tunnel 6 read %h during traffic", data));
          wait_edges(stimulus_random.range(10, 200));
        end
      end
    join
    drain();
    for (int tunnel = 5; tunnel <= 8; tunnel++)
      check_tunnel(tunnel);
    check_counters("after table access");
  endtask

  // TEST: RESETS
  localparam int SCRATCH_TUNNEL = 90;
  localparam int AFTER_RESET_TUNNEL = 91;
  bit traffic_on;

  task automatic keep_traffic();
    while (traffic_on) begin
      if (ingress_queue.size() < 2 && !ingress_pause)
        send_mixed();
      @(posedge core_clk);
    end
  endtask

  // After a core reset a pending identifier write-back may be lost, so each tunnel reads back once.
  task automatic resync_tunnels(longint first, longint last);
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    int tunnel;
    int unsigned expected;
    foreach (mix_tunnels[i]) begin
      tunnel = mix_tunnels[i];
      expected = table_model[tunnel].ident;
      table_access(0, 1, tunnel, 0, data, resp, lost);
      if (resp != RESP_OKAY)
        fail($sformatf("reset: identifier read of tunnel %0d answered %b", tunnel, resp));
      else if (data != expected && !(data == expected - 1 && ident_taken_edge.exists(tunnel) &&
                                     ident_taken_edge[tunnel] >= first - 16 && ident_taken_edge[tunnel] <= last))
        fail($sformatf("reset: tunnel %0d identifier %0d after a core reset, expected %0d", tunnel, data, expected));
      else begin
        table_model[tunnel].ident = data;
        ident_seen.delete((longint'(tunnel) << 32) | longint'(data));
      end
    end
  endtask

  task automatic reset_once(bit core, bit cfg, int offset);
    axil_request index_request;
    axil_request request;
    axil_request in_reset_access;
    bit in_reset_used;
    axil_request after;
    frag_input packet;
    longint first;
    longint last;
    longint start;
    int unsigned scratch_old;
    int unsigned scratch_new;
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;
    report_config_t reset_config;
    bit scratch_settled;

    reset_config.hop_limit = 8'hFF;
    foreach (reset_config.source[i])
      reset_config.source[i] = 8'h00;
    if (cfg) begin
      report_config_alt = reset_config;
      report_alt_first = edge_count;
      report_alt_last = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_edges(40);
    end

    // a scratch identifier write is between the clocks when the reset pin falls
    scratch_old = table_model[SCRATCH_TUNNEL].ident;
    scratch_new = scratch_old + 1000;
    start = edge_count + 30;
    if (!cfg_edge(start))
      start++;
    first = start + offset;
    last = first + RESET_CYCLES - 1;
    index_request = axil_new(1, REG_TBL_INDEX, SCRATCH_TUNNEL, 4'hF);
    request = axil_new(1, REG_TBL_ID, scratch_new, 4'hF);
    request.start_edge = start;
    axil_lock.get(1);
    axil_issue(index_request);
    axil_queue.push_back(request);

    if (core) begin
      traffic_on = 0;
      core_low_first = first;
      core_low_last = last;
    end
    if (cfg) begin
      cfg_low_first = first;
      cfg_low_last = last;
    end
    if (cfg)
      report_alt_last = last;

    wait_until_edge(first - 1);
    @(negedge core_clk);
    if (core)
      core_rst_n = 1'b0;
    if (cfg)
      cfg_rst_n = 1'b0;

    // The first packet and the first access after release are queued while the pins are low.
    if (core) begin
      ingress_queue.delete();
      packet = make_input(plain(1500), AFTER_RESET_TUNNEL);
      packet.not_before = last + 1;
      ingress_queue.push_back(packet);
    end
    while (!request.done && edge_count < last - 4)
      @(posedge core_clk);
    in_reset_access = null;
    in_reset_used = 0;
    if (core && !cfg && request.done) begin
      case (offset % 4)
        0: in_reset_access = axil_new(0, REG_COUNTERS + 8'(4 * (offset % COUNTER_COUNT)), 0, 4'h0);
        1: in_reset_access = axil_new(0, REG_TBL_ID, 0, 4'h0);
        2: in_reset_access = axil_new(1, REG_TBL_ID, scratch_new + 5, 4'hF);
        default: in_reset_access = axil_new(0, REG_STATUS, 0, 4'h0);
      endcase
      in_reset_access.start_edge = first + CORE_GRACE + 1;
      axil_queue.push_back(in_reset_access);
      in_reset_used = 1;
    end
    if (cfg)
      after = axil_new(1, REG_TBL_INDEX, 10'h155, 4'hF);
    else
      after = axil_new(0, REG_COUNTERS, 0, 4'h0);
    after.start_edge = cfg ? first + CFG_GRACE : last + 1;
    axil_queue.push_back(after);

    wait_until_edge(last);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    if (cfg) begin
      report_config = reset_config;
      report_alt_last = last;
    end

    while (!after.done)
      @(posedge core_clk);
    axil_lock.put(1);

    // what the port saw inside the reset
    if (cfg && !request.done)
      fail("reset: scratch write neither answered nor lost");
    if (in_reset_used) begin
      if (in_reset_access.address != REG_STATUS && in_reset_access.accept_edge >= first + CORE_GRACE &&
          in_reset_access.accept_edge <= last && (in_reset_access.resp != RESP_SLVERR || in_reset_access.read_data != 0))
        fail($sformatf("reset: access to %h during the core reset answered %b with %h", in_reset_access.address,
                       in_reset_access.resp, in_reset_access.read_data));
      if (in_reset_access.address == REG_STATUS && in_reset_access.resp == RESP_OKAY &&
          in_reset_access.accept_edge >= first + CORE_GRACE && in_reset_access.accept_edge <= last &&
          !in_reset_access.read_data[0])
        fail("reset: STATUS does not show the core in reset");
    end
    if (cfg) begin
      if (after.resp != RESP_OKAY || after.lost)
        fail($sformatf("reset: first AXI4-Lite write after the cfg reset answered %b", after.resp));
      if (after.accept_edge <= last)
        fail("reset: AXI4-Lite write accepted during the cfg reset");
      read_expect(REG_TBL_INDEX, 32'h155, "TBL_INDEX written in the first cycle after the cfg reset");
      read_expect(REG_HOP_LIMIT, 32'hFF, "RPT_HOP_LIMIT after the cfg reset");
      for (int i = 0; i < 4; i++)
        read_expect(REG_SRC0 + 8'(4 * i), 32'h0, "RPT_SRC after the cfg reset");
    end else if (after.resp != RESP_OKAY && !(after.resp == RESP_SLVERR && after.read_data == 0)) begin
      fail($sformatf("reset: first counter read after the core reset answered %b", after.resp));
    end

    // The scratch write may land or not when the reset cuts it, but an error response means no effect.
    table_access(0, 1, SCRATCH_TUNNEL, 0, data, resp, lost);
    scratch_settled = request.done && !request.lost && request.resp == RESP_OKAY;
    if (scratch_settled && data != scratch_new)
      fail($sformatf("reset: scratch identifier %0d after an OKAY write of %0d", data, scratch_new));
    else if (request.resp == RESP_SLVERR && request.accept_edge >= first + CORE_GRACE && data != scratch_old)
      fail($sformatf("reset: scratch identifier %0d after a refused write, expected %0d", data, scratch_old));
    else if (data != scratch_old && data != scratch_new)
      fail($sformatf("reset: scratch identifier %0d, neither %0d nor %0d", data, scratch_old, scratch_new));
    table_model[SCRATCH_TUNNEL].ident = data;

    read_expect(REG_STATUS, 32'h0, "STATUS after reset");
    if (core) begin
      while (ingress_busy || ingress_queue.size() > 0)
        @(posedge core_clk);
      drain();
      resync_tunnels(first, last);
      check_counters("after a core reset");
      traffic_on = 1;
      fork
        keep_traffic();
      join_none
    end
  endtask

  // TEST MODE
  // The clock mux has no glitch guard, so test_mode only changes while both clocks are low.
  task automatic switch_register_clock(bit core_clock);
    axil_lock.get(1);
    while (axil_busy || axil_queue.size() > 0)
      @(posedge core_clk);
    @(negedge core_clk);
    while (cfg_clk)
      @(negedge core_clk);
    test_mode = core_clock;
    registers_on_core_clock = core_clock;
    axil_lock.put(1);
  endtask

  // With test_mode high the register domain runs on core_clk and its reset follows the pin.
  task automatic test_mode_phase();
    switch_register_clock(1);
    read_expect(REG_ID, ID_VALUE, "ID in test mode");
    write_okay(REG_HOP_LIMIT, 32'h0000_005A);
    read_expect(REG_HOP_LIMIT, 32'h0000_005A, "RPT_HOP_LIMIT in test mode");
    write_okay(REG_TBL_INDEX, 32'h0000_0133);
    read_expect(REG_TBL_INDEX, 32'h0000_0133, "TBL_INDEX in test mode");

    cfg_low_first = edge_count + 4;
    cfg_low_last = cfg_low_first + RESET_CYCLES - 1;
    wait_until_edge(cfg_low_first - 1);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    wait_until_edge(cfg_low_last);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    read_expect(REG_HOP_LIMIT, 32'h0000_00FF, "RPT_HOP_LIMIT after a cfg reset in test mode");
    read_expect(REG_TBL_INDEX, 32'h0000_0000, "TBL_INDEX after a cfg reset in test mode");
    switch_register_clock(0);
    read_expect(REG_ID, ID_VALUE, "ID after test mode");
  endtask

  task automatic test_reset(bit core, bit cfg);
    byte unsigned source[16];
    if (cfg && !core)
      test_mode_phase();
    random_source(source);
    set_report_config(8'd99, source);
    setup_mix(70, 32'h0300_0000 * seed);
    program_tunnel(SCRATCH_TUNNEL, 0, 1280, 32'h5000_0000);
    program_tunnel(AFTER_RESET_TUNNEL, 0, 1280, 32'h6000_0000);
    traffic_on = 1;
    fork
      keep_traffic();
    join_none
    for (int offset = 0; offset < 10; offset++) begin
      wait_edges(60 + stimulus_random.below(80));
      reset_once(core, cfg, offset);
    end
    traffic_on = 0;
    drain();
    check_counters("at the end");
    foreach (mix_tunnels[i])
      check_tunnel(mix_tunnels[i]);
  endtask

  // TEST: RANDOM
  task automatic test_random();
    byte unsigned source[16];
    bit [31:0] data;
    bit [1:0] resp;
    bit lost;

    backpressure_used = 1;
    latency_enforced = 0;
    axil_ready_percent = 60;
    random_source(source);
    set_report_config(byte'(stimulus_random.next()), source);
    setup_mix(100, 32'h0400_0000 * seed);
    mix_gap_percent = 10;
    mix_gap_max = 4;
    fork
      begin
        for (int i = 0; i < 110; i++)
          send_mixed();
      end
      vary_ready(30);
      begin
        for (int i = 0; i < 5; i++) begin
          wait_edges(stimulus_random.range(50, 300));
          sample_counters();
          program_tunnel(200 * i + 150, stimulus_random.chance(50), stimulus_random.range(1, 16383), stimulus_random.next());
          check_tunnel(200 * i + 150);
          table_access(0, 0, mix_report_tunnels[0], 0, data, resp, lost);
          if (resp != RESP_OKAY || data[16] != 1'b1)
            fail($sformatf("table: TBL_CFG of reporting tunnel %0d read %h during traffic", mix_report_tunnels[0], data));
        end
      end
    join
    drain();
    check_counters("after the random mix");
    foreach (mix_tunnels[i])
      check_tunnel(mix_tunnels[i]);
  endtask

  // RUN
  initial begin
    bit [31:0] data;
    bit [1:0] resp;

    errors = 0;
    judging = 0;
    packet_number = 0;
    progress_edge = 0;
    max_latency = -1;
    latency_samples = 0;
    max_frag_cycles = -1;
    frag_samples = 0;
    backpressure_used = 0;
    latency_enforced = 1;
    ingress_current = null;
    ingress_busy = 0;
    ingress_beat = 0;
    ingress_gap = 0;
    ingress_pause = 0;
    egress_beats = 0;
    report_beats = 0;
    egress_stalled = 0;
    report_stalled = 0;
    reports_delivered = 0;
    reports_skipped = 0;
    m_ready_percent = 100;
    rpt_ready_percent = 100;
    rpt_hold = 0;
    axil_active = null;
    axil_busy = 0;
    axil_manual = 0;
    together_start = 0;
    axil_active_since = 0;
    axil_address_done = 0;
    axil_data_done = 0;
    axil_b_stalled = 0;
    axil_r_stalled = 0;
    axil_ready_percent = 100;
    axil_lock = new(1);
    registers_on_core_clock = 0;
    mix_gap_percent = 0;
    mix_gap_max = 0;
    traffic_on = 0;
    report_alt_first = -1;
    report_alt_last = -2;
    report_config.hop_limit = 8'hFF;
    foreach (report_config.source[i])
      report_config.source[i] = 8'h00;
    foreach (counts_expected[i])
      counts_expected[i] = 0;
    foreach (counts_read[i])
      counts_read[i] = 0;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b0;
    rpt_axis_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus_random = new(seed);
    ready_random = new(seed + 1000);
    axil_random = new(seed + 2000);
    watchdog_edges = (test_name == "workload") ? 12000 : 40000;

    // Both pins are low from time zero; nothing is judged until the synchronizers have acted.
    core_low_first = 1;
    core_low_last = 24;
    cfg_low_first = 1;
    cfg_low_last = 24;
    if (HDR_WINDOW_BYTES < 96 || HDR_WINDOW_BYTES > 192 || HDR_WINDOW_BYTES % 8 != 0)
      fail($sformatf("bench: a header window of %0d bytes is not one that the design takes", HDR_WINDOW_BYTES));
    check_model();
    wait_until_edge(CORE_GRACE + 1);
    judging = 1;
    wait_until_edge(24);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_edges(8);
    read_expect(REG_ID, ID_VALUE, "ID");

    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "ingress_gaps": test_ingress_gaps();
      "errors": test_errors();
      "reports": test_reports();
      "table": test_table();
      "reset_core": test_reset(1, 0);
      "reset_cfg": test_reset(0, 1);
      "reset_both": test_reset(1, 1);
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // FIGURES
    if (!backpressure_used) begin
      if (latency_samples == 0)
        fail("no packet gave a latency sample");
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (test_name == "workload") begin
      if (frag_samples == 0)
        fail("no fragmented packet left the block");
      $display("FIGURE frag_cycles %0d", max_frag_cycles);
    end
    $display("test %s seed %0d window %0d: %0d packets, %0d reports sent, %0d dropped for busy slots, %0d edges",
             test_name, seed, HDR_WINDOW_BYTES, packet_number, reports_delivered, reports_skipped, edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
