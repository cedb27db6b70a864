// ============================================================================
// lu_lane_check.sv: FMA result and pass commands against the lane's state
// ============================================================================

module lu_lane_check #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       reset,
  input logic [5:1] fma_valid,
  input logic       t9_valid,
  input logic       cmd_pass,
  input logic [6:0] remaining,
  input logic       r_wait
);

  initial begin
    $display("lane check: lane %0d bound", LANE);
  end

  // The FMA's valid chain ends at stage 5, which enables the result
  // register's clock gate. Its sixth stage is kept here.
  logic result_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fma_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    assert (reset || result_valid == t9_valid)
      else $error("lane %0d FMA result out of step with its tag", LANE);
  end

  // At four lanes a pass command finds bank 0 with no work left, so the
  // latched pass number and last flag are never used
  always_ff @(posedge clk) begin
    assert (reset || !cmd_pass || (remaining == 7'd0 && !r_wait))
      else $error("lane %0d pass command with %0d operations left, reciprocal wait %0b", LANE, remaining, r_wait);
  end

endmodule

bind lu_lane lu_lane_check #(
  .LANE (LANE)
) u_lane_check (
  .clk       (clk),
  .reset     (reset),
  .fma_valid (u_fma.valid),
  .t9_valid  (t9.valid),
  .cmd_pass  (cmd_pass),
  .remaining (g_bank[0].remaining),
  .r_wait    (g_bank[0].r_wait)
);
