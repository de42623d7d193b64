// ============================================================================
// async_fifo.sv: eight-word clock-crossing FIFO with flush handshake
// ============================================================================

module async_fifo #(
  parameter int WIDTH                = 32,
  parameter bit DISCARD_WHEN_FLUSHED = 1'b0
) (
  input  logic             wr_clk,
  input  logic             store_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic [3:0]       wr_level,
  output logic             wr_flushing,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             rd_flushing
);

  // Write states, {acknowledged, flushed}. The sequence is Gray coded so
  // that the read side, which synchronizes the two bits separately, never
  // sees a state that the write side did not pass through.
  localparam logic [1:0] WRITE_RUN     = 2'b00;
  localparam logic [1:0] WRITE_FLUSH   = 2'b01;
  localparam logic [1:0] WRITE_ACK     = 2'b11;
  localparam logic [1:0] WRITE_RELEASE = 2'b10;

  // Read states, {waiting, flushed}
  localparam logic [1:0] READ_RUN      = 2'b00;
  localparam logic [1:0] READ_FLUSH    = 2'b01;
  localparam logic [1:0] READ_WAIT     = 2'b10;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    value[2] = value[3] ^ gray[2];
    value[1] = value[2] ^ gray[1];
    value[0] = value[1] ^ gray[0];
    return value;
  endfunction

  logic [WIDTH-1:0] storage [8];

  logic [1:0] write_state;
  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [1:0] read_state;
  logic [3:0] read_count;
  logic [3:0] read_gray;

  // --------------------------------------------------------------------------
  // Crossing synchronizers
  // --------------------------------------------------------------------------

  logic [3:0] read_gray_seen;
  logic       read_flush_seen;
  logic       read_reset_seen_n;
  logic [3:0] write_gray_seen;
  logic [1:0] write_state_seen;
  logic       write_reset_seen_n;

  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    bit_sync u_read_gray (
      .clk (wr_clk),
      .d   (read_gray[i]),
      .q   (read_gray_seen[i])
    );

    bit_sync u_write_gray (
      .clk (rd_clk),
      .d   (write_gray[i]),
      .q   (write_gray_seen[i])
    );
  end

  bit_sync u_read_flush (
    .clk (wr_clk),
    .d   (read_state[0]),
    .q   (read_flush_seen)
  );

  bit_sync u_read_reset (
    .clk (wr_clk),
    .d   (rd_rst_n),
    .q   (read_reset_seen_n)
  );

  for (genvar i = 0; i < 2; i++) begin : g_state_sync
    bit_sync u_write_state (
      .clk (rd_clk),
      .d   (write_state[i]),
      .q   (write_state_seen[i])
    );
  end

  bit_sync u_write_reset (
    .clk (rd_clk),
    .d   (wr_rst_n),
    .q   (write_reset_seen_n)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic       write_flushed;
  logic       write_closed;
  logic [3:0] write_used;
  logic       write_full;
  logic       push;

  // The port is closed from the first cycle of its own reset, before the
  // state register has seen it.
  assign write_flushed = write_state[0];
  assign write_closed  = write_flushed | ~wr_rst_n;
  assign write_used    = write_count - from_gray(read_gray_seen);
  assign write_full    = write_used[3];
  assign push          = wr_valid & ~write_closed & ~write_full;

  assign wr_ready    = write_closed ? DISCARD_WHEN_FLUSHED : ~write_full;
  assign wr_level    = write_closed ? 4'd0 : write_used;
  assign wr_flushing = write_closed;

  // Flush handshake, write side
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || !read_reset_seen_n) begin
      write_state <= WRITE_FLUSH;
    end else begin
      case (write_state)
        WRITE_RUN: begin
          if (read_flush_seen) begin
            write_state <= WRITE_FLUSH;
          end
        end
        WRITE_FLUSH: begin
          if (read_flush_seen && read_gray_seen == 4'd0) begin
            write_state <= WRITE_ACK;
          end
        end
        WRITE_ACK: begin
          if (!read_flush_seen) begin
            write_state <= WRITE_RELEASE;
          end
        end
        default: begin
          write_state <= WRITE_RUN;
        end
      endcase
    end
  end

  // A pointer is cleared only while the other side is known to be flushed,
  // so a side that is still using it never samples the jump to zero.
  always_ff @(posedge wr_clk) begin
    if (write_flushed && read_flush_seen) begin
      write_count <= 4'd0;
      write_gray  <= 4'd0;
    end else if (push) begin
      write_count <= write_count + 4'd1;
      write_gray  <= to_gray(write_count + 4'd1);
    end
  end

  // The words may sit on a gated copy of wr_clk, which must pass every
  // edge on which wr_valid is high.
  always_ff @(posedge store_clk) begin
    if (push) begin
      storage[write_count[2:0]] <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic read_flushed;
  logic read_closed;
  logic write_flush_seen;
  logic write_ack_seen;
  logic pop;

  assign read_flushed     = read_state[0];
  assign read_closed      = read_flushed | ~rd_rst_n;
  assign write_flush_seen = write_state_seen[0];
  assign write_ack_seen   = write_state_seen[1];

  assign rd_valid    = ~read_closed & (read_gray != write_gray_seen);
  assign rd_data     = storage[read_count[2:0]];
  assign rd_flushing = read_closed;
  assign pop         = rd_pop & rd_valid;

  // Flush handshake, read side. The read side releases first, while the
  // write side still holds its pointer at zero.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !write_reset_seen_n) begin
      read_state <= READ_FLUSH;
    end else begin
      case (read_state)
        READ_RUN: begin
          if (write_flush_seen) begin
            read_state <= READ_FLUSH;
          end
        end
        READ_FLUSH: begin
          if (write_flush_seen && write_ack_seen && write_gray_seen == 4'd0) begin
            read_state <= READ_WAIT;
          end
        end
        default: begin
          if (!write_flush_seen) begin
            read_state <= READ_RUN;
          end else if (!write_ack_seen) begin
            read_state <= READ_FLUSH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_flushed && write_flush_seen) begin
      read_count <= 4'd0;
      read_gray  <= 4'd0;
    end else if (pop) begin
      read_count <= read_count + 4'd1;
      read_gray  <= to_gray(read_count + 4'd1);
    end
  end

endmodule
