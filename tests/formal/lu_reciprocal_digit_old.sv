// ============================================================================
// lu_reciprocal_digit_old.sv: radix-4 step of release 1.0, for the proof
// ============================================================================

module lu_reciprocal_digit_old (
  input  logic [23:0] remainder,
  input  logic [23:0] divisor,
  input  logic [25:0] divisor_triple,
  output logic [1:0]  digit,
  output logic [23:0] next_remainder
);

  // Trial subtractions of one, two and three divisors
  logic [26:0] shifted;
  logic [26:0] less_single;
  logic [26:0] less_double;
  logic [26:0] less_triple;

  assign shifted     = {1'b0, remainder, 2'b00};
  assign less_single = shifted - {3'b000, divisor};
  assign less_double = shifted - {2'b00, divisor, 1'b0};
  assign less_triple = shifted - {1'b0, divisor_triple};

  // Largest multiple that fits
  always_comb begin
    if (!less_triple[26]) begin
      digit          = 2'd3;
      next_remainder = less_triple[23:0];
    end else if (!less_double[26]) begin
      digit          = 2'd2;
      next_remainder = less_double[23:0];
    end else if (!less_single[26]) begin
      digit          = 2'd1;
      next_remainder = less_single[23:0];
    end else begin
      digit          = 2'd0;
      next_remainder = shifted[23:0];
    end
  end

endmodule
