// IPv6 outer fragmentation and path-MTU engine of one 400G egress port.
module rems_frag #(
  parameter int HDR_WINDOW_BYTES = 192
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // INGRESS STREAM
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,

  // EGRESS STREAM
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  // REPORT STREAM
  output logic         rpt_axis_tvalid,
  input  logic         rpt_axis_tready,
  output logic [511:0] rpt_axis_tdata,
  output logic [63:0]  rpt_axis_tkeep,
  output logic         rpt_axis_tlast,

  // REGISTER ACCESS
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  localparam int HDR_LANES = HDR_WINDOW_BYTES / 8;
  localparam int LANE_BITS = $clog2(HDR_LANES + 1);

  // CLOCKS AND RESETS
  logic cfg_clk_int;
  logic core_rst;
  logic cfg_rst;

  frag_clkrst u_clkrst (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .test_mode   (test_mode),
    .cfg_clk_int (cfg_clk_int),
    .core_rst    (core_rst),
    .cfg_rst     (cfg_rst)
  );

  // Scan chains are stitched in the layout; these outputs are rewired there.
  assign scan_out = '0;

  // EVENT COUNTS
  logic [8:0] count_event;

  // FIFO WRITE
  logic         fifo_wr_valid;
  logic [511:0] fifo_wr_data;
  logic         fifo_wr_last;
  logic [6:0]   fifo_wr_bytes;
  logic [6:0]   fifo_free;

  // FIFO READ
  logic         fifo_rd_valid;
  logic         fifo_rd_ready;
  logic [511:0] fifo_rd_data;
  logic         fifo_rd_last;
  logic [6:0]   fifo_rd_bytes;

  // DESCRIPTOR HEAD
  logic         desc_valid;
  logic         desc_pop;
  logic [1:0]   desc_action;
  logic [16:0]  desc_pkt_bytes;
  logic [7:0]   desc_hdr_bytes;
  logic [7:0]   desc_nh_offset;
  logic [13:0]  desc_frag_bytes;
  logic [31:0]  desc_ident;
  logic [13:0]  desc_mtu;
  logic         work_step;

  // PER-PACKET PIPELINE
  logic                           lookup_valid;
  logic [9:0]                     lookup_index;
  logic [13:0]                    lookup_mtu;
  logic                           lookup_policy;
  logic [31:0]                    lookup_ident;
  logic                           writeback_valid;
  logic                           pkt_start;
  logic                           pkt_runt;
  logic [15:0]                    pkt_payload_len;
  logic [3:0]                     pkt_first_type;
  logic [2:0]                     lane_valid;
  logic                           lane_final;
  logic [HDR_LANES*4-1:0]         lane_type;
  logic [HDR_LANES*LANE_BITS-1:0] lane_end;
  logic [HDR_LANES-1:0]           lane_outside;
  logic [HDR_LANES-1:0]           lane_over;
  logic                           walk_done;
  logic [7:0]                     walk_hdr_bytes;
  logic [7:0]                     walk_nh_offset;
  logic                           walk_bad_chain;
  logic                           walk_frag_header;
  logic                           extra_valid;
  logic                           frag_idle;
  logic [9:0]                     extra_beats;

  // TABLE ACCESS FROM REGISTERS
  logic        tbl_req_toggle;
  logic [1:0]  tbl_req_kind;
  logic [9:0]  tbl_req_index;
  logic [31:0] tbl_req_data;
  logic        tbl_ack_toggle;
  logic [31:0] tbl_rd_ident;
  logic [13:0] tbl_rd_mtu;
  logic        tbl_rd_policy;

  // REPORT CAPTURE
  logic         rpt_slot_free;
  logic         rpt_cap_valid;
  logic [511:0] rpt_cap_data;
  logic         rpt_cap_first;
  logic         rpt_cap_last;
  logic [13:0]  rpt_cap_mtu;

  // EGRESS HANDOFF
  logic         eg_valid;
  logic         eg_ready;
  logic [511:0] eg_data;
  logic [63:0]  eg_keep;
  logic         eg_last;

  // REPORT CONFIGURATION
  logic [7:0]   cfg_hop_limit;
  logic [127:0] cfg_src_addr;

  // INGRESS
  frag_ingress #(
    .HDR_WINDOW_BYTES (HDR_WINDOW_BYTES)
  ) u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .fifo_wr_valid   (fifo_wr_valid),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_last    (fifo_wr_last),
    .fifo_wr_bytes   (fifo_wr_bytes),
    .fifo_free       (fifo_free),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .pkt_start       (pkt_start),
    .pkt_runt        (pkt_runt),
    .pkt_payload_len (pkt_payload_len),
    .pkt_first_type  (pkt_first_type),
    .lane_valid      (lane_valid),
    .lane_final      (lane_final),
    .lane_type       (lane_type),
    .lane_end        (lane_end),
    .lane_outside    (lane_outside),
    .lane_over       (lane_over),
    .extra_valid     (extra_valid),
    .extra_beats     (extra_beats),
    .work_step       (work_step),
    .frag_idle       (frag_idle),
    .count_pkt_in    (count_event[0])
  );

  // TUNNEL TABLE
  frag_table u_table (
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg_rst         (cfg_rst),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_mtu      (lookup_mtu),
    .lookup_policy   (lookup_policy),
    .lookup_ident    (lookup_ident),
    .writeback_valid (writeback_valid),
    .tbl_req_toggle  (tbl_req_toggle),
    .tbl_req_kind    (tbl_req_kind),
    .tbl_req_index   (tbl_req_index),
    .tbl_req_data    (tbl_req_data),
    .tbl_ack_toggle  (tbl_ack_toggle),
    .tbl_rd_ident    (tbl_rd_ident),
    .tbl_rd_mtu      (tbl_rd_mtu),
    .tbl_rd_policy   (tbl_rd_policy)
  );

  // EXTENSION-CHAIN WALKER
  frag_walker #(
    .HDR_WINDOW_BYTES (HDR_WINDOW_BYTES)
  ) u_walker (
    .clk              (core_clk),
    .rst              (core_rst),
    .pkt_start        (pkt_start),
    .pkt_first_type   (pkt_first_type),
    .lane_valid       (lane_valid),
    .lane_final       (lane_final),
    .lane_type        (lane_type),
    .lane_end         (lane_end),
    .lane_outside     (lane_outside),
    .lane_over        (lane_over),
    .walk_done        (walk_done),
    .walk_hdr_bytes   (walk_hdr_bytes),
    .walk_nh_offset   (walk_nh_offset),
    .walk_bad_chain   (walk_bad_chain),
    .walk_frag_header (walk_frag_header)
  );

  // DESCRIPTOR QUEUE
  frag_desc u_desc (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .pkt_start          (pkt_start),
    .pkt_runt           (pkt_runt),
    .pkt_payload_len    (pkt_payload_len),
    .lookup_mtu         (lookup_mtu),
    .lookup_policy      (lookup_policy),
    .lookup_ident       (lookup_ident),
    .writeback_valid    (writeback_valid),
    .walk_done          (walk_done),
    .walk_hdr_bytes     (walk_hdr_bytes),
    .walk_nh_offset     (walk_nh_offset),
    .walk_bad_chain     (walk_bad_chain),
    .walk_frag_header   (walk_frag_header),
    .extra_valid        (extra_valid),
    .extra_beats        (extra_beats),
    .desc_valid         (desc_valid),
    .desc_pop           (desc_pop),
    .desc_action        (desc_action),
    .desc_pkt_bytes     (desc_pkt_bytes),
    .desc_hdr_bytes     (desc_hdr_bytes),
    .desc_nh_offset     (desc_nh_offset),
    .desc_frag_bytes    (desc_frag_bytes),
    .desc_ident         (desc_ident),
    .desc_mtu           (desc_mtu),
    .count_pkt_pass     (count_event[1]),
    .count_pkt_frag     (count_event[2]),
    .count_drop_chain   (count_event[5]),
    .count_drop_fraghdr (count_event[6]),
    .count_drop_runt    (count_event[8])
  );

  // INPUT BUFFER
  frag_fifo u_fifo (
    .clk           (core_clk),
    .rst           (core_rst),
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

  // FRAGMENTER
  frag_fragmenter #(
    .HDR_WINDOW_BYTES (HDR_WINDOW_BYTES)
  ) u_fragmenter (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .fifo_rd_valid       (fifo_rd_valid),
    .fifo_rd_ready       (fifo_rd_ready),
    .fifo_rd_data        (fifo_rd_data),
    .fifo_rd_last        (fifo_rd_last),
    .fifo_rd_bytes       (fifo_rd_bytes),
    .desc_valid          (desc_valid),
    .desc_pop            (desc_pop),
    .desc_action         (desc_action),
    .desc_pkt_bytes      (desc_pkt_bytes),
    .desc_hdr_bytes      (desc_hdr_bytes),
    .desc_nh_offset      (desc_nh_offset),
    .desc_frag_bytes     (desc_frag_bytes),
    .desc_ident          (desc_ident),
    .desc_mtu            (desc_mtu),
    .work_step           (work_step),
    .frag_idle           (frag_idle),
    .rpt_slot_free       (rpt_slot_free),
    .rpt_cap_valid       (rpt_cap_valid),
    .rpt_cap_data        (rpt_cap_data),
    .rpt_cap_first       (rpt_cap_first),
    .rpt_cap_last        (rpt_cap_last),
    .rpt_cap_mtu         (rpt_cap_mtu),
    .eg_valid            (eg_valid),
    .eg_ready            (eg_ready),
    .eg_data             (eg_data),
    .eg_keep             (eg_keep),
    .eg_last             (eg_last),
    .count_frag_out      (count_event[3]),
    .count_drop_rpt_busy (count_event[7])
  );

  // EGRESS
  frag_egress u_egress (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_keep       (eg_keep),
    .eg_last       (eg_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast)
  );

  // REPORT GENERATOR
  frag_report u_report (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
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
    .count_rpt_sent  (count_event[4])
  );

  // REGISTERS
  frag_regs u_regs (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk_int),
    .core_rst       (core_rst),
    .cfg_rst        (cfg_rst),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .count_event    (count_event),
    .cfg_hop_limit  (cfg_hop_limit),
    .cfg_src_addr   (cfg_src_addr),
    .tbl_req_toggle (tbl_req_toggle),
    .tbl_req_kind   (tbl_req_kind),
    .tbl_req_index  (tbl_req_index),
    .tbl_req_data   (tbl_req_data),
    .tbl_ack_toggle (tbl_ack_toggle),
    .tbl_rd_ident   (tbl_rd_ident),
    .tbl_rd_mtu     (tbl_rd_mtu),
    .tbl_rd_policy  (tbl_rd_policy)
  );

endmodule
