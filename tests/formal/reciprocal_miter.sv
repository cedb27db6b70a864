// ============================================================================
// reciprocal_miter.sv: reciprocal of 1.0 and the current one side by side
// ============================================================================

module reciprocal_miter (
  input logic        clk,
  input logic        reset,
  input logic        start,
  input logic [31:0] operand
);

  logic        scan_en;
  logic        new_done;
  logic [31:0] new_result;
  logic        old_done;
  logic [31:0] old_result;

  assign scan_en = 1'b0;

  lu_reciprocal u_new (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (start),
    .operand (operand),
    .done    (new_done),
    .result  (new_result)
  );

  lu_reciprocal_old u_old (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (start),
    .operand (operand),
    .done    (old_done),
    .result  (old_result)
  );

  // History since power-up
  // A start counts from the second rising edge on, when every clock gate
  // latch has been open at least once.
  logic reset_seen = 1'b0;
  logic start_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (start && reset_seen) begin
      start_seen <= 1'b1;
    end
  end

  // Quotient bits formed since the last start
  logic [23:0] divisor;
  logic [22:0] formed;

  assign divisor = {1'b1, u_new.value_fraction};

  always_comb begin
    case (u_new.phase)
      3'd2:    formed = 23'h00000F;
      3'd3:    formed = 23'h0000FF;
      3'd4:    formed = 23'h000FFF;
      3'd5:    formed = 23'h00FFFF;
      3'd6:    formed = 23'h0FFFFF;
      3'd7:    formed = 23'h7FFFFF;
      default: formed = 23'h000000;
    endcase
  end

  // Reset is held until the first rising edge
  always_comb begin
    if (!reset_seen) begin
      assume (reset);
    end
  end

  // Outputs, then the invariants that make them inductive
  always_comb begin
    assert (reset_seen || !start_seen);
    if (reset_seen) begin
      assert (new_done == old_done);
      assert (!new_done || new_result == old_result);
      assert (u_new.phase == u_old.phase);
    end
    if (reset_seen && !start_seen) begin
      assert (u_new.phase == 3'd0);
      assert (!new_done);
    end
    if (reset_seen && start_seen) begin
      assert (u_new.value_sign == u_old.value_sign);
      assert (u_new.value_exponent == u_old.value_exponent);
      assert (u_new.value_fraction == u_old.value_fraction);
      assert (u_new.divisor_triple == u_old.divisor_triple);
      assert ({2'b00, u_new.divisor_triple} == {4'd0, divisor} + {3'd0, divisor, 1'b0});
      assert (u_new.remainder == u_old.remainder);
      assert (u_new.remainder <= divisor);
      assert (((u_new.quotient ^ u_old.quotient) & formed) == 23'd0);
    end
  end

endmodule
