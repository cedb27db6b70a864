// ============================================================================
// lu_reciprocal_digit.sv: radix-16 restoring division step
// ============================================================================

module lu_reciprocal_digit (
  input  logic [23:0] remainder,
  input  logic [23:0] divisor,
  input  logic [25:0] divisor_triple,
  output logic [3:0]  digit,
  output logic [23:0] next_remainder
);

  // Low and high parts of each multiple
  logic [3:0][28:0] low_part;
  logic [3:0][28:0] high_part;

  assign low_part[0]  = 29'd0;
  assign low_part[1]  = {5'd0, divisor};
  assign low_part[2]  = {4'd0, divisor, 1'b0};
  assign low_part[3]  = {3'd0, divisor_triple};
  assign high_part[0] = 29'd0;
  assign high_part[1] = {3'd0, divisor, 2'b00};
  assign high_part[2] = {2'd0, divisor, 3'b000};
  assign high_part[3] = {1'd0, divisor_triple, 2'b00};

  // Trial subtractions 16 R - k D for k = 4 j + i, all at once, so that only
  // their select follows the carry chains
  logic [28:0]       shifted;
  logic [15:0][28:0] trial;
  logic [15:0]       fits;

  assign shifted  = {1'b0, remainder, 4'b0000};
  assign trial[0] = shifted;
  assign fits[0]  = 1'b1;

  for (genvar k = 1; k < 16; k++) begin : g_trial
    assign trial[k] = shifted - low_part[k % 4] - high_part[k / 4];
    assign fits[k]  = !trial[k][28];
  end

  logic [15:0] chosen;

  assign chosen[15] = fits[15];

  for (genvar k = 0; k < 15; k++) begin : g_chosen
    assign chosen[k] = fits[k] && !fits[k + 1];
  end

  always_comb begin
    digit          = 4'd0;
    next_remainder = 24'd0;
    for (int k = 0; k < 16; k++) begin
      digit          = digit | ({4{chosen[k]}} & 4'(k));
      next_remainder = next_remainder | ({24{chosen[k]}} & trial[k][23:0]);
    end
  end

endmodule
