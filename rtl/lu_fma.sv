// ============================================================================
// lu_fma.sv: binary32 fused multiply-add, six stages
// ============================================================================

module lu_fma (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_negate,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic [31:0] out_result
);

  // Fields that ride along with an operation
  typedef struct packed {
    logic       nan;
    logic       infinite;
    logic       infinite_sign;
    logic       product_sign;
    logic       zero_sign;
    logic       subtract;
    logic       clamp_sticky;
    logic [9:0] exponent;
  } operation_t;

  // 3:2 compressor on whole rows, carries weighted one place up
  function automatic logic [75:0] csa_sum(input logic [75:0] x, input logic [75:0] y, input logic [75:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [75:0] csa_carry(input logic [75:0] x, input logic [75:0] y, input logic [75:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Leading zeros of a 128-bit word by a tree of merges, in place. Node n of
  // a level overwrites entry n only after node n/2 of that level has read it.
  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic [127:0] empty;
    logic [6:0]   count [128];
    empty = ~value;
    for (int node = 0; node < 128; node++) begin
      count[node] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        count[node] = empty[2*node + 1] ? (count[2*node] | (7'd1 << level)) : count[2*node + 1];
        empty[node] = empty[2*node + 1] & empty[2*node];
      end
    end
    return count[0];
  endfunction

  // Sum and sum plus one of two 75-bit words from one Sklansky carry tree,
  // returned as {sum plus one, sum}. Written out so that synthesis keeps a
  // shallow carry network. At each level the upper half of every block
  // takes the carry of the lower half, which that level leaves unchanged.
  function automatic logic [149:0] compound_add(input logic [74:0] x, input logic [74:0] y);
    logic [74:0] propagate;
    logic [74:0] carry;
    logic [74:0] group;
    propagate = x ^ y;
    carry     = x & y;
    group     = propagate;
    for (int level = 0; level < 7; level++) begin
      for (int position = 0; position < 75; position++) begin
        if (position[level]) begin
          carry[position] = carry[position] | (group[position] & carry[((position >> level) << level) - 1]);
          group[position] = group[position] & group[((position >> level) << level) - 1];
        end
      end
    end
    return {propagate ^ {carry[73:0] | group[73:0], 1'b1}, propagate ^ {carry[73:0], 1'b0}};
  endfunction

  // ==========================================================================
  // Valid chain and clock gates
  // ==========================================================================

  logic [5:1] valid;
  logic [6:1] stage_enable;
  logic [6:1] stage_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], in_valid};
    end
  end

  assign stage_enable = {valid[5:1], in_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    lu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[stage])
    );
  end

  // ==========================================================================
  // Stage 1: classify, exponent difference, Booth recoding
  // ==========================================================================

  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic [22:0] fraction_c;

  assign {sign_a, exponent_a, fraction_a} = in_a;
  assign {sign_b, exponent_b, fraction_b} = in_b;
  assign {sign_c, exponent_c, fraction_c} = in_c;

  // Operand classes, subnormals read as zero
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;

  assign zero_a     = (exponent_a == 8'h00);
  assign zero_b     = (exponent_b == 8'h00);
  assign zero_c     = (exponent_c == 8'h00);
  assign nan_a      = (exponent_a == 8'hFF) & (fraction_a != '0);
  assign nan_b      = (exponent_b == 8'hFF) & (fraction_b != '0);
  assign nan_c      = (exponent_c == 8'hFF) & (fraction_c != '0);
  assign infinite_a = (exponent_a == 8'hFF) & (fraction_a == '0);
  assign infinite_b = (exponent_b == 8'hFF) & (fraction_b == '0);
  assign infinite_c = (exponent_c == 8'hFF) & (fraction_c == '0);

  // Special results
  logic product_sign;
  logic subtract;
  logic product_zero;
  logic product_infinite;
  logic result_nan;

  assign product_sign     = sign_a ^ sign_b ^ in_negate;
  assign subtract         = product_sign ^ sign_c;
  assign product_zero     = zero_a | zero_b;
  assign product_infinite = infinite_a | infinite_b;
  assign result_nan       = nan_a | nan_b | nan_c | (infinite_a & zero_b) | (zero_a & infinite_b) | (product_infinite & infinite_c & subtract);

  // Addend placement. The window has the product in bits 47:0 and the
  // unshifted addend in bits 73:50, so the right shift is ea + eb - ec - 100.
  // An addend that would sit higher is left at shift 0 and the product, now
  // far below it, only sets the sticky bit (clamp). A zero product also
  // takes the clamped path so that the addend passes through exactly.
  logic signed [9:0] product_exponent;
  logic signed [9:0] shift_raw;
  logic              clamp;
  logic [6:0]        shift;

  assign product_exponent = 10'(exponent_a) + 10'(exponent_b) - 10'sd100;
  assign shift_raw        = product_exponent - 10'(exponent_c);
  assign clamp            = (shift_raw[9] & ~zero_c) | product_zero;

  always_comb begin
    if (clamp | shift_raw[9]) begin
      shift = 7'd0;
    end else if (shift_raw > 10'sd74) begin
      shift = 7'd74;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  operation_t operation;

  assign operation.nan           = result_nan;
  assign operation.infinite      = product_infinite | infinite_c;
  assign operation.infinite_sign = product_infinite ? product_sign : sign_c;
  assign operation.product_sign  = product_sign;
  assign operation.zero_sign     = product_sign & sign_c;
  assign operation.subtract      = subtract;
  assign operation.clamp_sticky  = clamp & ~product_zero;
  assign operation.exponent      = clamp ? 10'(exponent_c) : product_exponent;

  // Radix-4 Booth digits of the multiplier significand, bit 0 of the
  // extended multiplier standing for bit -1. Digit 12 is 0 or +1.
  logic [26:0] multiplier;
  logic [12:0] booth_one;
  logic [11:0] booth_two;
  logic [11:0] booth_negative;

  assign multiplier = {2'b00, ~zero_b, fraction_b, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 13; digit++) begin
      booth_one[digit] = multiplier[2*digit + 1] ^ multiplier[2*digit];
    end
    for (int digit = 0; digit < 12; digit++) begin
      booth_two[digit]      = (multiplier[2*digit + 2] & ~multiplier[2*digit + 1] & ~multiplier[2*digit])
                            | (~multiplier[2*digit + 2] & multiplier[2*digit + 1] & multiplier[2*digit]);
      booth_negative[digit] = multiplier[2*digit + 2];
    end
  end

  // Stage 1 registers
  operation_t  s1_operation;
  logic [12:0] s1_booth_one;
  logic [11:0] s1_booth_two;
  logic [11:0] s1_booth_negative;
  logic [23:0] s1_multiplicand;
  logic [23:0] s1_addend;
  logic [6:0]  s1_shift;

  always_ff @(posedge stage_clock[1]) begin
    s1_operation      <= operation;
    s1_booth_one      <= booth_one;
    s1_booth_two      <= booth_two;
    s1_booth_negative <= booth_negative;
    s1_multiplicand   <= clamp ? 24'd0 : {1'b1, fraction_a};
    s1_addend         <= zero_c ? 24'd0 : {1'b1, fraction_c};
    s1_shift          <= shift;
  end

  // ==========================================================================
  // Stage 2: partial products, compression from 13 rows to 3
  // ==========================================================================

  // Rows are summed modulo 2^76. The sign extension of each Booth row is
  // replaced by its inverted sign bit plus a constant, and the constants of
  // all rows are folded into the free bits of rows 0 to 11.
  logic [75:0] partial [13];
  logic [24:0] magnitude [12];

  always_comb begin
    for (int row = 0; row < 13; row++) begin
      partial[row] = '0;
    end

    for (int row = 0; row < 12; row++) begin
      if (s1_booth_one[row]) begin
        magnitude[row] = {1'b0, s1_multiplicand};
      end else if (s1_booth_two[row]) begin
        magnitude[row] = {s1_multiplicand, 1'b0};
      end else begin
        magnitude[row] = '0;
      end
      partial[row][2*row +: 25] = magnitude[row] ^ {25{s1_booth_negative[row]}};
      partial[row + 1][2*row]   = s1_booth_negative[row];
    end
    partial[12][47:24] = s1_booth_one[12] ? s1_multiplicand : 24'd0;

    // Sign extension and constants
    partial[0][25] = s1_booth_negative[0];
    partial[0][26] = s1_booth_negative[0];
    partial[0][27] = ~s1_booth_negative[0];
    for (int row = 1; row < 12; row++) begin
      partial[row][2*row + 25] = ~s1_booth_negative[row];
    end
    for (int row = 1; row < 11; row++) begin
      partial[row][2*row + 26] = 1'b1;
    end
    partial[11][75:48] = '1;
  end

  // Four levels of 3:2 compressors
  logic [75:0] level_1 [9];
  logic [75:0] level_2 [6];
  logic [75:0] level_3 [4];
  logic [75:0] level_4 [3];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      level_1[2*group]     = csa_sum(partial[3*group], partial[3*group + 1], partial[3*group + 2]);
      level_1[2*group + 1] = csa_carry(partial[3*group], partial[3*group + 1], partial[3*group + 2]);
    end
    level_1[8] = partial[12];

    for (int group = 0; group < 3; group++) begin
      level_2[2*group]     = csa_sum(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]);
      level_2[2*group + 1] = csa_carry(level_1[3*group], level_1[3*group + 1], level_1[3*group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level_3[2*group]     = csa_sum(level_2[3*group], level_2[3*group + 1], level_2[3*group + 2]);
      level_3[2*group + 1] = csa_carry(level_2[3*group], level_2[3*group + 1], level_2[3*group + 2]);
    end

    level_4[0] = csa_sum(level_3[0], level_3[1], level_3[2]);
    level_4[1] = csa_carry(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
  end

  // Stage 2 registers. Bits 74:49 of the first row are 1 for every input
  // and state (the folded sign-extension constants of the Booth rows; the
  // proof is scripts/constant_registers.py), so they are wired to 1 and not
  // registered.
  operation_t  s2_operation;
  logic        s2_row_0_top;
  logic [48:0] s2_row_0_low;
  logic [75:0] s2_row_0;
  logic [75:0] s2_row_1;
  logic [75:0] s2_row_2;
  logic [23:0] s2_addend;
  logic [6:0]  s2_shift;

  always_ff @(posedge stage_clock[2]) begin
    s2_operation <= s1_operation;
    s2_row_0_top <= level_4[0][75];
    s2_row_0_low <= level_4[0][48:0];
    s2_row_1     <= level_4[1];
    s2_row_2     <= level_4[2];
    s2_addend    <= s1_addend;
    s2_shift     <= s1_shift;
  end

  assign s2_row_0 = {s2_row_0_top, 26'h3ff_ffff, s2_row_0_low};

  // ==========================================================================
  // Stage 3: addend alignment, compression to 2 rows
  // ==========================================================================

  logic [97:0] aligned;
  logic [75:0] addend_term;
  logic [75:0] level_5 [2];
  logic [75:0] level_6 [2];

  assign aligned     = {s2_addend, 74'd0} >> s2_shift;
  assign addend_term = {2'b00, aligned[97:24]} ^ {76{s2_operation.subtract}};

  assign level_5[0] = csa_sum(s2_row_0, s2_row_1, s2_row_2);
  assign level_5[1] = csa_carry(s2_row_0, s2_row_1, s2_row_2);
  assign level_6[0] = csa_sum(level_5[0], level_5[1], addend_term);
  assign level_6[1] = csa_carry(level_5[0], level_5[1], addend_term);

  // Stage 3 registers, modulo 2^75 from here on
  operation_t  s3_operation;
  logic [74:0] s3_sum;
  logic [74:0] s3_carry;
  logic        s3_sticky;

  always_ff @(posedge stage_clock[3]) begin
    s3_operation <= s2_operation;
    s3_sum       <= level_6[0][74:0];
    s3_carry     <= level_6[1][74:0];
    s3_sticky    <= (aligned[23:0] != '0) | s2_operation.clamp_sticky;
  end

  // ==========================================================================
  // Stage 4: carry-propagate add, magnitude
  // ==========================================================================

  // For a subtraction the addend term is inverted, so total_0 is
  // product - addend - 1 and total_1 is product - addend. When bits of the
  // smaller operand were lost to the sticky bit, the exact value rounded
  // down is total_0, or the inverse of total_1 when the product was the
  // smaller one (clamp).
  logic [74:0] total_0;
  logic [74:0] total_1;
  logic        take_total_0;
  logic        negative;
  logic [74:0] chosen;

  assign {total_1, total_0} = compound_add(s3_sum, s3_carry);

  assign take_total_0 = ~s3_operation.subtract | (s3_sticky & ~s3_operation.clamp_sticky) | (~s3_sticky & total_1[74]);
  assign negative     = s3_operation.subtract & (s3_operation.clamp_sticky | (~s3_sticky & total_1[74]));
  assign chosen       = take_total_0 ? total_0 : total_1;

  // Stage 4 registers
  operation_t  s4_operation;
  logic [73:0] s4_magnitude;
  logic        s4_sign;
  logic        s4_sticky;

  always_ff @(posedge stage_clock[4]) begin
    s4_operation <= s3_operation;
    s4_magnitude <= chosen[73:0] ^ {74{negative}};
    s4_sign      <= s3_operation.product_sign ^ negative;
    s4_sticky    <= s3_sticky;
  end

  // ==========================================================================
  // Stage 5: leading zeros, normalize
  // ==========================================================================

  logic [6:0]  leading;
  logic [73:0] normalized;

  assign leading    = leading_zeros({s4_magnitude, 1'b1, 53'd0});
  assign normalized = s4_magnitude << leading;

  // Stage 5 registers
  operation_t  s5_operation;
  logic [22:0] s5_fraction;
  logic        s5_guard;
  logic        s5_inexact;
  logic [9:0]  s5_exponent;
  logic        s5_zero;
  logic        s5_sign;

  always_ff @(posedge stage_clock[5]) begin
    s5_operation <= s4_operation;
    s5_fraction  <= normalized[72:50];
    s5_guard     <= normalized[49];
    s5_inexact   <= (normalized[48:0] != '0) | s4_sticky;
    s5_exponent  <= s4_operation.exponent - 10'(leading);
    s5_zero      <= (s4_magnitude == '0);
    s5_sign      <= s4_sign;
  end

  // ==========================================================================
  // Stage 6: round, pack
  // ==========================================================================

  // The rounding increment is written as a carry mask, so that no adder
  // chain is built for it.
  logic              round_up;
  logic [22:0]       ones_below;
  logic [22:0]       fraction;
  logic              carry_out;
  logic signed [9:0] exponent;
  logic              overflow;
  logic              underflow;
  logic [31:0]       result;

  assign round_up      = s5_guard & (s5_inexact | s5_fraction[0]);
  assign ones_below[0] = 1'b1;

  for (genvar position = 1; position < 23; position++) begin : g_round
    assign ones_below[position] = &s5_fraction[position - 1:0];
  end

  assign fraction  = s5_fraction ^ (ones_below & {23{round_up}});
  assign carry_out = round_up & (&s5_fraction);
  assign exponent  = carry_out ? (s5_exponent + 10'd1) : s5_exponent;
  assign overflow  = (exponent >= 10'sd255);
  assign underflow = (exponent <= 10'sd0);

  always_comb begin
    if (s5_operation.nan) begin
      result = 32'h7FC0_0000;
    end else if (s5_operation.infinite) begin
      result = {s5_operation.infinite_sign, 8'hFF, 23'd0};
    end else if (s5_zero) begin
      result = {s5_operation.zero_sign, 31'd0};
    end else if (overflow) begin
      result = {s5_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {s5_sign, 31'd0};
    end else begin
      result = {s5_sign, exponent[7:0], fraction};
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    out_result <= result;
  end

endmodule
