diff -ruN a/rtl/frag_ram_fifo.sv b/rtl/frag_ram_fifo.sv
--- a/rtl/frag_ram_fifo.sv
+++ b/rtl/frag_ram_fifo.sv
@@ -9,6 +9,28 @@
   output logic [63:0] rd_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  // PORT CLOCK GATES
+  // Each clock pin of the macro burns its energy on every edge, enabled or
+  // not, so each port's clock runs only in the cycles that enable the port.
+  // The macro ignores an edge with the port's enable low, so nothing else
+  // changes. Scan never needs the macro clocked.
+  frag_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (wr_en),
+    .test_enable (1'b0),
+    .gated_clk   (write_clk)
+  );
+
+  frag_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (rd_en),
+    .test_enable (1'b0),
+    .gated_clk   (read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
     .rdata_out (rd_data),
     .wdata_in  (wr_data),
@@ -17,8 +39,8 @@
     .wmask_in  ({64{1'b1}}),
     .wen_in    (wr_en),
     .ren_in    (rd_en),
-    .wclk      (clk),
-    .rclk      (clk)
+    .wclk      (write_clk),
+    .rclk      (read_clk)
   );
 
 endmodule
diff -ruN a/rtl/frag_ram_quote.sv b/rtl/frag_ram_quote.sv
--- a/rtl/frag_ram_quote.sv
+++ b/rtl/frag_ram_quote.sv
@@ -8,13 +8,26 @@
   output logic [255:0] rd_data
 );
 
+  logic macro_clk;
+
+  // CLOCK GATE
+  // The macro's clock pin burns its energy on every edge, enabled or not, so
+  // the clock runs only in the cycles with en high. The macro ignores an edge
+  // with en low, so nothing else changes. Scan never needs the macro clocked.
+  frag_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (en),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out  (rd_data),
     .wd_in   (wr_data),
     .addr_in (addr),
     .we_in   (wr),
     .ce_in   (en),
-    .clk     (clk)
+    .clk     (macro_clk)
   );
 
 endmodule
diff -ruN a/rtl/frag_ram_table.sv b/rtl/frag_ram_table.sv
--- a/rtl/frag_ram_table.sv
+++ b/rtl/frag_ram_table.sv
@@ -8,13 +8,26 @@
   output logic [63:0] rd_data
 );
 
+  logic macro_clk;
+
+  // CLOCK GATE
+  // The macro's clock pin burns its energy on every edge, enabled or not, so
+  // the clock runs only in the cycles with en high. The macro ignores an edge
+  // with en low, so nothing else changes. Scan never needs the macro clocked.
+  frag_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (en),
+    .test_enable (1'b0),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out  (rd_data),
     .wd_in   (wr_data),
     .addr_in (addr),
     .we_in   (wr),
     .ce_in   (en),
-    .clk     (clk)
+    .clk     (macro_clk)
   );
 
 endmodule
