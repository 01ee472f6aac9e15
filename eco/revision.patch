diff -ruN a/rtl/frag_regs.sv b/rtl/frag_regs.sv
--- a/rtl/frag_regs.sv
+++ b/rtl/frag_regs.sv
@@ -59,9 +59,12 @@
   localparam logic [7:0]  ADDR_TBL_INDEX  = 8'h20;
   localparam logic [7:0]  ADDR_TBL_ID     = 8'h24;
   localparam logic [7:0]  ADDR_TBL_CFG    = 8'h28;
+  localparam logic [7:0]  ADDR_REVISION   = 8'h2C;
   localparam logic [7:0]  ADDR_COUNT0     = 8'h40;
   localparam int          COUNTERS        = 10;
   localparam logic [31:0] ID_VALUE        = 32'h4652_4147;  // "FRAG"
+  localparam logic [7:0]  REVISION_MAJOR  = 8'd1;
+  localparam logic [7:0]  REVISION_MINOR  = 8'd3;
 
   localparam logic [1:0] KIND_READ  = 2'd0;
   localparam logic [1:0] KIND_IDENT = 2'd1;
@@ -158,6 +161,7 @@
       8'h18:          read_plain_value = source_word[2];
       8'h1C:          read_plain_value = source_word[3];
       ADDR_TBL_INDEX: read_plain_value = {22'd0, table_index};
+      ADDR_REVISION:  read_plain_value = {16'd0, REVISION_MAJOR, REVISION_MINOR};
       default:        read_plain = 1'b0;
     endcase
   end
