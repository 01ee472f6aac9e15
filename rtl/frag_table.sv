// Tunnel table with lookup, identifier write-back and register access.
module frag_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [9:0]  lookup_index,
  output logic [13:0] lookup_mtu,
  output logic        lookup_policy,
  output logic [31:0] lookup_ident,
  input  logic        writeback_valid,

  // REGISTER ACCESS
  input  logic        tbl_req_toggle,
  input  logic [1:0]  tbl_req_kind,
  input  logic [9:0]  tbl_req_index,
  input  logic [31:0] tbl_req_data,
  output logic        tbl_ack_toggle,
  output logic [31:0] tbl_rd_ident,
  output logic [13:0] tbl_rd_mtu,
  output logic        tbl_rd_policy
);

  localparam int BANKS      = 4;
  localparam int WORD_BITS  = 47;  // {policy, mtu[13:0], ident[31:0]}

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_IDENT = 2'd1;
  localparam logic [1:0] KIND_FIELD = 2'd2;

  // LOOKUP PIPELINE
  logic                 stage1_valid;
  logic [9:0]           stage1_index;
  logic                 stage1_forward;
  logic                 stage2_valid;
  logic [9:0]           stage2_index;
  logic                 stage2_forward;
  logic [WORD_BITS-1:0] read_word [BANKS];
  logic [WORD_BITS-1:0] looked_up;

  // WRITE-BACK SLOT
  // Every lookup fills the slot two cycles later with the word it read and
  // the identifier plus one. writeback_valid follows one cycle after that,
  // and the slot writes at once unless a lookup holds the bank, then in the
  // next cycle, since lookups are at least two cycles apart.
  logic                 slot_armed;
  logic                 slot_queued;
  logic [9:0]           slot_index;
  logic [WORD_BITS-1:0] slot_word;
  logic                 slot_wants;
  logic                 slot_write;

  assign slot_wants = (slot_armed && writeback_valid) || slot_queued;
  assign slot_write = slot_wants && !(lookup_valid && lookup_index[9:8] == slot_index[9:8]);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      slot_armed   <= 1'b0;
      slot_queued  <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
      stage2_valid <= stage1_valid;
      slot_armed   <= stage2_valid;
      slot_queued  <= slot_wants && !slot_write;
    end
  end

  // A lookup takes the slot's word when its entry waits in the slot at the
  // read, or is written back just after it. The second case is a lookup
  // two cycles behind one of the same entry, which reads before that
  // lookup's write-back is known.
  always_ff @(posedge clk) begin
    stage1_index   <= lookup_index;
    stage1_forward <= slot_wants && slot_index == lookup_index;
    stage2_index   <= stage1_index;
    stage2_forward <= stage1_forward || (slot_write && slot_index == stage1_index);
  end

  assign looked_up     = stage2_forward ? slot_word : read_word[stage2_index[9:8]];
  assign lookup_ident  = looked_up[31:0];
  assign lookup_mtu    = looked_up[45:32];
  assign lookup_policy = looked_up[46];

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      slot_index <= stage2_index;
      slot_word  <= {looked_up[46:32], looked_up[31:0] + 32'd1};
    end
  end

  // REGISTER ACCESS
  // A request waits while a lookup of its entry is in flight. The lookup's
  // write-back then takes the bank ahead of it, so the write-back always
  // reaches the macro first. A {policy, MTU} write whose entry is written
  // back after its read reads again, to keep the new identifier. An
  // identifier write simply lands after the write-back.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_MERGE,
    ACCESS_WRITE
  } access_state_t;

  access_state_t        access_state;
  logic                 request;
  logic [1:0]           access_bank;
  logic                 entry_busy;
  logic                 bank_free;
  logic                 access_go;
  logic                 access_issue;
  logic                 reread;
  logic [WORD_BITS-1:0] access_word;
  logic [WORD_BITS-1:0] merged_word;

  assign request     = tbl_req_toggle != tbl_ack_toggle && !cfg_rst;
  assign access_bank = tbl_req_index[9:8];

  assign entry_busy = (stage1_valid && stage1_index == tbl_req_index)
                   || (stage2_valid && stage2_index == tbl_req_index);
  assign bank_free  = !(lookup_valid && lookup_index[9:8] == access_bank)
                   && !(slot_write && slot_index[9:8] == access_bank);
  assign access_go  = bank_free && !entry_busy;

  assign access_issue = access_go && ((access_state == ACCESS_IDLE && request) || access_state == ACCESS_WRITE);
  assign reread       = tbl_req_kind == KIND_FIELD && slot_write && slot_index == tbl_req_index;

  always_comb begin
    merged_word = read_word[access_bank];
    if (tbl_req_kind == KIND_IDENT) begin
      merged_word[31:0] = tbl_req_data;
    end else if (tbl_req_kind == KIND_FIELD) begin
      merged_word[46:32] = {tbl_req_data[16], tbl_req_data[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_issue) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= reread ? ACCESS_IDLE : ACCESS_MERGE;
        end
        ACCESS_MERGE: begin
          if (reread || tbl_req_kind == KIND_READ) begin
            access_state <= ACCESS_IDLE;
          end else begin
            access_state <= ACCESS_WRITE;
          end
        end
        ACCESS_WRITE: begin
          if (reread) begin
            access_state <= ACCESS_IDLE;
          end else if (access_issue) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_MERGE) begin
      access_word <= merged_word;
    end
  end

  // ACKNOWLEDGE
  // A core reset leaves the acknowledge alone, and the register block
  // withdraws its request meanwhile.
  logic access_done;

  assign access_done = (access_state == ACCESS_MERGE && tbl_req_kind == KIND_READ)
                    || (access_state == ACCESS_WRITE && access_issue);

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      tbl_ack_toggle <= 1'b0;
    end else if (!rst && access_done) begin
      tbl_ack_toggle <= tbl_req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_MERGE && tbl_req_kind == KIND_READ) begin
      tbl_rd_ident  <= merged_word[31:0];
      tbl_rd_mtu    <= merged_word[45:32];
      tbl_rd_policy <= merged_word[46];
    end
  end

  // MACRO PORTS
  // Priority on each bank is lookup, then write-back, then register access.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        lookup_here;
    logic        slot_here;
    logic        access_here;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;

    assign lookup_here = lookup_valid && lookup_index[9:8] == 2'(bank);
    assign slot_here   = slot_write && slot_index[9:8] == 2'(bank);
    assign access_here = access_issue && access_bank == 2'(bank);

    assign enable     = lookup_here || slot_here || access_here;
    assign write      = slot_here || (access_here && access_state == ACCESS_WRITE);
    assign address    = lookup_here ? lookup_index[7:0] : slot_here ? slot_index[7:0] : tbl_req_index[7:0];
    assign write_data = {17'd0, slot_here ? slot_word : access_word};

    frag_ram_table u_ram (
      .clk     (clk),
      .en      (enable),
      .wr      (write),
      .addr    (address),
      .wr_data (write_data),
      .rd_data (read_data)
    );

    // Read data arrives late in the cycle, so it is registered before any
    // logic. The macro holds it between reads, so no enable is needed.
    logic [WORD_BITS-1:0] read_q;

    always_ff @(posedge clk) begin
      read_q <= read_data[WORD_BITS-1:0];
    end

    assign read_word[bank] = read_q;
  end

endmodule
