// ============================================================================
// lu_sequencer_check.sv: column turnaround and pass spacing assertions
// ============================================================================

module lu_sequencer_check #(
  parameter int LANES = 4
) (
  input logic             clk,
  input logic             reset,
  input logic [8:0]       height,
  input logic [4:0]       width,
  input logic [3:0]       column,
  input logic             panel_start,
  input logic             reduce_start,
  input logic             pass_go,
  input logic             cmd_scale,
  input logic [LANES-1:0] lane_update_issue,
  input logic [LANES-1:0] lane_update_stall,
  input logic [LANES-1:0] lane_pass_busy,
  input logic [LANES-1:0] lane_scale_enter
);

  int turnaround_longest;
  int boundaries;

  initial begin
    $display("sequencer check: bound");
    turnaround_longest = 0;
    boundaries         = 0;
  end

  // ==========================================================================
  // Column turnaround
  // ==========================================================================

  // From the last candidate leaving the FMA to the first scaling multiply
  // entering it, for every column with update passes
  logic [5:0] turnaround;
  logic       turnaround_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      turnaround_open <= 1'b0;
      turnaround      <= 6'd0;
    end else if (reduce_start) begin
      turnaround_open <= column != 4'd0;
      turnaround      <= 6'd2;
    end else if (turnaround_open) begin
      if (|lane_scale_enter || pass_go) begin
        turnaround_open <= 1'b0;
      end
      if (turnaround != 6'd63) begin
        turnaround <= turnaround + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (reset || !(turnaround_open && |lane_scale_enter) || turnaround <= 6'd24)
      else $error("column %0d turnaround of %0d cycles exceeds 24", column, turnaround);
  end

  always @(posedge clk) begin
    if (!reset && turnaround_open && |lane_scale_enter && int'(turnaround) > turnaround_longest) begin
      turnaround_longest = int'(turnaround);
      $display("sequencer check: column %0d turnaround of %0d cycles, the longest so far", column, turnaround);
    end
  end

  // ==========================================================================
  // Update pass spacing
  // ==========================================================================

  // Update passes of a full-height panel issue back to back. A cycle without
  // an update issue, after every bank had finished its current pass, counts
  // as idle unless it was a stall for a panel RAM write. The window opens at
  // a column's first update issue and closes at its scale command, and a
  // bank still busy in its pass excuses the cycle, so pass 0 may stretch.
  logic       gap_open;
  logic [1:0] gap_idle;
  logic       pass_busy_seen;
  logic       stall_seen;

  // The lanes flag a stall in the cycle in which it holds the issue, so it
  // is registered here to line up with pass_busy_seen.
  always_ff @(posedge clk) begin
    if (reset || panel_start) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= |lane_update_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cmd_scale) begin
      gap_open       <= 1'b0;
      gap_idle       <= 2'd0;
      pass_busy_seen <= 1'b0;
    end else begin
      pass_busy_seen <= |lane_pass_busy;
      if (|lane_update_issue) begin
        gap_open <= 1'b1;
        gap_idle <= 2'd0;
      end else if (!stall_seen && !pass_busy_seen && gap_idle != 2'd3) begin
        gap_idle <= gap_idle + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (reset || height != 9'd256 || !(gap_open && |lane_update_issue) || gap_idle == 2'd0)
      else $error("idle issue cycle between update passes of column %0d", column);
  end

  // Pass starts inside the window, counted once per full-height panel
  always @(posedge clk) begin
    if (reset || panel_start) begin
      boundaries = 0;
    end else if (height == 9'd256) begin
      if (pass_go && gap_open) begin
        boundaries++;
      end
      if (cmd_scale && 5'(column) + 5'd1 == width) begin
        $display("sequencer check: 256-row panel of %0d columns, %0d pass boundaries without an idle cycle",
                 width, boundaries);
      end
    end
  end

endmodule

bind lu_sequencer lu_sequencer_check #(
  .LANES (LANES)
) u_sequencer_check (
  .clk               (clk),
  .reset             (reset),
  .height            (height),
  .width             (width),
  .column            (column),
  .panel_start       (panel_start),
  .reduce_start      (reduce_start),
  .pass_go           (pass_go),
  .cmd_scale         (cmd_scale),
  .lane_update_issue (lane_update_issue),
  .lane_update_stall (lane_update_stall),
  .lane_pass_busy    (lane_pass_busy),
  .lane_scale_enter  (lane_scale_enter)
);
