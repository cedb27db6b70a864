// ============================================================================
// lu_pivot_reduce.sv: tree of the lane pivot winners
// ============================================================================

module lu_pivot_reduce #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES*32-1:0]   lane_value,
  input  logic [LANES*8-1:0]    lane_logical,
  input  logic [LANES*8-1:0]    lane_row,
  output logic                  done,
  output logic [31:0]           pivot_value,
  output logic [7:0]            pivot_logical,
  output logic [7:0]            pivot_row,
  output logic                  pivot_zero,
  output logic                  pivot_nonfinite
);

  localparam int PAIRS = LANES / 2;

  // ==========================================================================
  // Level 1: pairs of lanes
  // ==========================================================================

  logic [PAIRS-1:0] pair_valid;
  logic [31:0]      pair_value   [PAIRS];
  logic [7:0]       pair_logical [PAIRS];
  logic [7:0]       pair_row     [PAIRS];
  logic             pair_done;
  logic             pair_clock;

  lu_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (pair_clock)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic        left_valid;
    logic        right_valid;
    logic [31:0] left_value;
    logic [31:0] right_value;
    logic [7:0]  left_logical;
    logic [7:0]  right_logical;
    logic        right_wins;

    assign left_valid    = lane_valid[2*p];
    assign right_valid   = lane_valid[2*p+1];
    assign left_value    = lane_value[64*p +: 32];
    assign right_value   = lane_value[64*p+32 +: 32];
    assign left_logical  = lane_logical[16*p +: 8];
    assign right_logical = lane_logical[16*p+8 +: 8];

    assign right_wins = right_valid && (!left_valid ||
                        ({right_value[30:0], ~right_logical} > {left_value[30:0], ~left_logical}));

    always_ff @(posedge pair_clock) begin
      pair_valid[p]   <= left_valid || right_valid;
      pair_value[p]   <= right_wins ? right_value : left_value;
      pair_logical[p] <= right_wins ? right_logical : left_logical;
      pair_row[p]     <= right_wins ? lane_row[16*p+8 +: 8] : lane_row[16*p +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= start;
    end
  end

  // ==========================================================================
  // Level 2: final winner
  // ==========================================================================

  logic        final_clock;
  logic        final_valid;
  logic [31:0] final_value;
  logic [7:0]  final_logical;
  logic [7:0]  final_row;

  if (PAIRS == 1) begin : g_single
    assign final_valid   = pair_valid[0];
    assign final_value   = pair_value[0];
    assign final_logical = pair_logical[0];
    assign final_row     = pair_row[0];
  end else begin : g_final
    logic right_wins;

    assign right_wins = pair_valid[1] && (!pair_valid[0] ||
                        ({pair_value[1][30:0], ~pair_logical[1]} > {pair_value[0][30:0], ~pair_logical[0]}));
    assign final_valid   = pair_valid[0] || pair_valid[1];
    assign final_value   = right_wins ? pair_value[1] : pair_value[0];
    assign final_logical = right_wins ? pair_logical[1] : pair_logical[0];
    assign final_row     = right_wins ? pair_row[1] : pair_row[0];
  end

  lu_clock_gate u_gate_final (
    .clk         (clk),
    .enable      (pair_done),
    .test_enable (scan_en),
    .gated_clock (final_clock)
  );

  always_ff @(posedge final_clock) begin
    pivot_value     <= final_value;
    pivot_logical   <= final_logical;
    pivot_row       <= final_row;
    pivot_zero      <= !final_valid || final_value[30:0] == 31'd0;
    pivot_nonfinite <= final_value[30:23] == 8'hFF;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= pair_done;
    end
  end

endmodule
