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
diff -ruN a/tb/rems_frag_tb.sv b/tb/rems_frag_tb.sv
--- a/tb/rems_frag_tb.sv
+++ b/tb/rems_frag_tb.sv
@@ -24,8 +24,10 @@
   localparam bit [7:0] REG_TBL_INDEX = 8'h20;
   localparam bit [7:0] REG_TBL_ID = 8'h24;
   localparam bit [7:0] REG_TBL_CFG = 8'h28;
+  localparam bit [7:0] REG_REVISION = 8'h2C;
   localparam bit [7:0] REG_COUNTERS = 8'h40;
   localparam bit [31:0] ID_VALUE = 32'h4652_4147;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0103;   // release 1.3
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
@@ -1294,6 +1296,7 @@
   // WRITE AND READ TOGETHER
   // The pins are driven directly, since the master above keeps one transaction at a time.
   bit axil_manual;
+  bit axil_behind;                       // the pins carry a read behind a table access, not the case below
   longint together_write_edge;
   longint together_read_edge;
   longint together_b_edge;
@@ -1306,6 +1309,10 @@
   bit [31:0] together_value;
 
   task automatic axil_manual_edge();
+    if (axil_behind) begin
+      behind_edge();
+      return;
+    end
     if (together_start) begin
       together_start = 0;
       s_axil_awvalid <= 1'b1;
@@ -1363,6 +1370,164 @@
                      together_write_edge, together_read_edge, together_rdata, value));
   endtask
 
+  // READ BEHIND A TABLE ACCESS
+  // REVISION is offered on the pins once a table access has been taken and before it is answered. The slave
+  // must hold the read until the master has taken the table response, then answer it.
+  bit behind_start;
+  bit behind_write;
+  bit [7:0] behind_address;
+  bit [31:0] behind_value;
+  int behind_hold;                       // cfg_clk edges that the table response waits for its ready
+  int behind_waited;
+  longint behind_table_edge;             // table access taken
+  longint behind_offer_edge;             // first edge with the REVISION read valid
+  longint behind_read_edge;              // REVISION read taken
+  longint behind_b_edges[$];
+  bit [1:0] behind_b_resp[$];
+  longint behind_r_edges[$];
+  bit [1:0] behind_r_resp[$];
+  bit [31:0] behind_r_data[$];
+
+  task automatic behind_edge();
+    bit answered;
+
+    if (behind_start) begin
+      behind_start = 0;
+      if (behind_write) begin
+        s_axil_awvalid <= 1'b1;
+        s_axil_awaddr <= behind_address;
+        s_axil_wvalid <= 1'b1;
+        s_axil_wdata <= behind_value;
+        s_axil_wstrb <= 4'hF;
+      end else begin
+        s_axil_arvalid <= 1'b1;
+        s_axil_araddr <= behind_address;
+      end
+      axil_ready_percent = (behind_hold == 0) ? 100 : 0;
+      return;
+    end
+
+    // requests taken
+    if (behind_table_edge >= 0 && s_axil_arvalid && behind_offer_edge < 0)
+      behind_offer_edge = edge_count;
+    if (behind_table_edge >= 0 && s_axil_arvalid && s_axil_arready) begin
+      behind_read_edge = edge_count;
+      s_axil_arvalid <= 1'b0;
+    end
+    if (behind_table_edge < 0 &&
+        (behind_write ? s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready :
+                        s_axil_arvalid && s_axil_arready)) begin
+      behind_table_edge = edge_count;
+      s_axil_awvalid <= 1'b0;
+      s_axil_wvalid <= 1'b0;
+      s_axil_arvalid <= 1'b1;
+      s_axil_araddr <= REG_REVISION;
+    end
+
+    // responses
+    if (s_axil_bvalid && s_axil_bready) begin
+      behind_b_edges.push_back(edge_count);
+      behind_b_resp.push_back(s_axil_bresp);
+    end
+    if (s_axil_rvalid && s_axil_rready) begin
+      behind_r_edges.push_back(edge_count);
+      behind_r_resp.push_back(s_axil_rresp);
+      behind_r_data.push_back(s_axil_rdata);
+    end
+
+    // The ready of the table response stays low for its first hold edges. It goes out with this edge's drive.
+    answered = behind_write ? behind_b_edges.size() > 0 : behind_r_edges.size() > 0;
+    if (!answered && (behind_write ? s_axil_bvalid : s_axil_rvalid))
+      behind_waited++;
+    axil_ready_percent = (answered || behind_waited >= behind_hold) ? 100 : 0;
+  endtask
+
+  task automatic revision_behind_table(bit write, bit ident, int tunnel, bit [31:0] value, int hold);
+    axil_request index_request;
+    longint start;
+    longint table_done;
+    longint revision_done;
+    bit [1:0] revision_resp;
+    bit [31:0] revision_data;
+    bit [31:0] expected;
+    int ready_percent;
+    string what;
+
+    what = $sformatf("%s %s of tunnel %0d with its response held %0d cycles", ident ? "TBL_ID" : "TBL_CFG",
+                     write ? "write" : "read", tunnel, hold);
+    index_request = axil_new(1, REG_TBL_INDEX, tunnel, 4'hF);
+    axil_lock.get(1);
+    axil_issue(index_request);
+    if (index_request.resp != RESP_OKAY)
+      fail($sformatf("AXI4-Lite: TBL_INDEX write answered %b", index_request.resp));
+    behind_write = write;
+    behind_address = ident ? REG_TBL_ID : REG_TBL_CFG;
+    behind_value = value;
+    behind_hold = hold;
+    behind_waited = 0;
+    behind_table_edge = -1;
+    behind_offer_edge = -1;
+    behind_read_edge = -1;
+    behind_b_edges.delete();
+    behind_b_resp.delete();
+    behind_r_edges.delete();
+    behind_r_resp.delete();
+    behind_r_data.delete();
+    ready_percent = axil_ready_percent;
+    behind_start = 1;
+    axil_behind = 1;
+    axil_manual = 1;
+    start = edge_count;
+    while (behind_r_edges.size() + behind_b_edges.size() < 2 && edge_count - start < 400)
+      @(posedge cfg_clk);
+    axil_manual = 0;
+    axil_behind = 0;
+    axil_ready_percent = ready_percent;
+    axil_lock.put(1);
+
+    if (behind_read_edge < 0 || behind_b_edges.size() != (write ? 1 : 0) ||
+        behind_r_edges.size() != (write ? 1 : 2)) begin
+      fail($sformatf("AXI4-Lite: REVISION read behind a %s: %0d write and %0d read responses after %0d cycles",
+                     what, behind_b_edges.size(), behind_r_edges.size(), edge_count - start));
+      return;
+    end
+
+    // table response first
+    table_done = write ? behind_b_edges[0] : behind_r_edges[0];
+    revision_done = behind_r_edges[behind_r_edges.size() - 1];
+    revision_resp = behind_r_resp[behind_r_resp.size() - 1];
+    revision_data = behind_r_data[behind_r_data.size() - 1];
+    if (behind_offer_edge < 0 || behind_offer_edge >= table_done)
+      fail($sformatf("bench: REVISION read not offered before the response of the %s", what));
+    if (behind_read_edge <= table_done)
+      fail($sformatf("AXI4-Lite: REVISION read taken at edge %0d, before the %s was answered at %0d",
+                     behind_read_edge, what, table_done));
+    if (revision_done <= table_done || revision_done <= behind_read_edge)
+      fail($sformatf("AXI4-Lite: REVISION answered at edge %0d, not after the %s answered at %0d", revision_done,
+                     what, table_done));
+    if (revision_resp != RESP_OKAY || revision_data != REVISION_VALUE)
+      fail($sformatf("AXI4-Lite: REVISION read behind a %s answered %b with %h", what, revision_resp,
+                     revision_data));
+
+    // the table access itself, as it would end alone
+    if (write) begin
+      if (behind_b_resp[0] != RESP_OKAY)
+        fail($sformatf("AXI4-Lite: %s answered %b", what, behind_b_resp[0]));
+      else if (ident)
+        table_model[tunnel].ident = value;
+      else begin
+        table_model[tunnel].policy = value[16];
+        table_model[tunnel].mtu = value[13:0];
+      end
+    end else begin
+      expected = ident ? table_model[tunnel].ident :
+                         {15'd0, table_model[tunnel].policy, 2'd0, 14'(table_model[tunnel].mtu)};
+      if (behind_r_resp[0] != RESP_OKAY || behind_r_data[0] != expected)
+        fail($sformatf("AXI4-Lite: %s answered %b with %h, expected %h", what, behind_r_resp[0], behind_r_data[0],
+                       expected));
+    end
+  endtask
+
   task automatic axil_issue(axil_request request);
     axil_queue.push_back(request);
     while (!request.done)
@@ -2423,6 +2588,28 @@
     latency_enforced = 0;
   endtask
 
+  // REVISION AND ITS NEIGHBOURS
+  // TBL_INDEX points at the tunnel. Every other address around 0x2C is outside the map, by its low bits or by
+  // bit 7 or 6.
+  task automatic revision_neighbours(int tunnel, string where);
+    bit [7:0] unused[$];
+    bit [31:0] data;
+    bit [1:0] resp;
+    table_entry_t entry;
+
+    entry = table_model[tunnel];
+    read_expect(REG_REVISION, REVISION_VALUE, {"REVISION ", where});
+    read_expect(REG_TBL_CFG, {15'd0, entry.policy, 2'd0, 14'(entry.mtu)}, {"TBL_CFG ", where});
+    read_expect(REG_TBL_ID, entry.ident, {"TBL_ID ", where});
+    read_expect(REG_TBL_INDEX, tunnel, {"TBL_INDEX ", where});
+    unused = '{8'h30, 8'h2D, 8'h2E, 8'h2F, 8'hAC, 8'h6C};
+    foreach (unused[i]) begin
+      axil_read(unused[i], data, resp);
+      if (resp != RESP_SLVERR || data != 0)
+        fail($sformatf("AXI4-Lite: read of unused address %h %s answered %b with %h", unused[i], where, resp, data));
+    end
+  endtask
+
   // TEST: ERRORS
   task automatic test_errors();
     byte unsigned chain[$];
@@ -2432,6 +2619,7 @@
     bit lost;
     int skipped;
     byte unsigned source[16];
+    bit [3:0] strobes[$];
 
     backpressure_used = 1;
     latency_enforced = 0;
@@ -2570,6 +2758,35 @@
     if (resp != RESP_SLVERR)
       fail($sformatf("AXI4-Lite: TBL_CFG write with partial strobes answered %b", resp));
     check_tunnel(52);
+
+    // REVISION reads its value and refuses every write, whatever the strobes
+    revision_neighbours(52, "before writes to it");
+    read_expect(REG_RPT_LIMIT, limit_register, "RPT_LIMIT, the second read of the release probe");
+    strobes = '{4'hF, 4'h1, 4'h0, 4'h3, 4'hC};
+    foreach (strobes[i]) begin
+      axil_write(REG_REVISION, 32'hA501_0204, resp, strobes[i]);
+      if (resp != RESP_SLVERR)
+        fail($sformatf("AXI4-Lite: write to REVISION with strobes %h answered %b", strobes[i], resp));
+      read_expect(REG_REVISION, REVISION_VALUE, $sformatf("REVISION after a write with strobes %h", strobes[i]));
+    end
+    revision_neighbours(52, "after writes to REVISION");
+    check_tunnel(52);
+
+    // the other read-only registers refuse partial and empty strobes too
+    foreach (strobes[i]) begin
+      axil_write(REG_ID, 32'h0, resp, strobes[i]);
+      if (resp != RESP_SLVERR)
+        fail($sformatf("AXI4-Lite: write to ID with strobes %h answered %b", strobes[i], resp));
+      axil_write(REG_STATUS, 32'hFFFF_FFFF, resp, strobes[i]);
+      if (resp != RESP_SLVERR)
+        fail($sformatf("AXI4-Lite: write to STATUS with strobes %h answered %b", strobes[i], resp));
+      axil_write(REG_COUNTERS + 8'(4 * i), 32'h0, resp, strobes[i]);
+      if (resp != RESP_SLVERR)
+        fail($sformatf("AXI4-Lite: write to counter %0d with strobes %h answered %b", i, strobes[i], resp));
+    end
+    read_expect(REG_ID, ID_VALUE, "ID after writes to it");
+    read_expect(REG_STATUS, 32'h0, "STATUS after writes to it");
+
     write_okay(REG_HOP_LIMIT, 32'h0000_0040);
     axil_write(REG_HOP_LIMIT, 32'hAABB_CC11, resp, 4'h2);
     read_expect(REG_HOP_LIMIT, 32'h0000_0040, "RPT_HOP_LIMIT after a write without its byte strobe");
@@ -2800,6 +3017,14 @@
 
     short_packet_access();
 
+    // REVISION offered behind each kind of table access, its response taken at once or held
+    program_tunnel(10, 0, 1500, 32'h0A00_0000);
+    for (int hold = 0; hold <= 8; hold += 4)
+      for (int kind = 0; kind < 4; kind++)
+        revision_behind_table(kind / 2 == 1, kind % 2 == 1, 10, (kind % 2 == 1) ? 32'h0A00_1000 + hold : 32'd1400 + hold,
+                              hold);
+    check_tunnel(10);
+
     // policy change between packets
     send(plain(1500), 8);
     drain();
@@ -2826,6 +3051,10 @@
           table_access(0, 0, 6, 0, data, resp, lost);
           if (resp != RESP_OKAY || data != {15'd0, 1'b0, 2'd0, 14'd1280})
             fail($sformatf("table: TBL_CFG of tunnel 6 read %h during traffic", data));
+          read_expect(REG_REVISION, REVISION_VALUE, "REVISION during traffic");
+          revision_behind_table(i % 2 == 1, (i / 2) % 2 == 1, 600 + 100 * i,
+                                ((i / 2) % 2 == 1) ? 32'h9100_0000 + i : 32'd1400 + i, i % 3);
+          check_tunnel(600 + 100 * i);
           wait_edges(stimulus_random.range(10, 200));
         end
       end
@@ -2840,7 +3069,9 @@
   localparam int SCRATCH_TUNNEL = 90;
   localparam int AFTER_RESET_TUNNEL = 91;
   localparam int REPORT_AFTER_RESET_TUNNEL = 92;
+  localparam int REVISION_OFFSET = 8;   // from here on REVISION is read during a core reset and first after it
   bit traffic_on;
+  int revision_reads_in_reset;
 
   task automatic keep_traffic();
     while (traffic_on) begin
@@ -2878,6 +3109,7 @@
     axil_request request;
     axil_request in_reset_access;
     bit in_reset_used;
+    axil_request revision_after;
     axil_request after;
     frag_input packet;
     longint first;
@@ -2970,12 +3202,15 @@
     in_reset_access = null;
     in_reset_used = 0;
     if (core && !cfg && request.done) begin
-      case (offset % 4)
-        0: in_reset_access = axil_new(0, REG_COUNTERS + 8'(4 * (offset % COUNTER_COUNT)), 0, 4'h0);
-        1: in_reset_access = axil_new(0, REG_TBL_ID, 0, 4'h0);
-        2: in_reset_access = axil_new(1, REG_TBL_ID, scratch_new + 5, 4'hF);
-        default: in_reset_access = axil_new(0, REG_STATUS, 0, 4'h0);
-      endcase
+      if (offset >= REVISION_OFFSET)
+        in_reset_access = axil_new(0, REG_REVISION, 0, 4'h0);
+      else
+        case (offset % 4)
+          0: in_reset_access = axil_new(0, REG_COUNTERS + 8'(4 * (offset % COUNTER_COUNT)), 0, 4'h0);
+          1: in_reset_access = axil_new(0, REG_TBL_ID, 0, 4'h0);
+          2: in_reset_access = axil_new(1, REG_TBL_ID, scratch_new + 5, 4'hF);
+          default: in_reset_access = axil_new(0, REG_STATUS, 0, 4'h0);
+        endcase
       in_reset_access.start_edge = first + CORE_GRACE + 1;
       axil_queue.push_back(in_reset_access);
       in_reset_used = 1;
@@ -2989,6 +3224,12 @@
     else
       after = axil_new(0, REG_COUNTERS, 0, 4'h0);
     after.start_edge = cfg ? first + CFG_GRACE : last + 1;
+    revision_after = null;
+    if (offset >= REVISION_OFFSET) begin
+      revision_after = axil_new(0, REG_REVISION, 0, 4'h0);
+      revision_after.start_edge = after.start_edge;
+      axil_queue.push_back(revision_after);
+    end
     axil_queue.push_back(after);
 
     wait_until_edge(last);
@@ -3007,7 +3248,14 @@
     // what the port saw inside the reset
     if (cfg && !request.done)
       fail("reset: scratch write neither answered nor lost");
-    if (in_reset_used) begin
+    if (in_reset_used && in_reset_access.address == REG_REVISION) begin
+      if (in_reset_access.resp != RESP_OKAY || in_reset_access.read_data != REVISION_VALUE)
+        fail($sformatf("reset: REVISION read taken at edge %0d of a core reset from %0d to %0d answered %b with %h",
+                       in_reset_access.accept_edge, first, last, in_reset_access.resp,
+                       in_reset_access.read_data));
+      if (in_reset_access.accept_edge >= first + CORE_GRACE && in_reset_access.accept_edge <= last)
+        revision_reads_in_reset++;
+    end else if (in_reset_used) begin
       if (in_reset_access.address != REG_STATUS && in_reset_access.accept_edge >= first + CORE_GRACE &&
           in_reset_access.accept_edge <= last && (in_reset_access.resp != RESP_SLVERR || in_reset_access.read_data != 0))
         fail($sformatf("reset: access to %h during the core reset answered %b with %h", in_reset_access.address,
@@ -3017,6 +3265,14 @@
           !in_reset_access.read_data[0])
         fail("reset: STATUS does not show the core in reset");
     end
+    if (revision_after != null) begin
+      if (revision_after.lost || revision_after.resp != RESP_OKAY || revision_after.read_data != REVISION_VALUE)
+        fail($sformatf("reset: REVISION read first after the reset answered %b with %h", revision_after.resp,
+                       revision_after.read_data));
+      if (cfg && revision_after.accept_edge <= last)
+        fail($sformatf("reset: REVISION read taken at edge %0d, inside the cfg reset that ended at %0d",
+                       revision_after.accept_edge, last));
+    end
     if (cfg) begin
       if (after.resp != RESP_OKAY || after.lost)
         fail($sformatf("reset: first AXI4-Lite access after the cfg reset answered %b", after.resp));
@@ -3090,6 +3346,7 @@
   task automatic test_mode_phase();
     switch_register_clock(1);
     read_expect(REG_ID, ID_VALUE, "ID in test mode");
+    read_expect(REG_REVISION, REVISION_VALUE, "REVISION in test mode");
     write_okay(REG_HOP_LIMIT, 32'h0000_005A);
     read_expect(REG_HOP_LIMIT, 32'h0000_005A, "RPT_HOP_LIMIT in test mode");
     write_okay(REG_TBL_INDEX, 32'h0000_0133);
@@ -3112,6 +3369,7 @@
 
   task automatic test_reset(bit core, bit cfg);
     byte unsigned source[16];
+    revision_reads_in_reset = 0;
     if (cfg && !core)
       test_mode_phase();
     random_source(source);
@@ -3130,6 +3388,8 @@
       wait_edges(60 + stimulus_random.below(80));
       reset_once(core, cfg, offset);
     end
+    if (core && !cfg && revision_reads_in_reset == 0)
+      fail("bench: no REVISION read was taken during a core reset");
     traffic_on = 0;
     drain();
     check_counters("at the end");
