diff -ruN a/rtl/frag_fifo.sv b/rtl/frag_fifo.sv
--- a/rtl/frag_fifo.sv
+++ b/rtl/frag_fifo.sv
@@ -2,6 +2,7 @@
 module frag_fifo (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   // WRITE SIDE
   input  logic         fifo_wr_valid,
@@ -48,9 +49,17 @@
   // MACROS
   logic [511:0] ram_data;
 
+  // MACRO QUIET
+  // No macro edge or write in scan shift or in a core reset (the
+  // specification's exit from scan test holds the reset pins low).
+  logic macro_quiet;
+
+  assign macro_quiet = scan_en || rst;
+
   for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
     frag_ram_fifo u_ram (
       .clk     (clk),
+      .quiet   (macro_quiet),
       .wr_en   (fifo_wr_valid),
       .wr_addr (write_pointer[5:0]),
       .wr_data (fifo_wr_data[64*slice +: 64]),
@@ -121,11 +130,31 @@
   // FREE ROWS
   // A row counts as free again only once its beat has left the output
   // register, so read-ahead never lets the writer overrun a beat in flight.
+  // The count stops at 0 and at DEPTH, so a writer that ignores it cannot
+  // wrap it to 127 and open the ingress to a full buffer.
+  logic free_down;
+  logic free_up;
+
+  assign free_down = fifo_wr_valid && !pop && fifo_free != 7'd0;
+  assign free_up   = pop && !fifo_wr_valid && fifo_free != 7'(DEPTH);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       fifo_free <= 7'(DEPTH);
-    end else begin
-      fifo_free <= fifo_free - 7'(fifo_wr_valid) + 7'(pop);
+    end else if (free_down) begin
+      fifo_free <= fifo_free - 7'd1;
+    end else if (free_up) begin
+      fifo_free <= fifo_free + 7'd1;
+    end
+  end
+
+  // FREE-ROW RULE
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(fifo_wr_valid && fifo_free == 7'd0))
+        else $error("frag_fifo: beat written with fifo_free 0");
+      assert (!(pop && fifo_free == 7'(DEPTH)))
+        else $error("frag_fifo: beat popped with all %0d rows free", DEPTH);
     end
   end
 
diff -ruN a/rtl/frag_fragmenter.sv b/rtl/frag_fragmenter.sv
--- a/rtl/frag_fragmenter.sv
+++ b/rtl/frag_fragmenter.sv
@@ -24,6 +24,7 @@
   input  logic [31:0]  desc_ident,
   input  logic [13:0]  desc_mtu,
   output logic         work_step,
+  output logic         extra_step,
   output logic         frag_idle,
 
   // REPORT CAPTURE
@@ -77,6 +78,7 @@
   logic [31:0]  extract_ident;
   logic [511:0] extract_data;
   logic         extract_paid;              // counts as a unit of owed work
+  logic         extract_extra;             // pops no input beat: an extra output beat
   logic         retire;
   logic         can_load;
 
@@ -442,9 +444,11 @@
     if (rst) begin
       extract_valid <= 1'b0;
       extract_paid  <= 1'b0;
+      extract_extra <= 1'b0;
     end else if (go) begin
       extract_valid <= 1'b1;
       extract_paid  <= !(pops_head && input_done);
+      extract_extra <= !pops_head;
     end else if (retire) begin
       extract_valid <= 1'b0;
     end
@@ -526,6 +530,7 @@
 
   // EVENTS
   assign work_step      = retire && extract_paid;
+  assign extra_step     = work_step && extract_extra;
   assign frag_idle      = !active && !extract_valid;
   assign count_frag_out = retire && extract_output && extract_fragment && extract_last;
 
diff -ruN a/rtl/frag_ingress.sv b/rtl/frag_ingress.sv
--- a/rtl/frag_ingress.sv
+++ b/rtl/frag_ingress.sv
@@ -45,6 +45,7 @@
   input  logic                           extra_valid,
   input  logic [9:0]                     extra_beats,
   input  logic                           work_step,
+  input  logic                           extra_step,
   input  logic                           frag_idle,
 
   // EVENTS
@@ -62,11 +63,19 @@
   // A packet of at most 1,280 bytes never exceeds the floored MTU.
   localparam logic [15:0] LONG_PAYLOAD = 16'd1240;
 
-  // The units owed ahead of a first beat retire one per cycle before its
-  // first output beat, so admitting it at 8 owed keeps the latency within
-  // 8 + 2 = 10 cycles, and back-to-back packets through a pipeline of
-  // latency 9 or less never owe more than 8, so they stream at full rate.
-  localparam logic [9:0] OWED_LIMIT = 10'd8;
+  // A first beat is taken only when the units owed ahead of it are done
+  // within 8 cycles, so that its own first output beat follows within 10
+  // (Rems-FRAG specification, section Admission). Units whose input beats
+  // are already in the buffer are done at one a cycle, so at most 8 may be
+  // owed. A beat taken at edge t can be popped at edge t + 4 at the
+  // earliest, and every extra output beat owed may lie behind that pop, so
+  // the edges until the newest beat's pop plus the extra beats owed must
+  // not exceed 7. Back-to-back packets through a pipeline of latency 9 or
+  // less never owe more than 8 and no extra beat, so they stream at full
+  // rate.
+  localparam logic [9:0]  OWED_LIMIT  = 10'd8;
+  localparam logic [2:0]  POP_DELAY   = 3'd4;
+  localparam logic [10:0] EXTRA_LIMIT = 11'd7;
 
   function automatic logic [3:0] header_type(input logic [7:0] next_header);
     header_type             = '0;
@@ -223,6 +232,40 @@
     end
   end
 
+  // BEATS ON THEIR WAY AND EXTRA BEATS OWED
+  // beat_wait counts the edges until the newest accepted beat can be
+  // popped. extra_owed counts the extra output beats added and not yet
+  // done. A long packet's later fragments can start before its sum is in,
+  // so the count may be negative for a while, which no admission sees.
+  logic [2:0]  beat_wait;
+  logic [10:0] extra_owed;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      beat_wait <= '0;
+    end else if (accept) begin
+      beat_wait <= POP_DELAY;
+    end else if (beat_wait != '0) begin
+      beat_wait <= beat_wait - 3'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      extra_owed <= '0;
+    end else begin
+      extra_owed <= extra_owed + (extra_valid ? 11'(extra_beats) : 11'd0) - 11'(extra_step);
+    end
+  end
+
+  // Every extra beat added is done before the block is empty.
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(owed == '0 && frag_idle && extra_owed != '0))
+        else $error("frag_ingress: %0d extra beats owed with the block empty", $signed(extra_owed));
+    end
+  end
+
   // SHORT PACKET HOLD
   // A packet whose field gives more than 1,280 bytes but whose tlast comes
   // before the beats that the field gives makes the fragmenter send beats
@@ -275,6 +318,8 @@
   logic       within_limit_minus_one;
   logic       within_limit;
   logic       within_limit_plus_one;
+  logic       extra_room_taken;
+  logic       extra_room_idle;
   logic       owed_room_taken;
   logic       owed_room_idle;
   logic       fifo_room_taken;
@@ -286,8 +331,18 @@
   assign within_limit           = port_valid ? owed < OWED_LIMIT : owed <= OWED_LIMIT;
   assign within_limit_plus_one  = port_valid ? owed <= OWED_LIMIT : owed <= OWED_LIMIT + 10'd1;
 
-  assign owed_room_taken = !extra_valid && !short_hold && (work_step ? within_limit : within_limit_minus_one);
-  assign owed_room_idle  = !extra_valid && !short_hold && (work_step ? within_limit_plus_one : within_limit);
+  // A first beat taken at the edge after next finds the newest beat
+  // POP_DELAY - 1 edges from its pop if this cycle takes a beat, and
+  // beat_wait - 2 edges from it if not. An extra beat done meanwhile only
+  // adds margin, so the count is not corrected for it.
+  assign extra_room_taken = $signed(extra_owed) <= $signed(EXTRA_LIMIT - 11'(POP_DELAY - 3'd1));
+  assign extra_room_idle  = beat_wait <= 3'd2 ? $signed(extra_owed) <= $signed(EXTRA_LIMIT) :
+                                                $signed(extra_owed) <= $signed(EXTRA_LIMIT - 11'(beat_wait - 3'd2));
+
+  assign owed_room_taken = !extra_valid && !short_hold && extra_room_taken &&
+                           (work_step ? within_limit : within_limit_minus_one);
+  assign owed_room_idle  = !extra_valid && !short_hold && extra_room_idle &&
+                           (work_step ? within_limit_plus_one : within_limit);
   assign fifo_room_taken = fifo_free > 7'(port_valid) + 7'd1;
   assign fifo_room_idle  = fifo_free > 7'(port_valid);
 
diff -ruN a/rtl/frag_ram_fifo.sv b/rtl/frag_ram_fifo.sv
--- a/rtl/frag_ram_fifo.sv
+++ b/rtl/frag_ram_fifo.sv
@@ -1,6 +1,7 @@
 // Input buffer slice on one 64 x 64 two-port register file.
 module frag_ram_fifo (
   input  logic        clk,
+  input  logic        quiet,              // scan shift or core reset
   input  logic        wr_en,
   input  logic [5:0]  wr_addr,
   input  logic [63:0] wr_data,
@@ -11,22 +12,29 @@
 
   logic write_clk;
   logic read_clk;
+  logic write_enable;
+  logic read_enable;
 
   // PORT CLOCK GATES
   // Each clock pin of the macro burns its energy on every edge, enabled or
   // not, so each port's clock runs only in the cycles that enable the port.
   // The macro ignores an edge with the port's enable low, so nothing else
-  // changes. Scan never needs the macro clocked.
+  // changes. Both gates and the write stay off in scan shift and in a core
+  // reset, where the enables come from shifted flops, so that a scan load
+  // and the reset that ends it leave the macro's words as they were.
+  assign write_enable = wr_en && !quiet;
+  assign read_enable  = rd_en && !quiet;
+
   frag_clock_gate u_write_gate (
     .clk         (clk),
-    .enable      (wr_en),
+    .enable      (write_enable),
     .test_enable (1'b0),
     .gated_clk   (write_clk)
   );
 
   frag_clock_gate u_read_gate (
     .clk         (clk),
-    .enable      (rd_en),
+    .enable      (read_enable),
     .test_enable (1'b0),
     .gated_clk   (read_clk)
   );
@@ -37,7 +45,7 @@
     .raddr_in  (rd_addr),
     .waddr_in  (wr_addr),
     .wmask_in  ({64{1'b1}}),
-    .wen_in    (wr_en),
+    .wen_in    (write_enable),
     .ren_in    (rd_en),
     .wclk      (write_clk),
     .rclk      (read_clk)
diff -ruN a/rtl/frag_ram_quote.sv b/rtl/frag_ram_quote.sv
--- a/rtl/frag_ram_quote.sv
+++ b/rtl/frag_ram_quote.sv
@@ -1,6 +1,7 @@
 // Report quote store half on one 64 x 256 single-port SRAM.
 module frag_ram_quote (
   input  logic         clk,
+  input  logic         quiet,              // scan shift or core reset
   input  logic         en,
   input  logic         wr,
   input  logic [5:0]   addr,
@@ -9,14 +10,21 @@
 );
 
   logic macro_clk;
+  logic clock_enable;
+  logic write;
 
   // CLOCK GATE
   // The macro's clock pin burns its energy on every edge, enabled or not, so
   // the clock runs only in the cycles with en high. The macro ignores an edge
-  // with en low, so nothing else changes. Scan never needs the macro clocked.
+  // with en low, so nothing else changes. The gate and the write stay off in
+  // scan shift and in a core reset, where en comes from shifted flops, so
+  // that a scan load and the reset that ends it leave the words as they were.
+  assign clock_enable = en && !quiet;
+  assign write        = wr && !quiet;
+
   frag_clock_gate u_gate (
     .clk         (clk),
-    .enable      (en),
+    .enable      (clock_enable),
     .test_enable (1'b0),
     .gated_clk   (macro_clk)
   );
@@ -25,7 +33,7 @@
     .rd_out  (rd_data),
     .wd_in   (wr_data),
     .addr_in (addr),
-    .we_in   (wr),
+    .we_in   (write),
     .ce_in   (en),
     .clk     (macro_clk)
   );
diff -ruN a/rtl/frag_ram_table.sv b/rtl/frag_ram_table.sv
--- a/rtl/frag_ram_table.sv
+++ b/rtl/frag_ram_table.sv
@@ -1,6 +1,7 @@
 // Tunnel table bank on one 256 x 64 single-port SRAM.
 module frag_ram_table (
   input  logic        clk,
+  input  logic        quiet,              // scan shift or core reset
   input  logic        en,
   input  logic        wr,
   input  logic [7:0]  addr,
@@ -9,14 +10,21 @@
 );
 
   logic macro_clk;
+  logic clock_enable;
+  logic write;
 
   // CLOCK GATE
   // The macro's clock pin burns its energy on every edge, enabled or not, so
   // the clock runs only in the cycles with en high. The macro ignores an edge
-  // with en low, so nothing else changes. Scan never needs the macro clocked.
+  // with en low, so nothing else changes. The gate and the write stay off in
+  // scan shift and in a core reset, where en comes from shifted flops, so
+  // that a scan load and the reset that ends it leave the words as they were.
+  assign clock_enable = en && !quiet;
+  assign write        = wr && !quiet;
+
   frag_clock_gate u_gate (
     .clk         (clk),
-    .enable      (en),
+    .enable      (clock_enable),
     .test_enable (1'b0),
     .gated_clk   (macro_clk)
   );
@@ -25,7 +33,7 @@
     .rd_out  (rd_data),
     .wd_in   (wr_data),
     .addr_in (addr),
-    .we_in   (wr),
+    .we_in   (write),
     .ce_in   (en),
     .clk     (macro_clk)
   );
diff -ruN a/rtl/frag_regs.sv b/rtl/frag_regs.sv
--- a/rtl/frag_regs.sv
+++ b/rtl/frag_regs.sv
@@ -63,8 +63,8 @@
   localparam logic [7:0]  ADDR_COUNT0     = 8'h40;
   localparam int          COUNTERS        = 10;
   localparam logic [31:0] ID_VALUE        = 32'h4652_4147;  // "FRAG"
-  localparam logic [7:0]  REVISION_MAJOR  = 8'd3;
-  localparam logic [7:0]  REVISION_MINOR  = 8'd1;
+  localparam logic [7:0]  REVISION_MAJOR  = 8'd4;
+  localparam logic [7:0]  REVISION_MINOR  = 8'd0;
   localparam logic [15:0] REVISION_VALUE  = {REVISION_MAJOR, REVISION_MINOR};
 
   localparam logic [1:0] KIND_READ  = 2'd0;
diff -ruN a/rtl/frag_report.sv b/rtl/frag_report.sv
--- a/rtl/frag_report.sv
+++ b/rtl/frag_report.sv
@@ -289,14 +289,17 @@
   end
 
   // SEND PIPELINE
-  // Reads stop while a capture beat is written, and move on only when the
-  // stage ahead is free, judged from registered state alone.
-  // A fetched row must also leave the macro output at the very next edge,
-  // since a write edge replaces it with the written row's old word. A fetch
-  // therefore waits while two of the three stages behind the macro are full
-  // and the output register holds a beat, as rpt_axis_tready may then stop
-  // the row at the macro. A send streams one beat every two cycles then.
+  // Reads stop while a capture beat is written. A fetched row must leave the
+  // macro output at the very next edge, since a write edge replaces it with
+  // the written row's old word. A fetch therefore waits while four rows are
+  // held in the SRAM, read, skid and output stages, so that its row has a
+  // place even if the stream takes nothing more. The rows are counted in a
+  // register of their own, which keeps rpt_axis_tready off the macro's
+  // enable and address and leaves the fetch one gate deep.
+  localparam logic [2:0] ROWS_HELD_MAX = 3'd4;
+
   logic       fetch;
+  logic [2:0] rows_held;
   logic       row_room;
   logic       sram_valid;
   logic       sram_first;
@@ -308,12 +311,12 @@
   logic       read_slot;
   logic       read_load;
   logic       push;
-  logic       skid_valid;
+  logic [1:0] skid_count;
 
-  assign push      = read_valid && !skid_valid;
+  assign push      = read_valid && skid_count != 2'd2;
   assign read_load = sram_valid && (!read_valid || push);
-  assign row_room  = !rpt_axis_tvalid || !(sram_valid && read_valid || sram_valid && skid_valid || read_valid && skid_valid);
-  assign fetch     = send_active && !cap_valid_q && (!sram_valid || read_load) && row_room;
+  assign row_room  = rows_held < ROWS_HELD_MAX;
+  assign fetch     = send_active && !cap_valid_q && row_room;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -322,7 +325,9 @@
       send_beat   <= '0;
       sram_valid  <= 1'b0;
       read_valid  <= 1'b0;
+      rows_held   <= '0;
     end else begin
+      rows_held <= rows_held + 3'(fetch) - 3'(rpt_axis_tvalid && rpt_axis_tready);
       if (start_send) begin
         send_active <= 1'b1;
         send_beat   <= '0;
@@ -366,8 +371,16 @@
   assign ram_enable  = cap_valid_q || fetch;
   assign ram_address = cap_valid_q ? cap_row_q : {send_slot, send_beat};
 
+  // MACRO QUIET
+  // No macro edge or write in scan shift or in a core reset (the
+  // specification's exit from scan test holds the reset pins low).
+  logic macro_quiet;
+
+  assign macro_quiet = scan_en || rst;
+
   frag_ram_quote u_quote_low (
     .clk     (clk),
+    .quiet   (macro_quiet),
     .en      (ram_enable),
     .wr      (cap_valid_q),
     .addr    (ram_address),
@@ -377,6 +390,7 @@
 
   frag_ram_quote u_quote_high (
     .clk     (clk),
+    .quiet   (macro_quiet),
     .en      (ram_enable),
     .wr      (cap_valid_q),
     .addr    (ram_address),
@@ -409,31 +423,53 @@
   end
 
   // OUTPUT SKID BUFFER
-  // rpt_axis_tready feeds only the valid flops, the sent pulse and the clock
-  // gate of the output register, never a wide enable.
-  logic         skid_clk;
-  logic [511:0] skid_data;
-  logic         skid_last;
+  // Two entries, kept in order. With at most four rows held, the read
+  // register is free for the row fetched at the edge before. A push writes
+  // the entry at skid_tail even when its row goes straight to the output
+  // register, so rpt_axis_tready feeds only the valid flag, the row and skid
+  // counts, the skid pointers, the sent pulse and the clock gate of the
+  // output register, never a wide enable.
+  logic [511:0] skid_data [2];
+  logic [1:0]   skid_last;
+  logic         skid_head;    // entry that leaves next
+  logic         skid_tail;    // entry that the next push writes
+  logic         skid_keep;
+  logic         skid_take;
+  logic [1:0]   count_if_load;
+  logic [1:0]   count_if_hold;
   logic         output_load;
   logic         output_clk;
 
-  frag_clock_gate u_skid_gate (
-    .clk         (clk),
-    .enable      (push),
-    .test_enable (scan_en),
-    .gated_clk   (skid_clk)
-  );
-
-  always_ff @(posedge skid_clk) begin
-    skid_data <= push_data;
-    skid_last <= read_last;
-  end
-
-  assign output_load = !rpt_axis_tvalid || rpt_axis_tready;
+  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
+    logic         skid_clk;
+    logic [511:0] entry_data;
+    logic         entry_last;
+
+    frag_clock_gate u_skid_gate (
+      .clk         (clk),
+      .enable      (push && skid_tail == 1'(entry)),
+      .test_enable (scan_en),
+      .gated_clk   (skid_clk)
+    );
+
+    always_ff @(posedge skid_clk) begin
+      entry_data <= push_data;
+      entry_last <= read_last;
+    end
+
+    assign skid_data[entry] = entry_data;
+    assign skid_last[entry] = entry_last;
+  end
+
+  assign output_load   = !rpt_axis_tvalid || rpt_axis_tready;
+  assign skid_take     = output_load && skid_count != 2'd0;
+  assign skid_keep     = push && !(output_load && skid_count == 2'd0);
+  assign count_if_load = skid_count == 2'd0 ? 2'd0 : skid_count - 2'd1 + 2'(push);
+  assign count_if_hold = skid_count + 2'(push);
 
   frag_clock_gate u_output_gate (
     .clk         (clk),
-    .enable      (rst || (output_load && (skid_valid || push))),
+    .enable      (rst || (output_load && (skid_count != 2'd0 || push))),
     .test_enable (scan_en),
     .gated_clk   (output_clk)
   );
@@ -441,9 +477,9 @@
   always_ff @(posedge output_clk) begin
     if (rst) begin
       rpt_axis_tlast <= 1'b0;
-    end else if (skid_valid) begin
-      rpt_axis_tdata <= skid_data;
-      rpt_axis_tlast <= skid_last;
+    end else if (skid_count != 2'd0) begin
+      rpt_axis_tdata <= skid_data[skid_head];
+      rpt_axis_tlast <= skid_last[skid_head];
     end else begin
       rpt_axis_tdata <= push_data;
       rpt_axis_tlast <= read_last;
@@ -453,17 +489,35 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       rpt_axis_tvalid <= 1'b0;
-      skid_valid      <= 1'b0;
+      skid_count      <= '0;
+      skid_head       <= 1'b0;
+      skid_tail       <= 1'b0;
       count_rpt_sent  <= 1'b0;
     end else begin
       if (output_load) begin
-        rpt_axis_tvalid <= skid_valid || push;
+        rpt_axis_tvalid <= skid_count != 2'd0 || push;
+      end
+      skid_count <= output_load ? count_if_load : count_if_hold;
+      if (skid_keep) begin
+        skid_tail <= !skid_tail;
+      end
+      if (skid_take) begin
+        skid_head <= !skid_head;
       end
-      skid_valid     <= skid_valid ? !output_load : push && !output_load;
       count_rpt_sent <= rpt_axis_tvalid && rpt_axis_tready && rpt_axis_tlast;
     end
   end
 
+  // ROWS BEHIND THE MACRO
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (rows_held == 3'(sram_valid) + 3'(read_valid) + 3'(skid_count) + 3'(rpt_axis_tvalid))
+        else $error("frag_report: row count %0d differs from the rows in the send stages", rows_held);
+      assert (!sram_valid || read_load)
+        else $error("frag_report: fetched row left in the quote store output");
+    end
+  end
+
   // Every report beat is full.
   assign rpt_axis_tkeep = '1;
 
diff -ruN a/rtl/frag_table.sv b/rtl/frag_table.sv
--- a/rtl/frag_table.sv
+++ b/rtl/frag_table.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        cfg_rst,
+  input  logic        scan_en,
 
   // LOOKUP
   input  logic        lookup_valid,
@@ -198,6 +199,13 @@
     end
   end
 
+  // MACRO QUIET
+  // No macro edge or write in scan shift or in a core reset (the
+  // specification's exit from scan test holds the reset pins low).
+  logic macro_quiet;
+
+  assign macro_quiet = scan_en || rst;
+
   // MACRO PORTS
   // Priority on each bank is lookup, then write-back, then register access.
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
@@ -221,6 +229,7 @@
 
     frag_ram_table u_ram (
       .clk     (clk),
+      .quiet   (macro_quiet),
       .en      (enable),
       .wr      (write),
       .addr    (address),
diff -ruN a/rtl/rems_frag.sv b/rtl/rems_frag.sv
--- a/rtl/rems_frag.sv
+++ b/rtl/rems_frag.sv
@@ -106,6 +106,7 @@
   logic [31:0]  desc_ident;
   logic [13:0]  desc_mtu;
   logic         work_step;
+  logic         extra_step;
 
   // PER-PACKET PIPELINE
   logic                           lookup_valid;
@@ -199,6 +200,7 @@
     .extra_valid     (extra_valid),
     .extra_beats     (extra_beats),
     .work_step       (work_step),
+    .extra_step      (extra_step),
     .frag_idle       (frag_idle),
     .count_pkt_in    (count_event[0])
   );
@@ -208,6 +210,7 @@
     .clk             (core_clk),
     .rst             (core_rst),
     .cfg_rst         (cfg_rst),
+    .scan_en         (scan_en),
     .lookup_valid    (lookup_valid),
     .lookup_index    (lookup_index),
     .lookup_mtu      (lookup_mtu),
@@ -284,6 +287,7 @@
   frag_fifo u_fifo (
     .clk           (core_clk),
     .rst           (core_rst),
+    .scan_en       (scan_en),
     .fifo_wr_valid (fifo_wr_valid),
     .fifo_wr_data  (fifo_wr_data),
     .fifo_wr_last  (fifo_wr_last),
@@ -318,6 +322,7 @@
     .desc_ident          (desc_ident),
     .desc_mtu            (desc_mtu),
     .work_step           (work_step),
+    .extra_step          (extra_step),
     .frag_idle           (frag_idle),
     .rpt_slot_free       (rpt_slot_free),
     .rpt_token           (rpt_token),
diff -ruN a/tb/rems_frag_tb.sv b/tb/rems_frag_tb.sv
--- a/tb/rems_frag_tb.sv
+++ b/tb/rems_frag_tb.sv
@@ -27,7 +27,7 @@
   localparam bit [7:0] REG_REVISION = 8'h2C;
   localparam bit [7:0] REG_COUNTERS = 8'h40;
   localparam bit [31:0] ID_VALUE = 32'h4652_4147;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0301;   // release 3.1
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0400;   // release 4.0
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
@@ -1135,6 +1135,52 @@
     end
   end
 
+  // POWER WINDOW
+  // The workload's pass under the limit gives the activity for power. Its window opens at the
+  // pass's first accepted packet beat and closes at its last output beat on either stream, so
+  // the table set-up before the traffic and the drain and counter reads after it stay out. A
+  // window whose ends lie more than POWER_SLACK cycles from that traffic fails the run;
+  // +power_window=pass gives the window of the whole pass, which the check must refuse.
+  localparam int POWER_SLACK = 4;
+  bit power_watch;
+  bit power_pass;
+  realtime pass_from_ns;
+  realtime window_from_ns;
+  realtime window_to_ns;
+  longint power_first_in_edge;
+  longint power_last_out_edge;
+  realtime power_first_in_ns;
+  realtime power_last_out_ns;
+
+  always @(posedge core_clk) begin
+    if (power_watch) begin
+      if (s_axis_tvalid && s_axis_tready && power_first_in_edge < 0) begin
+        power_first_in_edge = edge_count;
+        power_first_in_ns = $realtime;
+      end
+      if ((m_axis_tvalid && m_axis_tready) || (rpt_axis_tvalid && rpt_axis_tready)) begin
+        power_last_out_edge = edge_count;
+        power_last_out_ns = $realtime;
+      end
+    end
+  end
+
+  task automatic power_window_check(realtime from_ns, realtime to_ns);
+    real lead;
+    real trail;
+    if (power_first_in_edge < 0 || power_last_out_edge < 0) begin
+      fail("power window: no packet beat in or out in the workload's pass");
+      return;
+    end
+    lead = (power_first_in_ns - from_ns) / period_ns;
+    trail = (to_ns - power_last_out_ns) / period_ns;
+    $display("power window: %0.1f cycles before the first beat in, %0.1f after the last beat out, %0d edges of traffic",
+             lead, trail, power_last_out_edge - power_first_in_edge + 1);
+    if (lead < 0.0 || lead > POWER_SLACK || trail < 0.0 || trail > POWER_SLACK)
+      fail($sformatf("power window: from %0.3f ns to %0.3f ns lies %0.1f and %0.1f cycles from the traffic, more than %0d",
+                     from_ns, to_ns, lead, trail, POWER_SLACK));
+  endtask
+
   // AXI4-LITE MASTER
   function automatic void note_limit_write(bit [31:0] data, bit [3:0] strobe, longint taken_edge);
     limit_register = limit_written(limit_register, data, strobe);
@@ -2364,6 +2410,7 @@
 
   // TEST: INGRESS GAPS
   task automatic test_ingress_gaps();
+    int paced_sizes[4] = '{2796, 2785, 2811, 4085};
     byte_queue_t data;
     byte unsigned chain[$];
     int lengths[$];
@@ -2404,6 +2451,25 @@
       ingress_queue.push_back(packet);
     end
     drain();
+
+    // A fragmented packet with U at the window edge whose beats after the header window come
+    // every second or third cycle, so that the fragmenter waits for its last beat with the last
+    // fragment still to send, and a short packet right behind it (Rems-FRAG specification,
+    // section Admission). At a 192-byte window and an MTU of 1,500 the last fragments carry
+    // 12, 1, 27 and 1 payload bytes.
+    program_tunnel(1, 0, 1500, 32'h0000_0001);
+    program_tunnel(3, 0, 9000, 32'h0000_0003);
+    chain = '{NH_HOP_BY_HOP};
+    lengths = '{HDR_WINDOW_BYTES - 40};
+    foreach (paced_sizes[i])
+      for (int gap = 1; gap <= 2; gap++) begin
+        packet = make_input(chain_packet(paced_sizes[i], chain, lengths), 1);
+        for (int b = (HDR_WINDOW_BYTES + 63) / 64; b < packet.beats(); b++)
+          packet.gaps[b] = gap;
+        ingress_queue.push_back(packet);
+        send(plain(100), 3);
+        drain();
+      end
     check_counters("after ingress gaps");
   endtask
 
@@ -4075,12 +4141,28 @@
         pass_limit = settings[p];
         if (pass_limit != 0)
           set_limit(pass_limit);
-        // The workload's pass under the limit gives the activity for power.
-        if (names[n] == "workload" && pass_limit != 0)
-          $display("FIGURE power_from_ns %0d", $time);
+        // The workload's pass under the limit gives the activity for power (section POWER WINDOW).
+        power_pass = names[n] == "workload" && pass_limit != 0;
+        if (power_pass) begin
+          pass_from_ns = $realtime;
+          power_first_in_edge = -1;
+          power_last_out_edge = -1;
+          power_watch = 1;
+        end
         run_test(names[n]);
-        if (names[n] == "workload" && pass_limit != 0)
-          $display("FIGURE power_to_ns %0d", $time);
+        if (power_pass) begin
+          power_watch = 0;
+          if ($test$plusargs("power_window=pass")) begin
+            window_from_ns = pass_from_ns;
+            window_to_ns = $realtime;
+          end else begin
+            window_from_ns = power_first_in_ns - period_ns / 2.0;
+            window_to_ns = power_last_out_ns + period_ns / 2.0;
+          end
+          power_window_check(window_from_ns, window_to_ns);
+          $display("FIGURE power_from_ns %0d", longint'($floor(window_from_ns)));
+          $display("FIGURE power_to_ns %0d", longint'($ceil(window_to_ns)));
+        end
       end
     end
 
