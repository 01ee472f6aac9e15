diff -ruN a/rtl/frag_regs.sv b/rtl/frag_regs.sv
--- a/rtl/frag_regs.sv
+++ b/rtl/frag_regs.sv
@@ -64,7 +64,7 @@
   localparam int          COUNTERS        = 10;
   localparam logic [31:0] ID_VALUE        = 32'h4652_4147;  // "FRAG"
   localparam logic [7:0]  REVISION_MAJOR  = 8'd3;
-  localparam logic [7:0]  REVISION_MINOR  = 8'd0;
+  localparam logic [7:0]  REVISION_MINOR  = 8'd1;
   localparam logic [15:0] REVISION_VALUE  = {REVISION_MAJOR, REVISION_MINOR};
 
   localparam logic [1:0] KIND_READ  = 2'd0;
diff -ruN a/rtl/frag_report.sv b/rtl/frag_report.sv
--- a/rtl/frag_report.sv
+++ b/rtl/frag_report.sv
@@ -291,7 +291,13 @@
   // SEND PIPELINE
   // Reads stop while a capture beat is written, and move on only when the
   // stage ahead is free, judged from registered state alone.
+  // A fetched row must also leave the macro output at the very next edge,
+  // since a write edge replaces it with the written row's old word. A fetch
+  // therefore waits while two of the three stages behind the macro are full
+  // and the output register holds a beat, as rpt_axis_tready may then stop
+  // the row at the macro. A send streams one beat every two cycles then.
   logic       fetch;
+  logic       row_room;
   logic       sram_valid;
   logic       sram_first;
   logic       sram_last;
@@ -306,7 +312,8 @@
 
   assign push      = read_valid && !skid_valid;
   assign read_load = sram_valid && (!read_valid || push);
-  assign fetch     = send_active && !cap_valid_q && (!sram_valid || read_load);
+  assign row_room  = !rpt_axis_tvalid || !(sram_valid && read_valid || sram_valid && skid_valid || read_valid && skid_valid);
+  assign fetch     = send_active && !cap_valid_q && (!sram_valid || read_load) && row_room;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/tb/rems_frag_tb.sv b/tb/rems_frag_tb.sv
--- a/tb/rems_frag_tb.sv
+++ b/tb/rems_frag_tb.sv
@@ -27,7 +27,7 @@
   localparam bit [7:0] REG_REVISION = 8'h2C;
   localparam bit [7:0] REG_COUNTERS = 8'h40;
   localparam bit [31:0] ID_VALUE = 32'h4652_4147;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0300;   // release 3.0
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0301;   // release 3.1
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
