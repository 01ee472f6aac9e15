// Unit testbench of the input buffer driven to full under the ingress rule for fifo_free.
module fifo_full_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HIGH_NS = 0.444;
  localparam real LOW_NS = 0.445;
  localparam int DEPTH = 64;
  localparam int SLICES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int READ_LATENCY = 2;      // cycles from a write to its beat at the output
  localparam int DRAIN_LIMIT = 4 * DEPTH;

  // PORTS
  logic         clk = 1'b0;
  logic         rst;
  logic         fifo_wr_valid;
  logic [511:0] fifo_wr_data;
  logic         fifo_wr_last;
  logic [6:0]   fifo_wr_bytes;
  logic [6:0]   fifo_free;
  logic         fifo_rd_valid;
  logic         fifo_rd_ready;
  logic [511:0] fifo_rd_data;
  logic         fifo_rd_last;
  logic [6:0]   fifo_rd_bytes;

  frag_fifo dut (
    .clk           (clk),
    .rst           (rst),
`ifdef FIFO_SCAN_EN
    .scan_en       (1'b0),                // from release 4.0 the buffer quiets its macros in scan shift
`endif
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_wr_last  (fifo_wr_last),
    .fifo_wr_bytes (fifo_wr_bytes),
    .fifo_free     (fifo_free),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_ready (fifo_rd_ready),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_last  (fifo_rd_last),
    .fifo_rd_bytes (fifo_rd_bytes)
  );

  always begin
    #(LOW_NS);
    clk = 1'b1;
    #(HIGH_NS);
    clk = 1'b0;
  end

  // OPTIONS
  int seed = 1;
  int cycles = 200000;
  int write_pct = 90;          // chance that the editor offers a beat
  int pause_pct = 1;           // chance that a long editor pause starts
  int pause_max = 160;
  int ready_pct = 80;          // chance of fifo_rd_ready outside stalls
  int stall_pct = 1;           // chance that a long reader stall starts
  int stall_max = 240;
  int packet_max = 32;
  int resets = 0;              // resets in mid-traffic after the first
  int overrun = 0;             // beats forced past a full buffer
  int error_limit = 20;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("write_pct=%d", write_pct));
    void'($value$plusargs("pause_pct=%d", pause_pct));
    void'($value$plusargs("pause_max=%d", pause_max));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("packet_max=%d", packet_max));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("overrun=%d", overrun));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (write_pct < 1 || write_pct > 100 || ready_pct < 1 || ready_pct > 100 || pause_max < DEPTH
        || stall_max < DEPTH || packet_max < 1 || cycles < 1 || resets < 0 || overrun < 0)
      $fatal(1, "BENCH FAIL: bad options");
  end

  // FAILURE
  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk)
    cycle++;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("fifo_full_tb: %s", message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping: %s", errors, figures());
      $fatal(1, "fifo_full_tb: %0d errors", errors);
    end
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic [511:0] data;
    logic         last;
    logic [6:0]   bytes;
  } beat_t;

  beat_t       expected [$];
  int          unread = 0;             // beats written and not yet popped, at the start of the cycle
  longint      written = 0;
  longint      read = 0;
  longint      written_since_reset = 0;
  longint      read_since_reset = 0;
  longint      written_one_ago = 0;
  longint      written_two_ago = 0;
  int          full_times = 0;
  int          free_zero_cycles = 0;
  int          most_unread = 0;
  logic [31:0] next_read_sequence;
  logic        sequence_known = 1'b0;
  logic        held = 1'b0;             // valid without ready in the last cycle
  beat_t       held_beat;

  always @(posedge clk) begin
    beat_t pushed;
    beat_t popped;
    bit    pop;
    int    unread_next;

    if (rst) begin
      expected.delete();
      unread <= 0;
      written_since_reset = 0;
      read_since_reset = 0;
      written_one_ago = 0;
      written_two_ago = 0;
      sequence_known = 1'b0;
      held = 1'b0;
    end else begin
      pop = fifo_rd_valid === 1'b1 && fifo_rd_ready === 1'b1;

      // Known outputs
      if ($isunknown({fifo_free, fifo_rd_valid}))
        fail($sformatf("fifo_free %b or fifo_rd_valid %b unknown", fifo_free, fifo_rd_valid));
      if (fifo_rd_valid === 1'b1 && $isunknown({fifo_rd_data, fifo_rd_last, fifo_rd_bytes}))
        fail("read beat has unknown bits while fifo_rd_valid is high");

      // Free rows
      if (fifo_free !== 7'(DEPTH - unread))
        fail($sformatf("fifo_free %0d with %0d beats unread", fifo_free, unread));
      if (fifo_free === 7'd0)
        free_zero_cycles++;

      // Read-ahead timing
      // A beat reaches the output two cycles after its write, and the read
      // side never idles while a beat is due, so fifo_rd_valid is exact.
      if (fifo_rd_valid !== (written_two_ago > read_since_reset))
        fail($sformatf("fifo_rd_valid %b with %0d beats due and %0d read", fifo_rd_valid,
                       written_two_ago, read_since_reset));

      // Stable while stalled
      if (held && fifo_rd_valid !== 1'b1)
        fail("fifo_rd_valid dropped without a pop");
      else if (held && {fifo_rd_data, fifo_rd_last, fifo_rd_bytes} !== held_beat)
        fail("read beat changed without a pop");
      held = fifo_rd_valid === 1'b1 && fifo_rd_ready !== 1'b1;
      held_beat = {fifo_rd_data, fifo_rd_last, fifo_rd_bytes};

      // Read beat
      if (pop) begin
        if (expected.size() == 0) begin
          fail("beat read from an empty buffer");
        end else begin
          popped = expected.pop_front();
          if (fifo_rd_data !== popped.data)
            fail($sformatf("beat %0d data has sequence %0d, expected %0d", read,
                           fifo_rd_data[31:0], popped.data[31:0]));
          if (sequence_known && fifo_rd_data[31:0] !== next_read_sequence)
            fail($sformatf("sequence %0d read after %0d", fifo_rd_data[31:0], next_read_sequence - 32'd1));
          if (fifo_rd_last !== popped.last || fifo_rd_bytes !== popped.bytes)
            fail($sformatf("beat %0d last %b bytes %0d, expected last %b bytes %0d", read,
                           fifo_rd_last, fifo_rd_bytes, popped.last, popped.bytes));
        end
        next_read_sequence = fifo_rd_data[31:0] + 32'd1;
        sequence_known = 1'b1;
        read++;
        read_since_reset++;
      end

      // Written beat
      if ($isunknown(fifo_wr_valid))
        fail("fifo_wr_valid unknown");
      written_two_ago = written_one_ago;
      written_one_ago = written_since_reset;
      if (fifo_wr_valid === 1'b1) begin
        pushed = {fifo_wr_data, fifo_wr_last, fifo_wr_bytes};
        expected.push_back(pushed);
        written++;
        written_since_reset++;
      end

      // Unread beats
      unread_next = unread + int'(fifo_wr_valid === 1'b1) - int'(pop);
      if (unread_next > DEPTH && unread <= DEPTH)
        fail($sformatf("%0d beats unread, more than %0d", unread_next, DEPTH));
      if (unread_next == DEPTH && unread != DEPTH)
        full_times++;
      if (unread_next > most_unread)
        most_unread = unread_next;
      unread <= unread_next;
    end
  end

  // SAME ROW
  // The macro pins are watched here as well as in the macro model, so the
  // check holds with any model of the register file.
  logic [SLICES-1:0] same_row = '0;
  logic [5:0]        same_row_address;
  int                both_ports_cycles = 0;
  int                closest_rows = DEPTH;   // rows from the row written up to the row read

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_row_check
    always @(posedge clk) begin
      if (!rst && dut.g_slice[slice].u_ram.wr_en === 1'b1 && dut.g_slice[slice].u_ram.rd_en === 1'b1) begin
        same_row[slice] <= dut.g_slice[slice].u_ram.wr_addr === dut.g_slice[slice].u_ram.rd_addr;
        if (slice == 0) begin
          same_row_address <= dut.g_slice[0].u_ram.wr_addr;
          both_ports_cycles++;
          if (int'(6'(dut.g_slice[0].u_ram.rd_addr - dut.g_slice[0].u_ram.wr_addr)) < closest_rows)
            closest_rows = int'(6'(dut.g_slice[0].u_ram.rd_addr - dut.g_slice[0].u_ram.wr_addr));
        end
      end else begin
        same_row[slice] <= 1'b0;
      end
    end
  end

  always @(negedge clk)
    if (same_row != '0)
      fail($sformatf("row %0d read and written in one cycle, slices %b", same_row_address, same_row));

  // FIGURES
  int resets_done = 0;

  function automatic string figures();
    return $sformatf({"%0d beats written, %0d beats read, 64 beats unread %0d times, ",
                      "fifo_free == 0 in %0d cycles, most unread %0d, both ports in %0d cycles, ",
                      "closest rows %0d, %0d resets"},
                     written, read, full_times, free_zero_cycles, most_unread, both_ports_cycles,
                     closest_rows, resets_done);
  endfunction

  // STIMULUS
  // Every random choice is made in this one process, so the seed alone fixes
  // the run. The writer copies the ingress port register and its registered
  // tready, which sees fifo_free one cycle late and counts both the beat in
  // the port register and the beat taken in this cycle against it.
  initial begin
    logic         offer_valid;
    logic [511:0] offer_data;
    logic         offer_last;
    logic [6:0]   offer_bytes;
    logic         ready;
    logic         accept;
    logic         port_valid;
    logic         ready_next;
    logic [31:0]  beat_sequence;
    int           packet_left;
    int           pause_left;
    int           stall_left;
    int           reset_left;
    int           reset_gap;
    int           next_reset;
    int           count_after;
    bit           overrun_started;
    int           overrun_left;
    int           overrun_hold;
    bit           writing;
    int           drain_cycles;

    #0;
    void'($urandom(seed));
    rst = 1'b1;
    fifo_wr_valid = 1'b0;
    fifo_wr_data = '0;
    fifo_wr_last = 1'b0;
    fifo_wr_bytes = '0;
    fifo_rd_ready = 1'b0;
    offer_valid = 1'b0;
    offer_data = '0;
    offer_last = 1'b0;
    offer_bytes = '0;
    ready = 1'b0;
    port_valid = 1'b0;
    beat_sequence = '0;
    packet_left = 0;
    pause_left = 0;
    stall_left = 0;
    reset_left = 0;
    reset_gap = cycles / (resets + 1);
    next_reset = $urandom_range(reset_gap / 2, reset_gap);
    overrun_started = 1'b0;
    overrun_left = 0;
    overrun_hold = 0;
    drain_cycles = 0;

    // First reset
    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;

    for (int step = 0; ; step++) begin
      @(posedge clk);
      writing = step < cycles;

      // Reset in mid-traffic
      if (reset_left > 0) begin
        reset_left--;
      end else if (writing && resets_done < resets && step >= next_reset) begin
        resets_done++;
        next_reset = step + $urandom_range(reset_gap / 2, reset_gap);
        reset_left = RESET_CYCLES;
      end
      rst <= reset_left > 0;

      // The ingress shares the core reset, so its tready and port register
      // clear, and the editor starts a new packet afterwards.
      if (rst) begin
        fifo_wr_valid <= 1'b0;
        fifo_rd_ready <= 1'($urandom);
        ready = 1'b0;
        port_valid = 1'b0;
        offer_valid = 1'b0;
        packet_left = 0;
        continue;
      end

      // Ingress admission
      accept = offer_valid && ready;
      ready = accept ? fifo_free > 7'(port_valid) + 7'd1 : fifo_free > 7'(port_valid);

      // Overrun
      // With +overrun=N the writer forces N beats past a full buffer, back to
      // back, as a writer that ignored fifo_free by N beats would, and the run
      // must fail. The reader waits one cycle more and then goes on at random,
      // so the writer's next beats meet reads of the same rows.
      count_after = unread + int'(fifo_wr_valid === 1'b1) - int'(fifo_rd_valid === 1'b1 && fifo_rd_ready === 1'b1);
      if (overrun > 0 && !overrun_started && !accept && count_after == DEPTH) begin
        $display("fifo_full_tb: cycle %0d, buffer full, writing %0d more", cycle, overrun);
        overrun_started = 1'b1;
        overrun_left = overrun;
        overrun_hold = overrun + 1;
        stall_left = 0;
      end

      // Reader
      if (!writing) begin
        ready_next = 1'b1;
      end else if (overrun_hold > 0) begin
        ready_next = 1'b0;
        overrun_hold--;
      end else if (stall_left > 0) begin
        ready_next = 1'b0;
        stall_left--;
      end else if ($urandom_range(1, 100) <= stall_pct) begin
        ready_next = 1'b0;
        stall_left = $urandom_range(DEPTH / 2, stall_max);
      end else begin
        ready_next = $urandom_range(1, 100) <= ready_pct;
      end
      fifo_rd_ready <= ready_next;

      // Port register
      port_valid = accept;
      fifo_wr_valid <= accept;
      if (accept) begin
        fifo_wr_data <= {offer_data[511:32], beat_sequence};
        fifo_wr_last <= offer_last;
        fifo_wr_bytes <= offer_bytes;
        beat_sequence++;
      end else if (overrun_left > 0) begin
        fifo_wr_valid <= 1'b1;
        fifo_wr_data <= {{15{$urandom}}, beat_sequence};
        fifo_wr_last <= 1'b0;
        fifo_wr_bytes <= 7'd64;
        beat_sequence++;
        overrun_left--;
      end

      // Editor
      if (!offer_valid || accept) begin
        offer_valid = 1'b0;
        if (!writing) begin
          pause_left = 0;
        end else if (pause_left > 0) begin
          pause_left--;
        end else if ($urandom_range(1, 100) <= pause_pct) begin
          pause_left = $urandom_range(DEPTH, pause_max);
        end else if ($urandom_range(1, 100) <= write_pct) begin
          if (packet_left == 0)
            packet_left = $urandom_range(1, packet_max);
          packet_left--;
          offer_valid = 1'b1;
          for (int word = 0; word < 16; word++)
            offer_data[32*word +: 32] = $urandom;
          offer_last = packet_left == 0;
          offer_bytes = offer_last ? 7'($urandom_range(1, 64)) : 7'd64;
        end
      end

      // Drain
      if (!writing && !offer_valid && !port_valid && count_after == 0)
        break;
      if (!writing && ++drain_cycles > DRAIN_LIMIT) begin
        fail($sformatf("buffer not empty %0d cycles after the last write", DRAIN_LIMIT));
        break;
      end
    end

    // Final state
    repeat (READ_LATENCY + 1) @(posedge clk);
    if (fifo_free !== 7'(DEPTH) || fifo_rd_valid !== 1'b0)
      fail($sformatf("after the drain fifo_free is %0d and fifo_rd_valid %b", fifo_free, fifo_rd_valid));
    if (full_times == 0)
      fail("the buffer never held 64 unread beats");
    if (resets_done != resets)
      fail($sformatf("%0d of %0d resets made", resets_done, resets));

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors: %s", errors, figures());
      $fatal(1, "fifo_full_tb: %0d errors", errors);
    end
    $display("BENCH PASS: %s", figures());
    $finish;
  end

endmodule
