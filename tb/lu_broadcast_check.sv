// ============================================================================
// lu_broadcast_check.sv: bench checker of the broadcast register hand-over
// ============================================================================
// Bound into every lu_lane of the RTL by the bind statement at the end of
// this file. tb/run_broadcast_check.sh builds aoraki_lu_tb with it and runs
// every run of the bench. It stays out of the sign-off bench, which may not
// reach inside the design, and netlists have no lu_lane to bind to.
//
// The sequencer's broadcast register (middle) holds the multiplier of an
// update pass. It is free for the next value once every lane has copied it
// into its own b register, or has no work in the pass. The specification
// (section 7.3) argues from the pipeline depth that the register may be
// freed as early as the pass start without harm: the next value written
// into it is the multiplier of the next pass, which is the result of this
// pass's first operation and leaves the FMA about nine cycles after issue,
// while every lane with work copies the register two cycles after issuing
// its first operation, which it does in the first cycles of the pass.
//
// This checker makes that condition an error of the run. For each pass in
// which the lane has work it requires that
//   - the value that the lane copies is the one that the register held in
//     the cycle in which the sequencer started the pass, the cycle before the
//     lane sees the pass command (no write reached the register in between);
//   - no reciprocal is loaded from the register before the copy;
//   - no second pass command comes before the copy.
// A violation is reported through the bench's own error count, so the run
// ends in BENCH FAIL. The checker also measures the margin that the argument
// relies on, and prints each new extreme: the latest copy after a pass
// command, and the fewest cycles from a copy to the next change of the
// register's value.

module lu_broadcast_check #(
  parameter int LANE  = 0,
  parameter int BANKS = 1
) (
  input logic        clk,
  input logic        reset,
  input logic        panel_start,
  input logic        cmd_pass,
  input logic        b_load_r,
  input logic [31:0] middle,
  input logic        pass_start,
  input logic [6:0]  active_left,
  input logic        b_take_m
);

  int          cycle;
  bit          pass_open;
  int          pass_cycle;
  logic [31:0] pass_value;
  logic [31:0] middle_before;
  bit          waiting;
  bit          taken;
  int          take_cycle;
  logic [31:0] taken_value;
  int          take_latest;
  int          margin_fewest;

  initial begin
    $display("broadcast check: lane %0d bound", LANE);
    pass_open     = 0;
    waiting       = 0;
    taken         = 0;
    take_latest   = -1;
    margin_fewest = -1;
    cycle         = 0;
  end

  task automatic fail(input string message);
    aoraki_lu_tb.report_error($sformatf("lane %0d broadcast register: %s", LANE, message));
  endtask

  // The bind connects bank 0 of the lane, the only bank at four lanes
  initial begin
    if (BANKS != 1) begin
      fail($sformatf("the checker is written for one bank per lane, this lane has %0d", BANKS));
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (reset || panel_start) begin
      pass_open = 0;
      waiting   = 0;
      taken     = 0;
    end else begin
      // margin: the first change of the register's value after a copy
      if (taken && (middle !== taken_value || b_load_r)) begin
        if (margin_fewest < 0 || cycle - take_cycle < margin_fewest) begin
          margin_fewest = cycle - take_cycle;
          $display("broadcast check: lane %0d register unchanged for %0d cycles after a copy, the fewest so far",
                   LANE, margin_fewest);
        end
        taken = 0;
      end

      // the copy of this edge, against the value at the pass command
      if (b_take_m) begin
        if (!waiting) begin
          fail("b register loaded with no pass waiting for it");
        end else if (middle !== pass_value) begin
          fail($sformatf("b register loaded with %h %0d cycles after the pass command, but the pass started with %h",
                         middle, cycle - pass_cycle, pass_value));
        end
        if (cycle - pass_cycle > take_latest) begin
          take_latest = cycle - pass_cycle;
          $display("broadcast check: lane %0d b register loaded %0d cycles after a pass command, the latest so far",
                   LANE, take_latest);
        end
        waiting     = 0;
        taken       = 1;
        take_cycle  = cycle;
        taken_value = middle;
      end

      if (waiting && b_load_r) begin
        fail($sformatf("reciprocal loaded %0d cycles after the pass command, before the pass's multiplier was copied",
                       cycle - pass_cycle));
      end

      // a pass command: the register holds its multiplier from now on
      if (cmd_pass) begin
        if (waiting) begin
          fail($sformatf("pass command while the previous pass's multiplier, given %0d cycles before, is not yet copied",
                         cycle - pass_cycle));
        end
        pass_open  = 1;
        pass_cycle = cycle;
        pass_value = middle_before;
      end

      // the bank's own pass start, once its previous work is done
      if (pass_start && active_left != 7'd0) begin
        if (!pass_open) begin
          fail("pass start with no pass command");
        end
        waiting = 1;
      end
      if (pass_start) begin
        pass_open = 0;
      end
    end
    middle_before = middle;
  end

endmodule

bind lu_lane lu_broadcast_check #(
  .LANE  (LANE),
  .BANKS (BANKS)
) u_broadcast_check (
  .clk         (clk),
  .reset       (reset),
  .panel_start (panel_start),
  .cmd_pass    (cmd_pass),
  .b_load_r    (b_load_r),
  .middle      (middle),
  .pass_start  (g_bank[0].pass_start),
  .active_left (g_bank[0].active_left),
  .b_take_m    (g_bank[0].b_take_m)
);
