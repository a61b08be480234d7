// Butterfly lane of the transform.
//
// Each sample of a group is shifted right with rounding by the pass's block
// shift, multiplied by the small-DFT constants and added into all r output
// accumulators at once. The sums go into a holding register and leave one per
// cycle through a two-stage complex multiplier (partial products and
// carry-save compression, then the final add), while the accumulators already
// take the next group.

module tpc_lane
  import tpc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [2:0] radix,
  input  logic [4:0] shift,

  input  logic in_valid,
  input  logic in_first,
  input  sample_t in_sample,

  input  logic signed [TWIDDLE_BITS-1:0] tw_i,
  input  logic signed [TWIDDLE_BITS-1:0] tw_q,

  output logic out_valid,
  output sample_t out_sample,

  input  logic peak_clear,
  output logic [SAMPLE_BITS-1:0] peak
);

  localparam int MAX_RADIX = 5;
  localparam int ACC_BITS = 36;
  localparam int FRACTION_BITS = 17;

  // Codes of the constant magnitudes
  localparam logic [2:0] ZERO = 3'd0;
  localparam logic [2:0] UNIT = 3'd1;
  localparam logic [2:0] HALF = 3'd2;
  localparam logic [2:0] COS_72 = 3'd3;
  localparam logic [2:0] COS_144 = 3'd4;
  localparam logic [2:0] SIN_120 = 3'd2;
  localparam logic [2:0] SIN_72 = 3'd3;
  localparam logic [2:0] SIN_144 = 3'd4;

  typedef struct packed {
    logic [2:0] real_code;
    logic real_negative;
    logic [2:0] imag_code;
    logic imag_negative;
  } constant_t;

  // The same with one-hot magnitude selects, nothing selected for zero
  typedef struct packed {
    logic [4:1] real_select;
    logic real_negative;
    logic [4:1] imag_select;
    logic imag_negative;
  } select_t;

  // W_r^m as (cos, -sin) in Q17, the values of small_dft_constants() in the
  // model: radix 3 uses -65536 and -+113512, radix 5 uses 40503, -106039,
  // -+124657 and -+77042.
  function automatic constant_t dft_constant(logic [2:0] r, logic [2:0] m);
    constant_t c;
    c = '{real_code: UNIT, real_negative: 1'b0, imag_code: ZERO, imag_negative: 1'b0};
    unique case (r)
      3'd2: begin
        if (m == 3'd1)
          c.real_negative = 1'b1;
      end
      3'd3: begin
        if (m != 3'd0) begin
          c.real_code = HALF;
          c.real_negative = 1'b1;
          c.imag_code = SIN_120;
          c.imag_negative = (m == 3'd1);
        end
      end
      3'd4: begin
        unique case (m)
          3'd1: c = '{real_code: ZERO, real_negative: 1'b0, imag_code: UNIT, imag_negative: 1'b1};
          3'd2: c = '{real_code: UNIT, real_negative: 1'b1, imag_code: ZERO, imag_negative: 1'b0};
          3'd3: c = '{real_code: ZERO, real_negative: 1'b0, imag_code: UNIT, imag_negative: 1'b0};
          default: ;
        endcase
      end
      default: begin
        unique case (m)
          3'd1: c = '{real_code: COS_72, real_negative: 1'b0, imag_code: SIN_72, imag_negative: 1'b1};
          3'd2: c = '{real_code: COS_144, real_negative: 1'b1, imag_code: SIN_144, imag_negative: 1'b1};
          3'd3: c = '{real_code: COS_144, real_negative: 1'b1, imag_code: SIN_144, imag_negative: 1'b0};
          3'd4: c = '{real_code: COS_72, real_negative: 1'b0, imag_code: SIN_72, imag_negative: 1'b0};
          default: ;
        endcase
      end
    endcase
    return c;
  endfunction

  function automatic select_t one_hot(constant_t c);
    select_t h;
    h.real_select = 4'((5'd1 << c.real_code) >> 1);
    h.real_negative = c.real_negative;
    h.imag_select = 4'((5'd1 << c.imag_code) >> 1);
    h.imag_negative = c.imag_negative;
    return h;
  endfunction

  // Exponent m of W_r^m for output k and sample j, (j k) mod r
  function automatic logic [2:0] power_index(logic [2:0] r, logic [2:0] j, int k);
    logic [4:0] product;
    product = 5'(j) * 5'(k);
    unique case (r)
      3'd2: return 3'(product % 5'd2);
      3'd3: return 3'(product % 5'd3);
      3'd4: return 3'(product % 5'd4);
      default: return 3'(product % 5'd5);
    endcase
  endfunction

  // value >> s with one fraction bit, the rounding bit of (value + 2^(s-1)) >> s
  function automatic logic signed [SAMPLE_BITS:0] shift_half(
    logic signed [SAMPLE_BITS-1:0] value,
    logic [4:0] amount
  );
    return $signed({value, 1'b0}) >>> amount;
  endfunction

  // Input register and group position

  logic [2:0] position;
  logic [2:0] current;
  logic group_end;

  logic x_valid;
  logic x_first;
  logic x_last;
  logic signed [SAMPLE_BITS-1:0] x_i;
  logic signed [SAMPLE_BITS-1:0] x_q;
  logic x_round_i;
  logic x_round_q;
  constant_t x_constant [1:MAX_RADIX-1];
  logic signed [SAMPLE_BITS:0] half_i;
  logic signed [SAMPLE_BITS:0] half_q;

  assign current = in_first ? 3'd0 : position;
  assign group_end = (current == radix - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 3'd0;
      x_valid <= 1'b0;
    end else begin
      x_valid <= in_valid;
      if (in_valid)
        position <= group_end ? 3'd0 : current + 3'd1;
    end
  end

  // Only the shift is done here, because this cycle also carries the bank
  // crossbar. The rounding bit is added with the products in the next cycle.
  assign half_i = shift_half(in_sample.i, shift);
  assign half_q = shift_half(in_sample.q, shift);

  always_ff @(posedge clk) begin
    x_first <= (current == 3'd0);
    x_last <= group_end;
    x_i <= half_i[SAMPLE_BITS:1];
    x_q <= half_q[SAMPLE_BITS:1];
    x_round_i <= half_i[0];
    x_round_q <= half_q[0];
    for (int k = 1; k < MAX_RADIX; k++)
      x_constant[k] <= dft_constant(radix, power_index(radix, current, k));
  end

  // Output 0 is the plain sum of the samples, so it is ready with the last
  // sample. Outputs 1 to r-1 need the constant products and finish a cycle
  // later, just in time for the serializer.

  localparam int SUM_BITS = SAMPLE_BITS + 3;

  logic signed [SUM_BITS-1:0] sum0_i;
  logic signed [SUM_BITS-1:0] sum0_q;
  logic signed [SUM_BITS-1:0] acc0_i;
  logic signed [SUM_BITS-1:0] acc0_q;

  assign sum0_i = (x_first ? '0 : acc0_i) + SUM_BITS'(x_i) + SUM_BITS'(x_round_i);
  assign sum0_q = (x_first ? '0 : acc0_q) + SUM_BITS'(x_q) + SUM_BITS'(x_round_q);

  always_ff @(posedge clk) begin
    if (x_valid) begin
      acc0_i <= sum0_i;
      acc0_q <= sum0_q;
    end
  end

  // Constant products

  function automatic logic signed [ACC_BITS-1:0] widen(logic signed [SAMPLE_BITS-1:0] value);
    return ACC_BITS'(value);
  endfunction

  logic signed [SAMPLE_BITS-1:0] p_i;
  logic signed [SAMPLE_BITS-1:0] p_q;
  logic p_load;
  select_t p_select [1:MAX_RADIX-1];

  logic signed [ACC_BITS-1:0] real_product [2][1:4];
  logic signed [ACC_BITS-1:0] imag_product [2][1:4];

  // Each product is one sum of shifted samples, so that synthesis builds a
  // single tree and one final adder. The sample with its sign bit inverted is
  // the sample plus 2^18, which saves the sign extension of every row. The
  // constant at the end takes back those 2^18 and adds the +1 of each
  // inverted (subtracted) row, and with the rounding bit set it also adds the
  // DFT constant itself.
  for (genvar part = 0; part < 2; part++) begin : g_product
    logic signed [SAMPLE_BITS-1:0] x;
    logic round;
    logic [ACC_BITS-1:0] biased;
    logic [ACC_BITS-1:0] flipped;
    logic signed [ACC_BITS-1:0] p;

    assign x = part == 0 ? x_i : x_q;
    assign round = part == 0 ? x_round_i : x_round_q;
    assign biased = ACC_BITS'({~x[SAMPLE_BITS-1], x[SAMPLE_BITS-2:0]});
    assign flipped = ACC_BITS'({x[SAMPLE_BITS-1], ~x[SAMPLE_BITS-2:0]});
    assign p = widen(part == 0 ? p_i : p_q);

    // 40503, 106039, 113512, 124657 and 77042 in canonical signed digits
    always_ff @(posedge clk) begin
      real_product[part][COS_72] <= (biased << 15) + (biased << 13) + (flipped << 9) + (biased << 6)
                                    + (flipped << 3) + flipped + (round ? 36'hd76dca040 : 36'hd76dc0209);
      real_product[part][COS_144] <= (biased << 17) + (flipped << 15) + (biased << 13) + (flipped << 9)
                                     + (biased << 6) + (flipped << 3) + flipped
                                     + (round ? 36'h576de2040 : 36'h576dc8209);
      imag_product[part][SIN_120] <= (biased << 17) + (flipped << 14) + (flipped << 10) + (flipped << 7)
                                     + (flipped << 5) + (biased << 3) + (round ? 36'h6ed620008 : 36'h6ed6044a0);
      imag_product[part][SIN_72] <= (biased << 17) + (flipped << 13) + (biased << 11) + (flipped << 8)
                                    + (flipped << 4) + biased + (round ? 36'h75bbe0801 : 36'h75bbc2110);
      imag_product[part][SIN_144] <= (biased << 16) + (biased << 14) + (flipped << 12) + (flipped << 10)
                                     + (biased << 8) + (flipped << 4) + (biased << 1)
                                     + (round ? 36'haabb94102 : 36'haabb81410);
    end

    assign real_product[part][UNIT] = p <<< 17;
    assign real_product[part][HALF] = p <<< 16;
    assign imag_product[part][UNIT] = p <<< 17;
  end

  // p_load marks the last sample of a group in this stage. It has a register
  // of its own because it switches the whole holding register, and so has
  // p_accumulate (a valid sample other than the last) for the accumulators.
  logic p_accumulate;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_load <= 1'b0;
      p_accumulate <= 1'b0;
    end else begin
      p_load <= x_valid && x_last;
      p_accumulate <= x_valid && !x_last;
    end
  end

  always_ff @(posedge clk) begin
    p_i <= x_i + SAMPLE_BITS'(x_round_i);
    p_q <= x_q + SAMPLE_BITS'(x_round_q);
    for (int k = 1; k < MAX_RADIX; k++)
      p_select[k] <= one_hot(x_constant[k]);
  end

  // Accumulators of outputs 1 to 4

  // A negated term is the inverted product, one short. The group's missing
  // ones are known from the radix, so they are put into the start value with
  // the 2^16 of the rounding, and each sample adds only two rows.
  function automatic logic [ACC_BITS-1:0] start_value(logic [2:0] r, int k, int part);
    logic [ACC_BITS-1:0] value;
    constant_t c;
    value = ACC_BITS'(1) << (FRACTION_BITS - 1);
    for (int j = 0; j < MAX_RADIX; j++) begin
      if (j < int'(r)) begin
        c = dft_constant(r, power_index(r, 3'(j), k));
        if (part == 0)
          value = value + ACC_BITS'(c.real_negative) + ACC_BITS'(!c.imag_negative);
        else
          value = value + ACC_BITS'(c.imag_negative) + ACC_BITS'(c.real_negative);
      end
    end
    return value;
  endfunction

  logic [ACC_BITS-1:0] start_i [1:MAX_RADIX-1];
  logic [ACC_BITS-1:0] start_q [1:MAX_RADIX-1];

  always_ff @(posedge clk) begin
    for (int k = 1; k < MAX_RADIX; k++) begin
      start_i[k] <= start_value(radix, k, 0);
      start_q[k] <= start_value(radix, k, 1);
    end
  end

  // The accumulator adds are split at the binary point, and the upper part
  // is formed for both carries, so that no carry runs the whole 36 bits.
  function automatic logic [ACC_BITS-1:0] select_add(logic [ACC_BITS-1:0] a, logic [ACC_BITS-1:0] b);
    localparam int HIGH_BITS = ACC_BITS - FRACTION_BITS;
    logic [FRACTION_BITS:0] low;
    logic [HIGH_BITS-1:0] high_0;
    logic [HIGH_BITS-1:0] high_1;
    low = (FRACTION_BITS + 1)'(a[FRACTION_BITS-1:0]) + (FRACTION_BITS + 1)'(b[FRACTION_BITS-1:0]);
    high_0 = a[ACC_BITS-1:FRACTION_BITS] + b[ACC_BITS-1:FRACTION_BITS];
    high_1 = a[ACC_BITS-1:FRACTION_BITS] + b[ACC_BITS-1:FRACTION_BITS] + HIGH_BITS'(1);
    return {low[FRACTION_BITS] ? high_1 : high_0, low[FRACTION_BITS-1:0]};
  endfunction

  logic [ACC_BITS-1:0] acc_i [1:MAX_RADIX-1];
  logic [ACC_BITS-1:0] acc_q [1:MAX_RADIX-1];
  logic [ACC_BITS-1:0] sum_i [1:MAX_RADIX-1];
  logic [ACC_BITS-1:0] sum_q [1:MAX_RADIX-1];

  function automatic logic [ACC_BITS-1:0] pick(
    logic [4:1] select,
    logic signed [ACC_BITS-1:0] products [1:4]
  );
    logic [ACC_BITS-1:0] value;
    value = '0;
    for (int m = 1; m <= 4; m++)
      value = value | (products[m] & {ACC_BITS{select[m]}});
    return value;
  endfunction

  for (genvar k = 1; k < MAX_RADIX; k++) begin : g_sum
    select_t c;
    logic negate_a;
    logic negate_b;
    logic negate_c;
    logic negate_d;
    logic [ACC_BITS-1:0] term_a;
    logic [ACC_BITS-1:0] term_b;
    logic [ACC_BITS-1:0] term_c;
    logic [ACC_BITS-1:0] term_d;

    assign c = p_select[k];

    // acc_i += x_i cos - x_q (-sin) and acc_q += x_i (-sin) + x_q cos
    assign negate_a = c.real_negative;
    assign negate_b = ~c.imag_negative;
    assign negate_c = c.imag_negative;
    assign negate_d = c.real_negative;
    assign term_a = pick(c.real_select, real_product[0]) ^ {ACC_BITS{negate_a}};
    assign term_b = pick(c.imag_select, imag_product[1]) ^ {ACC_BITS{negate_b}};
    assign term_c = pick(c.imag_select, imag_product[0]) ^ {ACC_BITS{negate_c}};
    assign term_d = pick(c.real_select, real_product[1]) ^ {ACC_BITS{negate_d}};

    assign sum_i[k] = select_add(acc_i[k] ^ term_a ^ term_b,
                                 ((acc_i[k] & term_a) | (acc_i[k] & term_b) | (term_a & term_b)) << 1);
    assign sum_q[k] = select_add(acc_q[k] ^ term_c ^ term_d,
                                 ((acc_q[k] & term_c) | (acc_q[k] & term_d) | (term_c & term_d)) << 1);

    // The accumulators take their start value after the last sample of a
    // group and in idle cycles, which keeps a select off the adder inputs.
    always_ff @(posedge clk) begin
      if (p_accumulate) begin
        acc_i[k] <= sum_i[k];
        acc_q[k] <= sum_q[k];
      end else begin
        acc_i[k] <= start_i[k];
        acc_q[k] <= start_q[k];
      end
    end
  end

  // Holding register, shifted out one output per cycle

  logic signed [SAMPLE_BITS-1:0] hold_i [MAX_RADIX-1];
  logic signed [SAMPLE_BITS-1:0] hold_q [MAX_RADIX-1];
  logic [MAX_RADIX-2:0] hold_valid;
  logic load_rest;
  logic load_first;

  assign load_rest = p_load;
  assign load_first = x_valid && x_last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < MAX_RADIX - 1; k++) begin
      if (load_rest) begin
        hold_i[k] <= sum_i[k+1][ACC_BITS-1:FRACTION_BITS];
        hold_q[k] <= sum_q[k+1][ACC_BITS-1:FRACTION_BITS];
      end else if (load_first && k == 0) begin
        hold_i[k] <= SAMPLE_BITS'(sum0_i);
        hold_q[k] <= SAMPLE_BITS'(sum0_q);
      end else if (k < MAX_RADIX - 2) begin
        hold_i[k] <= hold_i[k+1];
        hold_q[k] <= hold_q[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= '0;
    else if (load_rest)
      hold_valid <= (MAX_RADIX - 1)'((1 << (radix - 3'd1)) - 1);
    else if (load_first)
      hold_valid <= (MAX_RADIX - 1)'(1);
    else
      hold_valid <= hold_valid >> 1;
  end

  // Twiddle multiply, stage 1: radix-4 Booth digits of the held output
  // select multiples of the twiddle, and both products of each part are
  // reduced to four rows. The twiddle arrives late from its generator, so
  // it only feeds the row multiplexers. The last two carry-save levels sit
  // in stage 2, which had the slack for them after placement.

  localparam int DIGITS = (SAMPLE_BITS + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam int KEPT_ROWS = 4;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > KEPT_ROWS)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } booth_t;

  function automatic booth_t booth_digit(logic [2:0] bits);
    booth_t d;
    d.negative = bits[2];
    d.one = bits[1] ^ bits[0];
    d.two = (bits == 3'b100) || (bits == 3'b011);
    return d;
  endfunction

  // d x value << 2t as a field of ROW_BITS with its sign bit inverted, which
  // stands for the field minus 2^(ROW_BITS-1). The rows then need no sign
  // extension, and ROW_OFFSET puts back the 2^(ROW_BITS-1) of every row.
  // The +1 of a negative digit is left to the caller.
  localparam int ROW_BITS = TWIDDLE_BITS + 1;
  localparam logic [ACC_BITS-1:0] ROW_OFFSET = row_offset();

  function automatic logic [ACC_BITS-1:0] row_offset();
    logic [ACC_BITS-1:0] offset;
    offset = '0;
    for (int t = 0; t < DIGITS; t++)
      offset = offset - (ACC_BITS'(2) << (ROW_BITS - 1 + 2 * t));
    return offset;
  endfunction

  function automatic logic [ACC_BITS-1:0] booth_row(
    booth_t d,
    logic signed [TWIDDLE_BITS-1:0] value,
    int t
  );
    logic signed [ROW_BITS-1:0] field;
    field = ((ROW_BITS'(value) <<< 1) & {ROW_BITS{d.two}}) | (ROW_BITS'(value) & {ROW_BITS{d.one}});
    field = field ^ {ROW_BITS{d.negative}};
    field[ROW_BITS-1] = ~field[ROW_BITS-1];
    return ACC_BITS'(unsigned'(field)) << (2 * t);
  endfunction

  logic [SAMPLE_BITS+1:0] y_i_bits;
  logic [SAMPLE_BITS+1:0] y_q_bits;
  booth_t digit_i [DIGITS];
  booth_t digit_q [DIGITS];

  assign y_i_bits = {hold_i[0][SAMPLE_BITS-1], hold_i[0], 1'b0};
  assign y_q_bits = {hold_q[0][SAMPLE_BITS-1], hold_q[0], 1'b0};

  for (genvar t = 0; t < DIGITS; t++) begin : g_booth
    assign digit_i[t] = booth_digit(y_i_bits[2*t+2:2*t]);
    assign digit_q[t] = booth_digit(y_q_bits[2*t+2:2*t]);
  end

  logic [ACC_BITS-1:0] m_rows [2][KEPT_ROWS];
  logic m_valid;

  // Part 0 is y_i w_i - y_q w_q, part 1 is y_i w_q + y_q w_i
  for (genvar part = 0; part < 2; part++) begin : g_multiply
    logic [ACC_BITS-1:0] tree [LEVELS+1][ROWS];
    booth_t digit_a [DIGITS];
    booth_t digit_b [DIGITS];
    logic [ACC_BITS-1:0] row_a [DIGITS];
    logic [ACC_BITS-1:0] row_b [DIGITS];

    for (genvar t = 0; t < DIGITS; t++) begin : g_digit
      assign digit_a[t] = digit_i[t];
      assign digit_b[t] = part == 0 ? booth_t'(digit_q[t] ^ 3'b100) : digit_q[t];
      assign row_a[t] = booth_row(digit_a[t], part == 0 ? tw_i : tw_q, t);
      assign row_b[t] = booth_row(digit_b[t], part == 0 ? tw_q : tw_i, t);

      // The +1 of each negative digit sits in the empty low bits of the next row
      if (t == 0) begin : g_low
        assign tree[0][2*t] = row_a[t];
        assign tree[0][2*t+1] = row_b[t];
      end else begin : g_high
        assign tree[0][2*t] = row_a[t] | (ACC_BITS'(digit_a[t-1].negative) << (2 * t - 2));
        assign tree[0][2*t+1] = row_b[t] | (ACC_BITS'(digit_b[t-1].negative) << (2 * t - 2));
      end
    end

    // Last digits' +1, then the row offset with the rounding constant 2^16
    logic [1:0] top_ones;
    assign top_ones = {digit_a[DIGITS-1].negative & digit_b[DIGITS-1].negative,
                       digit_a[DIGITS-1].negative ^ digit_b[DIGITS-1].negative};
    assign tree[0][ROWS-2] = ACC_BITS'(top_ones) << (2 * DIGITS - 2);
    assign tree[0][ROWS-1] = ROW_OFFSET + (ACC_BITS'(1) << (FRACTION_BITS - 1));

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT = rows_after(l);
      for (genvar g = 0; g < COUNT / 3; g++) begin : g_adder
        logic [ACC_BITS-1:0] a;
        logic [ACC_BITS-1:0] b;
        logic [ACC_BITS-1:0] c;
        assign a = tree[l][3*g];
        assign b = tree[l][3*g+1];
        assign c = tree[l][3*g+2];
        assign tree[l+1][2*g] = a ^ b ^ c;
        assign tree[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar x = 0; x < COUNT % 3; x++) begin : g_pass
        assign tree[l+1][2*(COUNT/3)+x] = tree[l][3*(COUNT/3)+x];
      end
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < KEPT_ROWS; r++)
        m_rows[part][r] <= tree[LEVELS][r];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      m_valid <= 1'b0;
    else
      m_valid <= hold_valid[0];
  end

  // Twiddle multiply, stage 2: two carry-save levels and the final add, the
  // result is the sum >> 17

  logic [ACC_BITS-1:0] product [2];

  for (genvar part = 0; part < 2; part++) begin : g_final
    logic [ACC_BITS-1:0] a;
    logic [ACC_BITS-1:0] b;
    logic [ACC_BITS-1:0] c;
    logic [ACC_BITS-1:0] d;
    logic [ACC_BITS-1:0] first_sum;
    logic [ACC_BITS-1:0] first_carry;
    logic [ACC_BITS-1:0] second_sum;
    logic [ACC_BITS-1:0] second_carry;

    assign a = m_rows[part][0];
    assign b = m_rows[part][1];
    assign c = m_rows[part][2];
    assign d = m_rows[part][3];
    assign first_sum = a ^ b ^ c;
    assign first_carry = ((a & b) | (a & c) | (b & c)) << 1;
    assign second_sum = first_sum ^ first_carry ^ d;
    assign second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    assign product[part] = second_sum + second_carry;
  end

  always_ff @(posedge clk) begin
    out_sample.i <= product[0][ACC_BITS-1:FRACTION_BITS];
    out_sample.q <= product[1][ACC_BITS-1:FRACTION_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= m_valid;
  end

  // Peak of the outputs, with the magnitudes registered first

  function automatic logic [SAMPLE_BITS-1:0] magnitude(logic signed [SAMPLE_BITS-1:0] value);
    return value[SAMPLE_BITS-1] ? SAMPLE_BITS'(-value) : SAMPLE_BITS'(value);
  endfunction

  logic magnitude_valid;
  logic [SAMPLE_BITS-1:0] magnitude_i;
  logic [SAMPLE_BITS-1:0] magnitude_q;
  logic [SAMPLE_BITS-1:0] out_peak;
  logic [SAMPLE_BITS-1:0] base_peak;

  always_ff @(posedge clk) begin
    if (rst)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= out_valid;
  end

  always_ff @(posedge clk) begin
    magnitude_i <= magnitude(out_sample.i);
    magnitude_q <= magnitude(out_sample.q);
  end

  // The three comparisons run side by side. A clear counts as a zero peak,
  // which any magnitude may replace, zero included.
  logic i_over_q;
  logic i_over_peak;
  logic q_over_peak;

  assign base_peak = peak_clear ? '0 : peak;
  assign i_over_q = magnitude_i > magnitude_q;
  assign i_over_peak = peak_clear || magnitude_i > peak;
  assign q_over_peak = peak_clear || magnitude_q > peak;
  assign out_peak = i_over_q ? magnitude_i : magnitude_q;

  // A clear in the same cycle as a valid magnitude keeps that magnitude,
  // which can only belong to the first output of the new pass.
  always_ff @(posedge clk) begin
    if (rst)
      peak <= '0;
    else if (magnitude_valid && (i_over_q ? i_over_peak : q_over_peak))
      peak <= out_peak;
    else
      peak <= base_peak;
  end

  // Checks

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(load_rest && load_first));
  end

  // Every group starts with in_first and is complete before the next one
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (radix == 3'd2 || radix == 3'd3 || radix == 3'd4 || radix == 3'd5);
      assert (in_first == (position == 3'd0));
    end
  end

endmodule
