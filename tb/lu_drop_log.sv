// ============================================================================
// lu_drop_log.sv: panels dropped in their data
// ============================================================================

module lu_drop_log #(
  parameter int LANES = 4
) (
  input logic clk,
  input logic reset,
  input logic in_valid,
  input logic in_ready,
  input logic panel_header,
  input logic panel_drop
);

  int edge_count = 0;
  int drop_edge  = 0;
  bit waiting    = 0;

  initial begin
    $display("drop log: bound, %0d lanes", LANES);
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (reset) begin
      waiting <= 0;
    end else if (panel_drop) begin
      waiting   <= 1;
      drop_edge <= edge_count;
    end else if (waiting && in_valid && in_ready) begin
      waiting <= 0;
      $display("drop log: panel dropped on edge %0d, next beat taken on edge %0d, %0s",
               drop_edge, edge_count, panel_header ? "a panel header" : "not a panel header");
    end
  end

endmodule

bind aoraki_lu lu_drop_log #(.LANES(LANES)) u_drop_log (
  .clk          (clk),
  .reset        (reset_core),
  .in_valid     (in_valid),
  .in_ready     (in_ready),
  .panel_header (busy_set),
  .panel_drop   (busy_drop)
);
