// Input buffer of 64 beats on eight register file macros, with read-ahead.
module frag_fifo (
  input  logic         clk,
  input  logic         rst,

  // WRITE SIDE
  input  logic         fifo_wr_valid,
  input  logic [511:0] fifo_wr_data,
  input  logic         fifo_wr_last,
  input  logic [6:0]   fifo_wr_bytes,
  output logic [6:0]   fifo_free,

  // READ SIDE
  output logic         fifo_rd_valid,
  input  logic         fifo_rd_ready,
  output logic [511:0] fifo_rd_data,
  output logic         fifo_rd_last,
  output logic [6:0]   fifo_rd_bytes
);

  localparam int DEPTH  = 64;
  localparam int SLICES = 8;

  // POINTERS
  logic [6:0] write_pointer;  // bit 6 counts wraps
  logic [6:0] read_pointer;
  logic       unread;
  logic       ram_read;
  logic       pop;

  assign unread = write_pointer != read_pointer;
  assign pop    = fifo_rd_valid && fifo_rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (fifo_wr_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // MACROS
  logic [511:0] ram_data;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    frag_ram_fifo u_ram (
      .clk     (clk),
      .wr_en   (fifo_wr_valid),
      .wr_addr (write_pointer[5:0]),
      .wr_data (fifo_wr_data[64*slice +: 64]),
      .rd_en   (ram_read),
      .rd_addr (read_pointer[5:0]),
      .rd_data (ram_data[64*slice +: 64])
    );
  end

  // BEAT FLAGS
  // A beat of 64 bytes is stored as 0 in the low six bits, so bit 6 of the
  // count is rebuilt on the way out instead of being stored.
  logic [6:0] flags [DEPTH];  // {last, bytes[5:0]}
  logic [6:0] ram_flags;

  always_ff @(posedge clk) begin
    if (fifo_wr_valid) begin
      flags[write_pointer[5:0]] <= {fifo_wr_last, fifo_wr_bytes[6] ? 6'd0 : fifo_wr_bytes[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (ram_read) begin
      ram_flags <= flags[read_pointer[5:0]];
    end
  end

  // READ-AHEAD
  // The macro holds its read data until the next read, so it serves as the
  // first of two stages in front of the fragmenter.
  logic ram_valid;
  logic advance;

  assign advance  = ram_valid && (!fifo_rd_valid || fifo_rd_ready);
  assign ram_read = unread && (!ram_valid || advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_valid     <= 1'b0;
      fifo_rd_valid <= 1'b0;
    end else begin
      if (ram_read) begin
        ram_valid <= 1'b1;
      end else if (advance) begin
        ram_valid <= 1'b0;
      end
      if (advance) begin
        fifo_rd_valid <= 1'b1;
      end else if (fifo_rd_ready) begin
        fifo_rd_valid <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  logic [5:0] rd_low_bytes;

  always_ff @(posedge clk) begin
    if (advance) begin
      fifo_rd_data <= ram_data;
      fifo_rd_last <= ram_flags[6];
      rd_low_bytes <= ram_flags[5:0];
    end
  end

  assign fifo_rd_bytes = {rd_low_bytes == 6'd0, rd_low_bytes};

  // FREE ROWS
  // A row counts as free again only once its beat has left the output
  // register, so read-ahead never lets the writer overrun a beat in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_free <= 7'(DEPTH);
    end else begin
      fifo_free <= fifo_free - 7'(fifo_wr_valid) + 7'(pop);
    end
  end

endmodule
