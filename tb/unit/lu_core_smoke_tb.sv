// ============================================================================
// lu_core_smoke_tb.sv: case-file smoke test of the engine core
// ============================================================================

`timescale 1ns / 1ps

module lu_core_smoke_tb #(
  parameter int LANES = 4
);

  localparam int DEPTH       = 1 << 16;
  localparam int CYCLE_LIMIT = 4000000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic         status_busy;
  logic         status_zero_pivot;
  logic         status_error;
  logic [7:0]   scan_out;

  aoraki_lu #(
    .LANES (LANES)
  ) dut (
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
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.625 clk = !clk;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [131:0] stimulus [DEPTH];
  logic [131:0] expected [DEPTH];
  string        name;
  string        folder;
  int           in_stall;
  int           out_stall;
  int           cycle = 0;
  int           errors;
  int           received;
  int           expected_count;
  int           sent;

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "workload";
    if (!$value$plusargs("folder=%s", folder)) folder = "tests/cases/";
    if (!$value$plusargs("in_stall=%d", in_stall)) in_stall = 0;
    if (!$value$plusargs("out_stall=%d", out_stall)) out_stall = 0;
    for (int i = 0; i < DEPTH; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    $readmemh({folder, name, ".in"}, stimulus);
    $readmemh({folder, name, ".out"}, expected);
    expected_count = 0;
    while (!expected[expected_count][131]) expected_count++;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Input driver, away from the rising edge
  // ==========================================================================

  logic input_taken;

  always @(posedge clk) input_taken <= in_valid && in_ready;

  initial begin
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_data  = '0;
    in_last  = 1'b0;
    sent     = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!stimulus[sent][131]) begin
      @(negedge clk);
      if (input_taken) begin
        sent++;
        in_valid = 1'b0;
      end
      if (!in_valid && !stimulus[sent][131] && $urandom_range(99) >= in_stall) begin
        in_valid = 1'b1;
        in_data  = stimulus[sent][127:0];
        in_last  = stimulus[sent][128];
      end
    end
    in_valid = 1'b0;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int header_cycle;
  int worst_panel;
  int panel_count;
  logic at_packet_start;

  initial begin
    out_ready = 1'b0;
    forever begin
      @(negedge clk);
      out_ready = $urandom_range(99) >= out_stall;
    end
  end

  initial begin
    errors          = 0;
    received        = 0;
    worst_panel     = 0;
    panel_count     = 0;
    at_packet_start = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      if (at_packet_start && in_data[7:0] == 8'h02) begin
        header_cycle <= cycle;
      end
      at_packet_start <= in_last;
    end
    if (rst_n && out_valid && out_ready) begin
      if (received >= expected_count) begin
        $display("SMOKE extra output beat %h", out_data);
        errors++;
      end else if (out_data !== expected[received][127:0] || out_last !== expected[received][128]) begin
        if (errors < 10) begin
          $display("SMOKE mismatch beat %0d: got %h last %b, expected %h last %b", received, out_data, out_last,
                   expected[received][127:0], expected[received][128]);
        end
        errors++;
      end
      received++;
      if (out_last) begin
        panel_count++;
        $display("SMOKE panel %0d done, %0d cycles from header to last trailer", panel_count, cycle - header_cycle);
        if (cycle - header_cycle > worst_panel) worst_panel = cycle - header_cycle;
      end
    end
  end

  // ==========================================================================
  // Turnaround monitor
  // ==========================================================================

  // The counter is the bound checker's, so tb/lu_sequencer_check.sv must be
  // compiled with this bench.
  always @(posedge clk) begin
    if (dut.u_sequencer.u_sequencer_check.turnaround_open && |dut.u_sequencer.lane_scale_enter) begin
      $display("SMOKE column %0d turnaround %0d", dut.u_sequencer.column,
               dut.u_sequencer.u_sequencer_check.turnaround);
    end
  end

  // ==========================================================================
  // Trace of the control state, with +trace=N cycles
  // ==========================================================================

  int trace;
  int trace_from;

  initial begin
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
  end

  int issue_trace;

  initial begin
    if (!$value$plusargs("issue_trace=%d", issue_trace)) issue_trace = 0;
  end

  always @(posedge clk) begin
    if (issue_trace != 0 && cycle >= trace_from && cycle < trace) begin
      $display("%0d issue %b stall %b ready %b mid %0d cmdp %b k %0d", cycle, dut.lane_update_issue,
               dut.lane_update_stall, dut.lane_pass_ready, dut.u_sequencer.middle_state, dut.cmd_pass,
               dut.u_sequencer.next_k);
    end
  end

  always @(posedge clk) begin
    if (issue_trace == 0 && cycle >= trace_from && cycle < trace) begin
      $display("%0d phase %0d col %0d k %0d mid %0d/%h ready %b loaded %b mult %b scan %b drained %b cmdp %b cmds %b bload %b",
               cycle, dut.u_sequencer.phase, dut.u_sequencer.column, dut.u_sequencer.next_k,
               dut.u_sequencer.middle_state, dut.u_sequencer.middle, dut.lane_pass_ready, dut.lane_b_loaded,
               dut.lane_mult_valid, dut.lane_scan_done, dut.lane_scale_drained, dut.cmd_pass, dut.cmd_scale,
               dut.b_load_r);
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    wait (cycle > 10 && received >= expected_count);
    repeat (50) @(posedge clk);
    $display("SMOKE case %s: %0d beats, %0d errors, %0d panels, worst panel %0d cycles", name, received, errors,
             panel_count, worst_panel);
    if (errors == 0) $display("SMOKE PASS");
    else $display("SMOKE FAIL");
    $finish;
  end

  initial begin
    wait (cycle > CYCLE_LIMIT);
    $display("SMOKE timeout after %0d cycles, %0d of %0d beats, %0d sent", cycle, received, expected_count, sent);
    $display("SMOKE FAIL");
    $finish;
  end

endmodule
