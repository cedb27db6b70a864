// ============================================================================
// scale_prefetch_proof.sv: prefetch requests against row bank 1's slots
// ============================================================================

module scale_prefetch_proof (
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
  // Phases
  // ==========================================================================

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] UPDATE = 3'd2;
  localparam logic [2:0] SCAN   = 3'd3;
  localparam logic [2:0] REDUCE = 3'd4;
  localparam logic [2:0] SCALE  = 3'd5;
  localparam logic [2:0] UNLOAD = 3'd6;
  localparam logic [1:0] DATA   = 2'd1;
  localparam logic [1:0] HELD   = 2'd3;

  logic [2:0] phase;
  logic       factoring;
  logic       last_held;
  logic       started = 1'b0;

  assign phase     = u_dut.u_sequencer.phase;
  assign factoring = phase == UPDATE || phase == SCAN || phase == REDUCE || phase == SCALE;
  assign last_held = (u_dut.u_egress.out_valid && u_dut.u_egress.out_last) ||
                     (u_dut.u_egress.skid_valid && u_dut.u_egress.skid_last);

  // The units have been reset once
  always_ff @(posedge clk) begin
    if (u_dut.reset_core) begin
      started <= 1'b1;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // A scale start that asks for the next column's prefetch finds a slot in
  // row bank 1, because only a panel of two columns or more has such a
  // column and the stored size keeps the width at or below the height
  always_comb begin
    if (started) begin
      assert (!(u_dut.u_sequencer.cmd_scale && u_dut.u_sequencer.scale_prefetch) ||
              u_dut.g_lane[1].u_lane.g_bank[0].slots != 7'd0);
    end
  end

  // Size, column and scale command
  always_comb begin
    if (started) begin
      assert (u_dut.width != 5'd0 && {4'd0, u_dut.width} <= u_dut.height && u_dut.height <= 9'd256);
      assert (phase <= UNLOAD);
      assert (phase != LOAD || u_dut.u_sequencer.column == 4'd0);
      assert (!factoring || 5'(u_dut.u_sequencer.column) < u_dut.width);
      assert (!u_dut.u_sequencer.cmd_scale ||
              (phase == SCALE &&
               u_dut.u_sequencer.scale_prefetch == (5'(u_dut.u_sequencer.column) + 5'd1 != u_dut.width)));
    end
  end

  // No packet is accepted from the panel's last data beat until its result
  // has left, so the size cannot change while the panel is factored
  always_comb begin
    if (started) begin
      assert (!u_dut.panel_start || u_dut.u_ingress.state == DATA);
      assert (!u_dut.panel_loaded || u_dut.u_ingress.state == HELD);
      assert (!(factoring || phase == UNLOAD) || u_dut.u_ingress.state == HELD);
      assert (u_dut.u_ingress.state == HELD ||
              (!u_dut.u_egress.out_valid && !u_dut.u_egress.skid_valid && !u_dut.result_done));
      assert (!(factoring || phase == LOAD) ||
              (!u_dut.u_egress.out_valid && !u_dut.u_egress.skid_valid && !u_dut.result_done));
      assert (phase != UNLOAD || (!last_held && !u_dut.result_done));
      assert (!(last_held || u_dut.result_done) || (phase == IDLE && u_dut.u_ingress.state == HELD));
      assert (!u_dut.u_egress.skid_valid || u_dut.u_egress.out_valid);
      assert (!(u_dut.u_egress.out_valid && u_dut.u_egress.out_last) || !u_dut.u_egress.skid_valid);
      assert (!u_dut.result_done || (!u_dut.u_egress.out_valid && !u_dut.u_egress.skid_valid));
    end
  end

endmodule
