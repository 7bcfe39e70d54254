// -----------------------------------------------------------------------------
// loop_arith_pkg.sv    Partial products, compressor trees and adders
// -----------------------------------------------------------------------------

package loop_arith_pkg;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  localparam int ROWS   = 24;
  localparam int WIDTH  = 40;
  localparam int DIGITS = 12;

  typedef logic [WIDTH-1:0] word_t;
  typedef word_t [ROWS-1:0] rows_t;

  // Digit j is bits 3j + 2 (one), 3j + 1 (two) and 3j (negate).
  typedef logic [3*DIGITS-1:0] digits_t;

  // ---------------------------------------------------------------------------
  // Radix-4 Booth digits
  // ---------------------------------------------------------------------------

  // The operand is read as a signed number of the given width, so an unsigned
  // value needs one more bit than it has.
  function automatic digits_t booth_encode(input word_t operand, input int operand_width);
    digits_t digits;
    logic    high;
    logic    middle;
    logic    low;
    digits = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (j < (operand_width + 1) / 2) begin
        high   = operand[2*j+1];
        middle = operand[2*j];
        low    = (j == 0) ? 1'b0 : operand[2*j-1];
        digits[3*j+2] = middle ^ low;
        digits[3*j+1] = (high & ~middle & ~low) | (~high & middle & low);
        digits[3*j]   = high;
      end
    end
    return digits;
  endfunction

  function automatic digits_t booth_negate(input digits_t digits, input logic negate);
    digits_t result;
    result = digits;
    for (int j = 0; j < DIGITS; j++) begin
      result[3*j] = digits[3*j] ^ negate;
    end
    return result;
  endfunction

  // Rows of multiplicand times digits, placed from row first on. Each row
  // carries the inverted sign in place of its sign extension, and the negate
  // bit of each digit rides in the next row. The negate bit of the last digit
  // takes row first + count, which the caller may reuse when that digit is
  // never negative.
  function automatic rows_t booth_rows(input rows_t rows, input int first, input word_t multiplicand,
                                       input int multiplicand_width, input digits_t digits,
                                       input int count);
    rows_t             result;
    word_t             row;
    logic [WIDTH:0]    selected;
    logic [WIDTH:0]    partial;
    logic              carry_in;
    result   = rows;
    carry_in = 1'b0;
    for (int j = 0; j < DIGITS; j++) begin
      if (j < count) begin
        selected = digits[3*j+2] ? {multiplicand[WIDTH-1], multiplicand} :
                   digits[3*j+1] ? {multiplicand, 1'b0} : '0;
        partial  = digits[3*j] ? ~selected : selected;
        row      = '0;
        for (int i = 0; i < WIDTH; i++) begin
          if (i < multiplicand_width && 2 * j + i < WIDTH) begin
            row[2*j+i] = partial[i];
          end
        end
        if (2 * j + multiplicand_width < WIDTH) begin
          row[2*j+multiplicand_width] = ~partial[multiplicand_width];
        end
        if (j > 0) begin
          row[2*j-2] = carry_in;
        end
        result[first+j] = row;
        carry_in        = digits[3*j];
      end
    end
    result[first+count] = word_t'(carry_in) << (2 * count - 2);
    return result;
  endfunction

  // Sum of the sign corrections of booth_rows
  function automatic word_t booth_constant(input int multiplicand_width, input int count);
    word_t constant;
    constant = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (j < count && 2 * j + multiplicand_width < WIDTH) begin
        constant = constant - (word_t'(1) << (2 * j + multiplicand_width));
      end
    end
    return constant;
  endfunction

  // ---------------------------------------------------------------------------
  // Carry-save reduction
  // ---------------------------------------------------------------------------

  // Row-wise Wallace tree over the first count rows, down to target rows
  function automatic rows_t reduce(input rows_t rows, input int count, input int target);
    rows_t current;
    rows_t next;
    int    remaining;
    int    groups;
    current   = rows;
    remaining = count;
    for (int level = 0; level < 8; level++) begin
      if (remaining > target) begin
        next   = '0;
        groups = remaining / 3;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            next[2*g]   = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
            next[2*g+1] = ((current[3*g] & current[3*g+1]) | (current[3*g] & current[3*g+2]) |
                           (current[3*g+1] & current[3*g+2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (3 * groups + r < remaining) begin
            next[2*groups+r] = current[3*groups+r];
          end
        end
        remaining = remaining - groups;
        current   = next;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (r >= remaining) begin
        current[r] = '0;
      end
    end
    return current;
  endfunction

  function automatic word_t [1:0] compress(input rows_t rows, input int count);
    rows_t reduced;
    reduced = reduce(rows, count, 2);
    return {reduced[1], reduced[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Squares
  // ---------------------------------------------------------------------------

  function automatic rows_t place(input rows_t rows, input int row, input int position, input logic value);
    rows_t result;
    result      = rows;
    result[row] = rows[row] | (word_t'(value) << position);
    return result;
  endfunction

  // Partial products of a^2 + b^2 for two signed 12-bit values, packed by
  // column, with the constant added. Each diagonal term is merged with the
  // cross term of its lower neighbour, and the cross terms of the sign bit
  // are inverted against a constant.
  localparam int SQUARE_BITS = 12;

  function automatic rows_t square_rows(input logic [SQUARE_BITS-1:0] a, input logic [SQUARE_BITS-1:0] b,
                                        input word_t constant);
    rows_t                  rows;
    int                     height [WIDTH];
    word_t                  total_constant;
    logic [SQUARE_BITS-1:0] x;
    localparam int N = SQUARE_BITS;
    rows = '0;
    for (int p = 0; p < WIDTH; p++) begin
      height[p] = 0;
    end
    total_constant = constant;
    for (int s = 0; s < 2; s++) begin
      x = (s == 0) ? a : b;
      rows = place(rows, height[0], 0, x[0]);
      height[0]++;
      for (int i = 1; i < N - 1; i++) begin
        rows = place(rows, height[2*i], 2*i, x[i] & ~x[i-1]);
        height[2*i]++;
        rows = place(rows, height[2*i+1], 2*i+1, x[i] & x[i-1]);
        height[2*i+1]++;
      end
      rows = place(rows, height[2*N-2], 2*N-2, x[N-1]);
      height[2*N-2]++;
      for (int i = 0; i < N - 1; i++) begin
        for (int j = i + 2; j < N - 1; j++) begin
          rows = place(rows, height[i+j+1], i+j+1, x[i] & x[j]);
          height[i+j+1]++;
        end
        rows = place(rows, height[i+N], i+N, ~(x[i] & x[N-1]));
        height[i+N]++;
        total_constant = total_constant - (word_t'(1) << (i + N));
      end
    end
    for (int p = 0; p < WIDTH; p++) begin
      if (total_constant[p]) begin
        rows = place(rows, height[p], p, 1'b1);
        height[p]++;
      end
    end
    return rows;
  endfunction

  // Row count of square_rows, which is the tallest column
  function automatic int square_row_count(input word_t constant);
    int    height [WIDTH];
    int    tallest;
    word_t total_constant;
    localparam int N = SQUARE_BITS;
    for (int p = 0; p < WIDTH; p++) begin
      height[p] = 0;
    end
    total_constant = constant;
    for (int s = 0; s < 2; s++) begin
      height[0]++;
      for (int i = 1; i < N - 1; i++) begin
        height[2*i]++;
        height[2*i+1]++;
      end
      height[2*N-2]++;
      for (int i = 0; i < N - 1; i++) begin
        for (int j = i + 2; j < N - 1; j++) begin
          height[i+j+1]++;
        end
        height[i+N]++;
        total_constant = total_constant - (word_t'(1) << (i + N));
      end
    end
    tallest = 0;
    for (int p = 0; p < WIDTH; p++) begin
      if (total_constant[p]) begin
        height[p]++;
      end
      if (height[p] > tallest) begin
        tallest = height[p];
      end
    end
    return tallest;
  endfunction

  // ---------------------------------------------------------------------------
  // Kogge-Stone adder
  // ---------------------------------------------------------------------------

  function automatic word_t prefix_add(input word_t a, input word_t b, input logic carry_in);
    word_t generate_bits;
    word_t propagate_bits;
    word_t group_generate;
    word_t group_propagate;
    word_t carries;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    group_generate     = generate_bits;
    group_generate[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
    group_propagate    = propagate_bits;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= 0; i--) begin
        if (i >= distance) begin
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
          group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
        end
      end
    end
    carries = {group_generate[WIDTH-2:0], carry_in};
    return propagate_bits ^ carries;
  endfunction

  function automatic word_t sum_rows(input rows_t rows, input int count);
    word_t [1:0] reduced;
    reduced = compress(rows, count);
    return prefix_add(reduced[0], reduced[1], 1'b0);
  endfunction

  // ---------------------------------------------------------------------------
  // Reciprocal of the channel power
  // ---------------------------------------------------------------------------

  typedef logic [64*13-1:0] base_table_t;
  typedef logic [64*6-1:0]  slope_table_t;

  function automatic int reciprocal_entry(input int index);
    return (2 ** 19 + 64 + index) / (2 * (64 + index));
  endfunction

  function automatic base_table_t reciprocal_base_table();
    base_table_t table_values;
    for (int i = 0; i < 64; i++) begin
      table_values[13*i +: 13] = 13'(reciprocal_entry(i));
    end
    return table_values;
  endfunction

  function automatic slope_table_t reciprocal_slope_table();
    slope_table_t table_values;
    for (int i = 0; i < 64; i++) begin
      table_values[6*i +: 6] = 6'(reciprocal_entry(i) - reciprocal_entry(i + 1));
    end
    return table_values;
  endfunction

  localparam base_table_t  RECIPROCAL_BASE  = reciprocal_base_table();
  localparam slope_table_t RECIPROCAL_SLOPE = reciprocal_slope_table();

  typedef struct packed {
    logic        zero;
    logic [4:0]  shift;
    logic [12:0] base;
    logic [5:0]  slope;
    logic [6:0]  fraction;
  } seed_t;

  // Normalization and table seed
  function automatic seed_t reciprocal_seed(input logic [17:0] power);
    seed_t       seed;
    logic [4:0]  leading;
    logic [17:0] normalized;
    leading = '0;
    for (int b = 0; b < 18; b++) begin
      if (power[b]) begin
        leading = 5'(b);
      end
    end
    normalized    = power << (5'd17 - leading);
    seed.zero     = (power == '0);
    seed.shift    = 5'd17 - leading;
    seed.base     = RECIPROCAL_BASE[13*normalized[16:11] +: 13];
    seed.slope    = RECIPROCAL_SLOPE[6*normalized[16:11] +: 6];
    seed.fraction = normalized[10:4];
    return seed;
  endfunction

  // One linear refinement, returned as Booth digits of the 13-bit reciprocal
  function automatic digits_t reciprocal_refine(input seed_t seed);
    rows_t rows;
    word_t total;
    rows    = '0;
    rows    = booth_rows(rows, 0, word_t'(seed.slope), 7,
                         booth_negate(booth_encode(word_t'(seed.fraction), 8), 1'b1), 4);
    rows[5] = word_t'(seed.base) << 7;
    rows[6] = booth_constant(7, 4) + word_t'(63);
    total   = sum_rows(rows, 7);
    return booth_encode(word_t'(total[19:7]), 14);
  endfunction

  // Sum aligned to the normalized power, from bit 6 up
  function automatic logic [29:0] align_sum(input logic [18:0] sum, input seed_t seed);
    word_t aligned;
    aligned = word_t'(signed'(sum)) << seed.shift;
    return aligned[35:6];
  endfunction

  // Aligned sum rounded by 7 bits and limited to 14 bits
  function automatic logic [13:0] round_sum(input logic [29:0] aligned, input logic zero);
    word_t rounded;
    rounded = prefix_add(word_t'(signed'(aligned[29:1])), '0, aligned[0]);
    if (zero) begin
      return '0;
    end
    return saturate14(rounded);
  endfunction

  function automatic logic [13:0] saturate14(input word_t value);
    if (value[WIDTH-1] && !(&value[WIDTH-2:13])) begin
      return 14'h2000;
    end
    if (!value[WIDTH-1] && (|value[WIDTH-2:13])) begin
      return 14'h1fff;
    end
    return value[13:0];
  endfunction

  // Equalized value, rounded but not limited
  function automatic logic [12:0] scale(input logic [13:0] normalized, input digits_t reciprocal);
    rows_t rows;
    word_t total;
    rows    = '0;
    rows    = booth_rows(rows, 0, word_t'(signed'(normalized)), 14, reciprocal, 7);
    rows[7] = booth_constant(14, 7) + (word_t'(1) << 13);
    total   = sum_rows(rows, 8);
    return total[26:14];
  endfunction

  function automatic logic [10:0] saturate11(input logic [12:0] value);
    if (value[12] && !(&value[11:10])) begin
      return 11'h400;
    end
    if (!value[12] && (|value[11:10])) begin
      return 11'h3ff;
    end
    return value[10:0];
  endfunction

endpackage
