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
@@ -208,6 +208,7 @@
     .clk             (core_clk),
     .rst             (core_rst),
     .cfg_rst         (cfg_rst),
+    .scan_en         (scan_en),
     .lookup_valid    (lookup_valid),
     .lookup_index    (lookup_index),
     .lookup_mtu      (lookup_mtu),
@@ -284,6 +285,7 @@
   frag_fifo u_fifo (
     .clk           (core_clk),
     .rst           (core_rst),
+    .scan_en       (scan_en),
     .fifo_wr_valid (fifo_wr_valid),
     .fifo_wr_data  (fifo_wr_data),
     .fifo_wr_last  (fifo_wr_last),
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
 
