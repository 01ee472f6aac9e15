// Unit testbench of the report generator against the Packet Too Big layout.
module report_read_port_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam int BEATS = 20;
  localparam int RING = 4;                // expected reports held at once
  localparam int SLOT_FREE_LAG = 1;       // cycles a freed slot may still read as busy
  localparam logic [15:0] UPPER_LENGTH = 16'd1240;
  localparam logic [7:0] ICMPV6 = 8'd58;
  localparam logic [7:0] TOO_BIG = 8'd2;

  // PORTS
  logic         clk;
  logic         rst;
  logic [7:0]   cfg_hop_limit;
  logic [127:0] cfg_src_addr;
  logic         rpt_slot_free;
  logic         rpt_cap_valid;
  logic [511:0] rpt_cap_data;
  logic         rpt_cap_first;
  logic         rpt_cap_last;
  logic [13:0]  rpt_cap_mtu;
  logic         rpt_axis_tvalid;
  logic         rpt_axis_tready;
  logic [511:0] rpt_axis_tdata;
  logic [63:0]  rpt_axis_tkeep;
  logic         rpt_axis_tlast;
  logic         count_rpt_sent;

  frag_report dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .cfg_hop_limit   (cfg_hop_limit),
    .cfg_src_addr    (cfg_src_addr),
    .rpt_slot_free   (rpt_slot_free),
    .rpt_cap_valid   (rpt_cap_valid),
    .rpt_cap_data    (rpt_cap_data),
    .rpt_cap_first   (rpt_cap_first),
    .rpt_cap_last    (rpt_cap_last),
    .rpt_cap_mtu     (rpt_cap_mtu),
    .rpt_axis_tvalid (rpt_axis_tvalid),
    .rpt_axis_tready (rpt_axis_tready),
    .rpt_axis_tdata  (rpt_axis_tdata),
    .rpt_axis_tkeep  (rpt_axis_tkeep),
    .rpt_axis_tlast  (rpt_axis_tlast),
    .count_rpt_sent  (count_rpt_sent)
  );

  // OPTIONS
  int    seed = 1;
  string ready_mode = "always";
  int    ready_pct = 50;
  int    burst_max = 16;
  int    reports = 100;
  int    gap_min = 1;
  int    gap_max = 48;
  int    back_to_back_pct = 30;
  int    beat_gap_pct = 0;
  int    packet_beats = 0;
  int    cycle_limit;
  int    cycles_bound = 0;                // most cycles from a report's first beat offered to its last taken
  bit    started = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("burst_max=%d", burst_max));
    void'($value$plusargs("reports=%d", reports));
    void'($value$plusargs("gap_min=%d", gap_min));
    void'($value$plusargs("gap_max=%d", gap_max));
    void'($value$plusargs("back_to_back_pct=%d", back_to_back_pct));
    void'($value$plusargs("beat_gap_pct=%d", beat_gap_pct));
    void'($value$plusargs("packet_beats=%d", packet_beats));
    void'($value$plusargs("cycles_bound=%d", cycles_bound));
    cycle_limit = reports * 400 + 5000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    if (ready_mode == "always")
      ready_pct = 100;
    else if (ready_mode == "alternate" || ready_mode == "bursts")
      ready_pct = 50;
    else if (ready_mode != "random")
      $fatal(1, "BENCH FAIL: unknown ready pattern %s", ready_mode);
    if (ready_pct < 1 || ready_pct > 100 || burst_max < 1 || gap_max < gap_min || gap_min < 0
        || (packet_beats != 0 && packet_beats <= BEATS))
      $fatal(1, "BENCH FAIL: bad options");
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  // FAILURE
  int edge_count = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    $fatal(1, "report_read_port_tb failed");
  endtask

  function automatic logic [511:0] random_beat();
    logic [511:0] value;

    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  // STIMULUS
  // Every random choice is made in this one process, so the seed alone fixes
  // the run.
  int drops = 0;
  int captures = 0;

  initial begin
    logic [511:0] beat_data [BEATS];
    logic [13:0]  mtu;
    int           beat;
    int           gap;
    int           ready_run;
    bit           ready_level;
    bit           ready_next;

    // Options first
    #0;
    void'($urandom(seed));
    cfg_hop_limit = 8'($urandom_range(1, 255));
    cfg_src_addr = {$urandom, $urandom, $urandom, $urandom};
    rst = 1'b1;
    rpt_cap_valid = 1'b0;
    rpt_cap_data = '0;
    rpt_cap_first = 1'b0;
    rpt_cap_last = 1'b0;
    rpt_cap_mtu = '0;
    rpt_axis_tready = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    started = 1'b1;

    beat = BEATS;
    gap = $urandom_range(0, 4);
    ready_level = 1'b1;
    ready_run = 0;
    forever begin
      // Ready pattern
      case (ready_mode)
        "always": ready_next = 1'b1;
        "alternate": ready_next = !rpt_axis_tready;
        "random": ready_next = $urandom_range(1, 100) <= ready_pct;
        default: begin
          if (ready_run == 0) begin
            ready_level = !ready_level;
            ready_run = $urandom_range(1, burst_max);
          end
          ready_run--;
          ready_next = ready_level;
        end
      endcase
      rpt_axis_tready = ready_next;

      // Idle capture bus carries noise
      rpt_cap_valid = 1'b0;
      rpt_cap_data = random_beat();
      rpt_cap_first = 1'($urandom);
      rpt_cap_last = 1'($urandom);

      // Capture
      if (beat < BEATS) begin
        if (beat_gap_pct == 0 || $urandom_range(1, 100) > beat_gap_pct) begin
          rpt_cap_valid = 1'b1;
          rpt_cap_data = beat_data[beat];
          rpt_cap_first = 1'b0;
          rpt_cap_last = beat == BEATS - 1;
          beat++;

          // With packet_beats set, packets arrive back to back, and one that
          // is dropped still takes all its beats.
          if (beat == BEATS && packet_beats != 0)
            gap = packet_beats - BEATS;
          else if (beat == BEATS)
            gap = $urandom_range(1, 100) <= back_to_back_pct ? gap_min : $urandom_range(gap_min, gap_max);
        end
      end else if (gap > 0) begin
        gap--;
        rpt_cap_mtu = 14'($urandom);
      end else if (captures < reports) begin
        // A packet that finds no slot is dropped, as the fragmenter does.
        if (rpt_slot_free === 1'b1) begin
          for (int index = 0; index < BEATS; index++)
            beat_data[index] = random_beat();
          mtu = 14'($urandom_range(1280, 16383));
          rpt_cap_valid = 1'b1;
          rpt_cap_data = beat_data[0];
          rpt_cap_first = 1'b1;
          rpt_cap_last = 1'b0;
          rpt_cap_mtu = mtu;
          beat = 1;
          captures++;
        end else begin
          drops++;
          gap = packet_beats != 0 ? packet_beats - 1 : $urandom_range(gap_min, gap_max);
        end
      end
      @(negedge clk);
    end
  end

  // REFERENCE
  logic [511:0] expected [RING][BEATS];
  logic [511:0] monitor_beat [BEATS];
  logic [13:0]  monitor_mtu;
  int           monitor_index = BEATS;

  function automatic logic [7:0] byte_of(input logic [511:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  task automatic build_report(input int ring_index);
    logic [31:0]  sum;
    logic [15:0]  checksum;
    logic [511:0] row;
    logic [7:0]   header [48];

    // Checksum
    sum = 0;
    for (int index = 0; index < 16; index += 2)
      sum += 32'({cfg_src_addr[127 - 8*index -: 8], cfg_src_addr[119 - 8*index -: 8]});
    for (int index = 8; index < 24; index += 2)
      sum += 32'({byte_of(monitor_beat[0], index), byte_of(monitor_beat[0], index + 1)});
    sum += 32'(UPPER_LENGTH);
    sum += 32'(ICMPV6);
    sum += {16'd0, TOO_BIG, 8'd0};
    sum += 32'(monitor_mtu);
    for (int index = 0; index < 1232; index += 2)
      sum += 32'({byte_of(monitor_beat[index / 64], index % 64), byte_of(monitor_beat[index / 64], index % 64 + 1)});
    while (sum[31:16] != 0)
      sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    checksum = ~sum[15:0];

    // IPv6 and ICMPv6 headers
    header[0] = 8'h60;
    header[1] = 8'h00;
    header[2] = 8'h00;
    header[3] = 8'h00;
    header[4] = UPPER_LENGTH[15:8];
    header[5] = UPPER_LENGTH[7:0];
    header[6] = ICMPV6;
    header[7] = cfg_hop_limit;
    for (int index = 0; index < 16; index++) begin
      header[8 + index] = cfg_src_addr[127 - 8*index -: 8];
      header[24 + index] = byte_of(monitor_beat[0], 8 + index);
    end
    header[40] = TOO_BIG;
    header[41] = 8'd0;
    header[42] = checksum[15:8];
    header[43] = checksum[7:0];
    header[44] = 8'd0;
    header[45] = 8'd0;
    header[46] = {2'd0, monitor_mtu[13:8]};
    header[47] = monitor_mtu[7:0];

    // Rows
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int index = 0; index < 48; index++)
        row[8*index +: 8] = beat == 0 ? header[index] : byte_of(monitor_beat[beat - 1], 16 + index);
      row[511:384] = monitor_beat[beat][127:0];
      expected[ring_index][beat] = row;
    end
  endtask

  function automatic string describe(input logic [511:0] got, input logic [511:0] want);
    int first = -1;
    int count = 0;

    for (int index = 0; index < 64; index++) begin
      if (got[8*index +: 8] !== want[8*index +: 8]) begin
        if (first < 0)
          first = index;
        count++;
      end
    end
    return $sformatf("%0d bytes differ, first byte %0d is %h, expected %h", count, first, got[8*first +: 8],
                     want[8*first +: 8]);
  endfunction

  // CHECKER
  int       captured = 0;       // captures whose last beat is in
  int       opened = 0;         // captures whose first beat is in
  int       sent = 0;           // reports whose last beat was taken
  int       sent_pulses = 0;
  int       send_beat = 0;
  int       beats_taken = 0;
  int       cycles_ready = 0;
  int       ready_cycles = 0;
  int       run_cycles = 0;
  int       first_offer;
  bit       offered = 1'b0;
  int       report_cycles_min = 0;
  int       report_cycles_max = 0;
  longint   report_cycles_sum = 0;
  int       sent_history [SLOT_FREE_LAG + 1] = '{default: 0};
  logic     last_valid = 1'b0;
  logic     last_ready = 1'b0;
  logic [511:0] last_data;

  always @(posedge clk) begin
    edge_count++;
    if (started) begin
      // Control outputs known
      if ($isunknown({rpt_axis_tvalid, rpt_slot_free, count_rpt_sent}))
        fail("unknown control output");

      // Slot handshake
      for (int index = SLOT_FREE_LAG; index > 0; index--)
        sent_history[index] = sent_history[index - 1];
      sent_history[0] = sent;
      if (rpt_cap_valid && rpt_cap_first && !rpt_slot_free)
        fail("bench started a capture without a free slot");
      if (opened - sent >= 2 && rpt_slot_free)
        fail($sformatf("rpt_slot_free high with %0d slots in use", opened - sent));
      if (opened - sent_history[SLOT_FREE_LAG] < 2 && !rpt_slot_free)
        fail($sformatf("rpt_slot_free still low %0d cycles after the last beat of a report", SLOT_FREE_LAG + 1));

      // Stream
      if (last_valid && !last_ready) begin
        if (!rpt_axis_tvalid)
          fail("tvalid fell before the beat was taken");
        else if (rpt_axis_tdata !== last_data)
          fail("tdata changed before the beat was taken");
      end
      if (rpt_axis_tvalid) begin
        if ($isunknown({rpt_axis_tdata, rpt_axis_tkeep, rpt_axis_tlast}))
          fail($sformatf("unknown bits on the stream, report %0d beat %0d", sent, send_beat));
        if (sent >= captured)
          fail($sformatf("beat offered before report %0d was captured", sent));
        if (rpt_axis_tdata !== expected[sent % RING][send_beat])
          fail($sformatf("report %0d beat %0d: %s", sent, send_beat,
                         describe(rpt_axis_tdata, expected[sent % RING][send_beat])));
        if (rpt_axis_tkeep !== '1)
          fail($sformatf("report %0d beat %0d: tkeep %h", sent, send_beat, rpt_axis_tkeep));
        if (rpt_axis_tlast !== (send_beat == BEATS - 1))
          fail($sformatf("report %0d beat %0d: tlast %b", sent, send_beat, rpt_axis_tlast));
        if (send_beat == 0 && !offered) begin
          offered = 1'b1;
          first_offer = edge_count;
        end
      end

      // Rate
      run_cycles++;
      if (rpt_axis_tready)
        ready_cycles++;
      if (rpt_axis_tready && captured > sent)
        cycles_ready++;
      if (rpt_axis_tvalid && rpt_axis_tready) begin
        beats_taken++;
        send_beat++;
        if (send_beat == BEATS) begin
          int cycles;

          cycles = edge_count - first_offer + 1;
          report_cycles_sum += longint'(cycles);
          if (sent == 0 || cycles < report_cycles_min)
            report_cycles_min = cycles;
          if (cycles > report_cycles_max)
            report_cycles_max = cycles;
          if (cycles_bound > 0 && cycles > cycles_bound)
            fail($sformatf("report %0d took %0d cycles from its first beat offered to its last taken, more than %0d",
                           sent, cycles, cycles_bound));
          sent++;
          send_beat = 0;
          offered = 1'b0;
        end
      end
      last_valid = rpt_axis_tvalid;
      last_ready = rpt_axis_tready;
      last_data = rpt_axis_tdata;

      // Counter pulse
      if (count_rpt_sent)
        sent_pulses++;
      if (sent_pulses > sent)
        fail("count_rpt_sent pulsed without a report");

      // Capture monitor
      if (rpt_cap_valid) begin
        if (rpt_cap_first) begin
          if (monitor_index != BEATS)
            fail("capture started inside a capture");
          monitor_index = 0;
          monitor_mtu = rpt_cap_mtu;
          opened++;
        end
        monitor_beat[monitor_index] = rpt_cap_data;
        monitor_index++;
        if (monitor_index == BEATS) begin
          if (captured - sent >= RING)
            fail("expected reports overflow");
          build_report(captured % RING);
          captured++;
        end
      end

      // End of run
      if (sent == reports && sent_pulses == reports && !rpt_axis_tvalid) begin
        if (!rpt_slot_free)
          fail("slots still in use after the last report");
        if (captures != reports)
          fail("capture count mismatch");
        $display("RATE ready=%s pct=%0d reports=%0d beats=%0d cycles_ready=%0d beats_per_ready_cycle=%.3f"
                 , ready_mode, ready_pct, sent, beats_taken, cycles_ready
                 , real'(beats_taken) / real'(cycles_ready));
        $display("REPORT CYCLES first offer to last accept min=%0d avg=%.1f max=%0d drops=%0d edges=%0d ready_duty=%.3f"
                 , report_cycles_min, real'(report_cycles_sum) / real'(sent), report_cycles_max, drops
                 , edge_count, real'(ready_cycles) / real'(run_cycles));
        $display("BENCH PASS seed=%0d ready=%s reports=%0d", seed, ready_mode, sent);
        $finish;
      end
      if (edge_count > cycle_limit)
        fail($sformatf("time out with %0d of %0d reports sent", sent, reports));
    end
  end

endmodule
