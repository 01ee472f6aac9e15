diff -ruN a/rtl/frag_regs.sv b/rtl/frag_regs.sv
--- a/rtl/frag_regs.sv
+++ b/rtl/frag_regs.sv
@@ -63,8 +63,9 @@
   localparam logic [7:0]  ADDR_COUNT0     = 8'h40;
   localparam int          COUNTERS        = 10;
   localparam logic [31:0] ID_VALUE        = 32'h4652_4147;  // "FRAG"
-  localparam logic [7:0]  REVISION_MAJOR  = 8'd1;
-  localparam logic [7:0]  REVISION_MINOR  = 8'd3;
+  localparam logic [7:0]  REVISION_MAJOR  = 8'd3;
+  localparam logic [7:0]  REVISION_MINOR  = 8'd0;
+  localparam logic [15:0] REVISION_VALUE  = {REVISION_MAJOR, REVISION_MINOR};
 
   localparam logic [1:0] KIND_READ  = 2'd0;
   localparam logic [1:0] KIND_IDENT = 2'd1;
@@ -124,6 +125,20 @@
   logic [31:0] source_word [4];
   logic [9:0]  table_index;
 
+  // REVISION
+  // dont_touch keeps both tie cells of every bit and keeps the read logic on
+  // the tie net, so that a metal-only change of a bit reaches the read data.
+  logic [15:0] revision_bits;
+
+  for (genvar index = 0; index < 16; index++) begin : g_revision_bit
+    (* dont_touch *)
+    frag_revision_bit #(
+      .VALUE (REVISION_VALUE[index])
+    ) u_bit (
+      .value (revision_bits[index])
+    );
+  end
+
   // DECODE
   logic        write_hop_limit;
   logic        write_limit;
@@ -161,7 +176,7 @@
       8'h18:          read_plain_value = source_word[2];
       8'h1C:          read_plain_value = source_word[3];
       ADDR_TBL_INDEX: read_plain_value = {22'd0, table_index};
-      ADDR_REVISION:  read_plain_value = {16'd0, REVISION_MAJOR, REVISION_MINOR};
+      ADDR_REVISION:  read_plain_value = {16'd0, revision_bits};
       default:        read_plain = 1'b0;
     endcase
   end
diff -ruN a/rtl/frag_revision_bit.sv b/rtl/frag_revision_bit.sv
--- a/rtl/frag_revision_bit.sv
+++ b/rtl/frag_revision_bit.sv
@@ -0,0 +1,29 @@
+// One metal-programmable bit, taken from a tie-high or a tie-low cell.
+module frag_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // Both tie cells are placed whatever the value, so that a metal-only change
+  // can move the output from one to the other.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic tie_high;
+  logic tie_low;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  TIEHIx1_ASAP7_75t_R u_tie_high (
+    .H (tie_high)
+  );
+
+  TIELOx1_ASAP7_75t_R u_tie_low (
+    .L (tie_low)
+  );
+
+  if (VALUE) begin : g_high
+    assign value = tie_high;
+  end else begin : g_low
+    assign value = tie_low;
+  end
+
+endmodule
diff -ruN a/tb/rems_frag_tb.sv b/tb/rems_frag_tb.sv
--- a/tb/rems_frag_tb.sv
+++ b/tb/rems_frag_tb.sv
@@ -27,7 +27,7 @@
   localparam bit [7:0] REG_REVISION = 8'h2C;
   localparam bit [7:0] REG_COUNTERS = 8'h40;
   localparam bit [31:0] ID_VALUE = 32'h4652_4147;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0103;   // release 1.3
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0300;   // release 3.0
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
