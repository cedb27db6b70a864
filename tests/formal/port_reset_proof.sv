// ============================================================================
// port_reset_proof.sv: port reset terms under the minimum reset length
// ============================================================================

module port_reset_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [127:0] in_data,
  input logic         in_last,
  input logic         out_ready,
  input logic [7:0]   scan_in
);

  logic         in_ready;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         status_busy;
  logic         status_zero_pivot;
  logic         status_error;
  logic [7:0]   scan_out;

  aoraki_lu u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .status_busy       (status_busy),
    .status_zero_pivot (status_zero_pivot),
    .status_error      (status_error),
    .scan_en           (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Reset pin history
  // ==========================================================================

  // Cycles that the pin has been low up to the last edge, held at 4
  logic [2:0] low_run = 3'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_run <= low_run >= 3'd4 ? 3'd4 : low_run + 3'd1;
    end else begin
      low_run <= 3'd0;
    end
    if (!rst_n && low_run != 3'd0) begin
      started <= 1'b1;
    end
  end

  // A reset lasts at least 4 cycles
  always_comb begin
    assume (low_run <= 3'd4);
    if (rst_n && low_run != 3'd0) begin
      assume (low_run == 3'd4);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Once the pin has been low for two edges, the first retiming stage is
  // covered by the pin itself or by the second stage, so the port registers
  // see the same reset without it.
  always_comb begin
    if (started) begin
      assert (u_dut.reset_pin == (low_run != 3'd0));
      assert (u_dut.port_reset == (!rst_n || u_dut.reset_core));
    end
  end

endmodule
