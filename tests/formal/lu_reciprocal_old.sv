// ============================================================================
// lu_reciprocal_old.sv: reciprocal of release 1.0, for the proof
// ============================================================================

module lu_reciprocal_old (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] operand,
  output logic        done,
  output logic [31:0] result
);

  localparam int LATENCY = 7;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Phase 1 to 6 produce two quotient digits each, phase 7 rounds. A start in
  // mid-operation reloads the operand and abandons the reciprocal in
  // progress, which then gives no done.
  logic [2:0] phase;
  logic       digit_cycle;
  logic       round_cycle;

  assign digit_cycle = (phase != 3'd0) && (phase != 3'd7);
  assign round_cycle = (phase == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 3'd0;
      done  <= 1'b0;
    end else begin
      done <= round_cycle;
      if (start) begin
        phase <= 3'd1;
      end else if (round_cycle) begin
        phase <= 3'd0;
      end else if (phase != 3'd0) begin
        phase <= phase + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic operand_clock;
  logic digit_clock;
  logic result_clock;

  lu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  lu_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (start | digit_cycle),
    .test_enable (scan_en),
    .gated_clock (digit_clock)
  );

  lu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (round_cycle),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  // ==========================================================================
  // Operand
  // ==========================================================================

  // The triple divisor is summed from the operand port so that phase 1 can
  // already run two digits. The operand must therefore come straight from a
  // register, because the adder takes about half the period.
  logic        value_sign;
  logic [7:0]  value_exponent;
  logic [22:0] value_fraction;
  logic [25:0] divisor_triple;
  logic [23:0] divisor;
  logic [25:0] operand_triple;

  assign operand_triple = {2'b01, operand[22:0]} + {1'b1, operand[22:0], 1'b0};

  always_ff @(posedge operand_clock) begin
    value_sign     <= operand[31];
    value_exponent <= operand[30:23];
    value_fraction <= operand[22:0];
    divisor_triple <= operand_triple;
  end

  assign divisor = {1'b1, value_fraction};

  // ==========================================================================
  // Digit recurrence
  // ==========================================================================

  // Remainder and divisor carry 23 fraction bits, and the remainder starts
  // at 1. The quotient of 1 by a divisor in [1, 2) lies in (1/2, 1], so
  // twelve radix-4 digits give the 24-bit significand, whose leading one is
  // not kept.
  logic [23:0] remainder;
  logic [22:0] quotient;
  logic [1:0]  upper_digit;
  logic [23:0] upper_remainder;
  logic [1:0]  lower_digit;
  logic [23:0] lower_remainder;

  lu_reciprocal_digit_old u_upper_digit (
    .remainder      (remainder),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .digit          (upper_digit),
    .next_remainder (upper_remainder)
  );

  lu_reciprocal_digit_old u_lower_digit (
    .remainder      (upper_remainder),
    .divisor        (divisor),
    .divisor_triple (divisor_triple),
    .digit          (lower_digit),
    .next_remainder (lower_remainder)
  );

  always_ff @(posedge digit_clock) begin
    remainder <= start ? 24'h800000 : lower_remainder;
    quotient  <= {quotient[18:0], upper_digit, lower_digit};
  end

  // ==========================================================================
  // Rounding and special values
  // ==========================================================================

  // The exact quotient is never halfway between two significands (that
  // would need an odd multiple of 2^-25 equal to 2^23/D), so the round bit
  // alone decides and no sticky bit is kept.
  logic        round_bit;
  logic [22:0] fraction_up;
  logic [22:0] fraction_rounded;
  logic        power_of_two;
  logic [7:0]  result_exponent;
  logic        underflow;
  logic        exponent_zero;
  logic        exponent_max;
  logic [31:0] result_next;

  assign round_bit        = ({remainder, 1'b0} >= {1'b0, divisor});
  assign fraction_up      = quotient + 23'd1;
  assign fraction_rounded = round_bit ? fraction_up : quotient;

  // A divisor of exactly 1 keeps a remainder of 1, ends with an all-ones
  // quotient that rounds up and wraps to a zero fraction, and its exponent
  // is one higher.
  assign power_of_two    = (value_fraction == 23'd0);
  assign result_exponent = 8'd253 - value_exponent + {7'd0, power_of_two};
  assign underflow       = (value_exponent >= 8'd253 + {7'd0, power_of_two});
  assign exponent_zero   = (value_exponent == 8'h00);
  assign exponent_max    = (value_exponent == 8'hFF);

  always_comb begin
    if (exponent_max && !power_of_two) begin
      result_next = 32'h7FC00000;
    end else if (exponent_max) begin
      result_next = {value_sign, 31'd0};
    end else if (exponent_zero) begin
      result_next = {value_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result_next = {value_sign, 31'd0};
    end else begin
      result_next = {value_sign, result_exponent, fraction_rounded};
    end
  end

  always_ff @(posedge result_clock) begin
    result <= result_next;
  end

endmodule
