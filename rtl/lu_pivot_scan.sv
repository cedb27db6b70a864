// ============================================================================
// lu_pivot_scan.sv: running maximum of one lane's pivot candidates
// ============================================================================

module lu_pivot_scan (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        candidate_valid,
  input  logic [31:0] candidate_value,
  input  logic [7:0]  candidate_logical,
  input  logic [7:0]  candidate_row,
  output logic        best_valid,
  output logic [31:0] best_value,
  output logic [7:0]  best_logical,
  output logic [7:0]  best_row
);

  // ==========================================================================
  // Compare and select
  // ==========================================================================

  // Key bits 30:0 decide, and on equal keys the inverted logical row makes
  // the lower logical row win.
  logic better;
  logic take;

  // A candidate in the cycle of a clear is left over from a dropped panel
  assign better = !best_valid || ({candidate_value[30:0], ~candidate_logical} > {best_value[30:0], ~best_logical});
  assign take   = candidate_valid && better && !clear;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      best_valid <= 1'b0;
    end else if (candidate_valid) begin
      best_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Best candidate
  // ==========================================================================

  logic best_clock;

  lu_clock_gate u_gate_best (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_value   <= candidate_value;
    best_logical <= candidate_logical;
    best_row     <= candidate_row;
  end

endmodule
