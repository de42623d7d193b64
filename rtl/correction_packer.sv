// ============================================================================
// correction_packer.sv: corrected symbol pairs to 65-bit blocks
// ============================================================================

module correction_packer #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Credit for the repair pipeline
  input  logic        issue,
  input  logic        issue_last,
  output logic        credit,

  // Corrected pairs
  input  logic        pair_valid,
  input  logic [19:0] pair_data,
  input  logic        pair_last,

  // Block queue
  output logic        block_available,
  output logic [64:0] block_head,
  input  logic        block_pop,
  output logic [9:0]  oam_data
);

  // Occupancy is counted in 5-bit units: a pair is 4, a block 13, and the
  // last pair of a codeword 2, because its upper symbol is the OAM field.
  // Holding it to 13 * DEPTH + 12 means the accumulator never holds a whole
  // block while the queue is full, so a block leaves it without a check.
  localparam int LIMIT = 13 * DEPTH + 12;

  logic [5:0]  occupancy;
  logic [79:0] accumulator;
  logic [4:0]  fill;

  // ==========================================================================
  // Credit
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + (issue ? (issue_last ? 6'd2 : 6'd4) : 6'd0)
                 - (block_pop ? 6'd13 : 6'd0);
    end
  end

  assign credit = occupancy <= 6'(LIMIT - 4);

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic        emit;
  logic [12:0] position;
  logic [19:0] insert_data;
  logic [79:0] kept_bits;
  logic [79:0] inserted_bits;
  logic [4:0]  added_units;

  assign emit        = fill >= 5'd13;
  assign insert_data = pair_last ? {10'd0, pair_data[9:0]} : pair_data;
  assign kept_bits   = emit ? {65'd0, accumulator[79:65]} : accumulator;
  assign added_units = pair_valid ? (pair_last ? 5'd2 : 5'd4) : 5'd0;

  // Insertion point, one-hot in 5-bit units
  always_comb begin
    for (int p = 0; p < 13; p++) begin
      position[p] = emit ? fill == 5'(p + 13) : fill == 5'(p);
    end
  end

  always_comb begin
    inserted_bits = '0;
    for (int p = 0; p < 13; p++) begin
      if (position[p]) begin
        inserted_bits = inserted_bits | (80'(insert_data) << (5 * p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill        <= '0;
    end else begin
      accumulator <= pair_valid ? kept_bits | inserted_bits : kept_bits;
      fill        <= (emit ? fill - 5'd13 : fill) + added_units;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && pair_last) begin
      oam_data <= pair_data[19:10];
    end
  end

  // ==========================================================================
  // Block queue
  // ==========================================================================

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [64:0]           entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (emit) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (block_pop) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
      count <= count + emit - block_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      entry[write_index] <= accumulator[64:0];
    end
  end

  assign block_available = count != '0;
  assign block_head      = entry[read_index];

endmodule
