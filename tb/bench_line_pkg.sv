// ============================================================================
// bench_line_pkg.sv: testbench line code, RS(360,326) and CRC-6
// ============================================================================

package bench_line_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [9:0]    symbol_t;
  typedef logic [64:0]   block_t;
  typedef logic [3599:0] codeword_t;

  localparam int CODE_SYMBOLS    = 360;
  localparam int MESSAGE_SYMBOLS = 326;
  localparam int PARITY_SYMBOLS  = 34;
  localparam int CORRECTABLE     = 17;
  localparam int CODEWORD_BITS   = 3600;
  localparam int BLOCKS          = 50;
  localparam int OAM_FIRST_BIT   = 3250;

  // ==========================================================================
  // Block types
  // ==========================================================================

  localparam logic [7:0] TYPE_CONTROL = 8'h1E;
  localparam logic [7:0] TYPE_START_0 = 8'h78;
  localparam logic [7:0] TYPE_START_4 = 8'h33;

  localparam block_t IDLE_BLOCK  = {56'd0, TYPE_CONTROL, 1'b1};
  localparam block_t ERROR_BLOCK = {{8{7'h1E}}, TYPE_CONTROL, 1'b1};

  localparam logic [7:0] TERMINATE_TYPES [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  // ==========================================================================
  // Field tables
  // ==========================================================================

  symbol_t   exp_table [0:2047];
  int        log_table [0:1023];
  symbol_t   generator [0:PARITY_SYMBOLS];
  codeword_t scramble_mask;

  function automatic symbol_t times_alpha(symbol_t value);
    logic [10:0] shifted;
    shifted = {value, 1'b0};
    if (shifted[10]) begin
      shifted = shifted ^ 11'b100_0000_1001;
    end
    return shifted[9:0];
  endfunction

  function automatic symbol_t multiply(symbol_t a, symbol_t b);
    if (a == 0 || b == 0) begin
      return '0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic symbol_t alpha_power(int exponent);
    int reduced;
    reduced = exponent % 1023;
    if (reduced < 0) begin
      reduced = reduced + 1023;
    end
    return exp_table[reduced];
  endfunction

  function automatic symbol_t inverse(symbol_t a);
    if (a == 0) begin
      return '0;
    end
    return exp_table[(1023 - log_table[a]) % 1023];
  endfunction

  function automatic void build_tables();
    symbol_t value;
    symbol_t product [0:PARITY_SYMBOLS];
    symbol_t root;

    // Exponent and logarithm
    value = 10'd1;
    for (int i = 0; i < 1023; i++) begin
      exp_table[i]        = value;
      exp_table[i + 1023] = value;
      log_table[value]    = i;
      value = times_alpha(value);
    end
    exp_table[2046] = exp_table[0];
    exp_table[2047] = exp_table[1];
    log_table[0]    = 0;

    // g(x) = (x - alpha^0) ... (x - alpha^33), coefficient i of x^i
    for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
      product[i] = '0;
    end
    product[0] = 10'd1;
    for (int r = 0; r < PARITY_SYMBOLS; r++) begin
      root = alpha_power(r);
      for (int i = r + 1; i >= 1; i--) begin
        product[i] = product[i - 1] ^ multiply(product[i], root);
      end
      product[0] = multiply(product[0], root);
    end
    for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
      generator[i] = product[i];
    end

    // Additive scrambler, restarted at each codeword
    for (int n = 0; n < CODEWORD_BITS; n++) begin
      if (n < 58) begin
        scramble_mask[n] = 1'b1;
      end else begin
        scramble_mask[n] = scramble_mask[n - 39] ^ scramble_mask[n - 58];
      end
    end
  endfunction

  // ==========================================================================
  // Reed-Solomon code
  // ==========================================================================

  // Systematic encoder, parity in symbols 326 to 359
  function automatic codeword_t encode(codeword_t word);
    symbol_t remainder [0:PARITY_SYMBOLS-1];
    symbol_t feedback;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      remainder[i] = '0;
    end
    for (int k = 0; k < MESSAGE_SYMBOLS; k++) begin
      feedback = word[10 * k +: 10] ^ remainder[PARITY_SYMBOLS - 1];
      for (int i = PARITY_SYMBOLS - 1; i >= 1; i--) begin
        remainder[i] = remainder[i - 1] ^ multiply(feedback, generator[i]);
      end
      remainder[0] = multiply(feedback, generator[0]);
    end
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      word[10 * (MESSAGE_SYMBOLS + i) +: 10] = remainder[PARITY_SYMBOLS - 1 - i];
    end
    return word;
  endfunction

  // Syndromes by Horner's rule
  function automatic void syndromes(input codeword_t word, output symbol_t result [0:PARITY_SYMBOLS-1]);
    symbol_t value;
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      result[i] = '0;
    end
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      value = word[10 * k +: 10];
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        if (result[i] == 0) begin
          result[i] = value;
        end else begin
          result[i] = exp_table[log_table[result[i]] + i] ^ value;
        end
      end
    end
  endfunction

  function automatic bit is_codeword(input codeword_t word);
    symbol_t result [0:PARITY_SYMBOLS-1];
    syndromes(word, result);
    for (int i = 0; i < PARITY_SYMBOLS; i++) begin
      if (result[i] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // S_0 alone, for the boundary search
  function automatic symbol_t symbol_sum(input codeword_t word);
    symbol_t sum;
    sum = '0;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      sum = sum ^ word[10 * k +: 10];
    end
    return sum;
  endfunction

  // ==========================================================================
  // Verdict: locator length and roots
  // ==========================================================================

  function automatic bit decodes(input codeword_t word, output int degree, output int roots);
    symbol_t s [0:PARITY_SYMBOLS-1];
    symbol_t locator  [0:PARITY_SYMBOLS];
    symbol_t previous [0:PARITY_SYMBOLS];
    symbol_t saved    [0:PARITY_SYMBOLS];
    symbol_t discrepancy;
    symbol_t last_discrepancy;
    symbol_t scale;
    symbol_t value;
    symbol_t point;
    int      length;
    int      gap;

    syndromes(word, s);
    for (int i = 0; i <= PARITY_SYMBOLS; i++) begin
      locator[i]  = '0;
      previous[i] = '0;
    end
    locator[0]       = 10'd1;
    previous[0]      = 10'd1;
    length           = 0;
    gap              = 1;
    last_discrepancy = 10'd1;

    for (int n = 0; n < PARITY_SYMBOLS; n++) begin
      discrepancy = s[n];
      for (int i = 1; i <= length; i++) begin
        discrepancy = discrepancy ^ multiply(locator[i], s[n - i]);
      end
      if (discrepancy == 0) begin
        gap = gap + 1;
      end else begin
        scale = multiply(discrepancy, inverse(last_discrepancy));
        saved = locator;
        for (int i = gap; i <= PARITY_SYMBOLS; i++) begin
          locator[i] = locator[i] ^ multiply(scale, previous[i - gap]);
        end
        if (2 * length <= n) begin
          length           = n + 1 - length;
          previous         = saved;
          last_discrepancy = discrepancy;
          gap              = 1;
        end else begin
          gap = gap + 1;
        end
      end
    end

    // Root scan over the 360 positions
    roots = 0;
    for (int k = 0; k < CODE_SYMBOLS; k++) begin
      point = alpha_power(-(CODE_SYMBOLS - 1 - k));
      value = '0;
      for (int i = PARITY_SYMBOLS; i >= 0; i--) begin
        value = multiply(value, point) ^ locator[i];
      end
      if (value == 0) begin
        roots = roots + 1;
      end
    end
    degree = length;
    return (length <= CORRECTABLE) && (roots == length);
  endfunction

  // ==========================================================================
  // CRC-6, g(x) = x^6 + x + 1
  // ==========================================================================

  // The input bit enters at the top of the register, so the result is the
  // remainder of M(x) x^6. The interface's example value of 0x00 for a write
  // of zero to address 0 fits no reading that covers the type bits.
  function automatic logic [5:0] crc6(logic [3:0] kind, logic [3:0] address, logic [31:0] data, bit with_data);
    logic [39:0] packet;
    logic [5:0]  register;
    logic        feedback;
    int          count;
    packet   = {kind, address, data};
    count    = with_data ? 40 : 8;
    register = '0;
    for (int i = 39; i >= 40 - count; i--) begin
      feedback = packet[i] ^ register[5];
      register = {register[4:0], 1'b0};
      if (feedback) begin
        register = register ^ 6'b00_0011;
      end
    end
    return register;
  endfunction

  // ==========================================================================
  // Blocks
  // ==========================================================================

  function automatic bit is_idle(block_t block);
    return block == IDLE_BLOCK;
  endfunction

  function automatic bit is_error(block_t block);
    return block == ERROR_BLOCK;
  endfunction

  function automatic bit is_start(block_t block);
    return block[0] && (block[8:1] == TYPE_START_0 || block[8:1] == TYPE_START_4);
  endfunction

  // Idle characters after T, or -1
  function automatic int terminate_tail(block_t block);
    if (!block[0]) begin
      return -1;
    end
    for (int i = 0; i < 8; i++) begin
      if (block[8:1] == TERMINATE_TYPES[i]) begin
        return 7 - i;
      end
    end
    return -1;
  endfunction

  function automatic block_t data_block(logic [63:0] payload);
    return {payload, 1'b0};
  endfunction

  // Start in lane 0 or lane 4
  function automatic block_t start_block(bit late, logic [63:0] payload);
    if (late) begin
      return {payload[23:0], 4'd0, 28'd0, TYPE_START_4, 1'b1};
    end
    return {payload[55:0], TYPE_START_0, 1'b1};
  endfunction

  // Terminate with `tail` idle characters after T
  function automatic block_t terminate_block(int tail, logic [63:0] payload);
    logic [55:0] body;
    int          octets;
    octets = 7 - tail;
    body   = '0;
    for (int i = 0; i < 8 * octets; i++) begin
      body[i] = payload[i];
    end
    return {body, TERMINATE_TYPES[7 - tail], 1'b1};
  endfunction

endpackage
