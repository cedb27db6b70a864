// ============================================================================
// aoraki_lu_tb.sv: self-checking top-level testbench of Aoraki-LU
// ============================================================================

`timescale 1ns / 1ps

module aoraki_lu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DEPTH        = 1 << 16;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_QUIET  = 2;
  localparam int READY_GRACE  = 2;
  localparam int MAX_ERRORS   = 4;
  localparam int IDLE_LIMIT   = 20000;
  localparam int CYCLE_LIMIT  = 2000000;
  localparam int DRAIN_CYCLES = 100;
  localparam int PANEL_BOUND  = 12000;

  // Per-panel cycle bound of the interface document, section 4.4
  localparam int TURNAROUND     = 14;
  localparam int PASS_SPACING   = 17;
  localparam int PASS_DRAIN     = 12;
  localparam int MARGIN_PERCENT = 2;
  localparam int MARGIN_CYCLES  = 21;

  localparam logic [131:0] END_WORD = 132'h1 << 131;

  localparam logic [7:0] KIND_CONFIGURATION = 8'h01;
  localparam logic [7:0] KIND_PANEL         = 8'h02;

  typedef enum int {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_DROP
  } parse_state_t;

  // Reset plan of the reset runs, one entry per reset in mid-traffic
  typedef enum int {
    RESET_LOADING,
    RESET_FACTORING,
    RESET_UNLOADING,
    RESET_IN_BEFORE,
    RESET_IN_AT,
    RESET_IN_AFTER,
    RESET_OUT_BEFORE,
    RESET_OUT_AT,
    RESET_OUT_AFTER,
    RESET_RANDOM
  } reset_kind_t;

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
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  aoraki_lu dut (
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
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run settings
  string       test_name;
  real         period_ns;
  int          seed;
  bit          stall_mode;
  bit          reset_mode;
  bit          workload_mode;
  int unsigned random_state;
  bit          never;

  // case files and their groups
  logic [131:0] in_words  [0:DEPTH-1];
  logic [131:0] out_words [0:DEPTH-1];
  int           in_end;
  int           out_end;
  int           group_in  [$];
  int           group_out [$];

  // stream positions
  int ip;
  int op;

  // sampled outputs
  logic         sample_in_ready;
  logic         sample_out_valid;
  logic [127:0] sample_out_data;
  logic         sample_out_last;
  logic         sample_busy;
  logic         sample_zero_pivot;
  logic         sample_error;

  // input parser of the bench
  parse_state_t parse_state;
  bit           packet_marker;
  bit           packet_malformed;
  bit           dropping_panel;
  logic [8:0]   config_height;
  logic [4:0]   config_width;
  int           panel_height;
  int           panel_width;
  int           panel_beats;
  int           panel_count;
  int           panel_header_cycle;

  // expected engine state after the last edge
  bit expect_busy;
  bit expect_error;
  bit expect_zero_pivot;
  bit busy_free_once;
  bit busy_free_drop;
  bit panel_open;
  bit held;
  int held_cycles;
  int result_beats;
  int ready_grace;
  int quiet_left;
  bit quiet;
  bit recovering;
  bit previous_edge_reset;

  // output stability
  bit           stall_hold;
  logic [127:0] stall_data;
  logic         stall_last;

  // stream drivers
  int in_gap;
  int out_gap;
  bit reset_done_now;

  // reset sequencing and plan
  int          reset_left;
  bit          reset_after_pending;
  string       after_reason;
  bit          reset_in_valid;
  bit          reset_out_ready;
  reset_kind_t reset_plan [$];
  int          plan_index;
  int          plan_load_target;
  int          plan_factor_target;
  int          plan_unload_target;
  int          plan_out_target;
  int          plan_random_target;
  int          plan_random_count;
  int          reset_count;

  // counters and results
  int    cycle;
  int    idle_count;
  int    drain_count;
  int    results_done;
  int    panel_cycles_max;
  int    panel_cycles_count;
  int    error_count;
  string first_error;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (workload_mode && panel_cycles_count == 3) begin
      $display("FIGURE panel_cycles %0d", panel_cycles_max);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, error_count);
      $error("%s", first_error);
    end
    $finish;
    wait (never);
  endtask

  task automatic report_error(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic fatal_error(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
    finish_run();
  endtask

  // ==========================================================================
  // Cycle bound
  // ==========================================================================

  // Returned in hundredths of a cycle, so that the margin stays exact
  function automatic int cycle_bound(input int height, input int width);
    int column_beats;
    int spacing;
    int schedule;

    column_beats = (height + 3) / 4;
    spacing      = column_beats + PASS_DRAIN;
    if (spacing > PASS_SPACING) begin
      spacing = PASS_SPACING;
    end
    if (spacing < column_beats) begin
      spacing = column_beats;
    end
    schedule = 4 + 3 * width * column_beats + TURNAROUND * width
             + (width - 1) * (column_beats + PASS_DRAIN)
             + spacing * (width - 1) * (width - 2) / 2;
    return schedule * (100 + MARGIN_PERCENT) + 100 * MARGIN_CYCLES;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift32, seeded from +seed so that every simulator repeats a run
  task automatic draw(input int range, output int value);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (range <= 1) begin
      value = 0;
    end else begin
      value = int'(random_state % range);
    end
  endtask

  task automatic draw_word(output logic [31:0] value);
    int low;
    int high;
    draw(65536, low);
    draw(65536, high);
    value = {high[15:0], low[15:0]};
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case();
    string in_path;
    string out_path;
    int    handle;

    in_path  = {"tests/cases/", test_name, ".in"};
    out_path = {"tests/cases/", test_name, ".out"};
    for (int i = 0; i < DEPTH; i++) begin
      in_words[i]  = '0;
      out_words[i] = '0;
    end

    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fatal_error({"missing case file ", in_path});
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fatal_error({"missing case file ", out_path});
    end
    $fclose(handle);

    $readmemh(in_path, in_words);
    $readmemh(out_path, out_words);

    in_end = -1;
    for (int i = 0; i < DEPTH && in_end < 0; i++) begin
      if (in_words[i][131]) begin
        if (in_words[i] !== END_WORD) begin
          fatal_error($sformatf("%s word %0d has bit 131 set but is not the end marker", in_path, i));
        end
        in_end = i;
      end
    end
    if (in_end < 0) begin
      fatal_error({"no end marker in ", in_path});
    end

    out_end = -1;
    for (int i = 0; i < DEPTH && out_end < 0; i++) begin
      if (out_words[i][131]) begin
        if (out_words[i] !== END_WORD) begin
          fatal_error($sformatf("%s word %0d has bit 131 set but is not the end marker", out_path, i));
        end
        out_end = i;
      end
      if (out_words[i][129]) begin
        fatal_error($sformatf("%s word %0d has bit 129 set", out_path, i));
      end
    end
    if (out_end < 0) begin
      fatal_error({"no end marker in ", out_path});
    end
    if (in_end == 0) begin
      fatal_error({"no input beat in ", in_path});
    end
  endtask

  // Splits both files into packets and groups, and matches each group to the
  // results that its well-formed panels give
  task automatic index_case();
    int group_results [$];
    int result_start  [$];
    int first_result  [$];
    int i;
    int j;
    int total;
    int r;
    int next;

    i = 0;
    while (i < in_end) begin
      if (i == 0 || in_words[i][130]) begin
        group_in.push_back(i);
        group_results.push_back(0);
      end
      j = i;
      while (j < in_end && !in_words[j][128]) begin
        j++;
      end
      if (j >= in_end) begin
        fatal_error($sformatf("input packet at word %0d has no in_last", i));
      end
      for (int k = i; k <= j; k++) begin
        if (in_words[k][129] != in_words[i][129]) begin
          fatal_error($sformatf("input word %0d: malformed marker differs within its packet", k));
        end
        if (k > i && in_words[k][130]) begin
          fatal_error($sformatf("input word %0d: group start inside a packet", k));
        end
      end
      if (!in_words[i][129] && in_words[i][7:0] == KIND_PANEL) begin
        group_results[group_results.size() - 1]++;
      end
      i = j + 1;
    end

    i = 0;
    while (i < out_end) begin
      result_start.push_back(i);
      j = i;
      while (j < out_end && !out_words[j][128]) begin
        j++;
      end
      if (j >= out_end) begin
        fatal_error($sformatf("result at expected word %0d has no out_last", i));
      end
      for (int k = i + 1; k <= j; k++) begin
        if (out_words[k][130]) begin
          fatal_error($sformatf("expected word %0d: group start inside a result", k));
        end
      end
      i = j + 1;
    end

    total = 0;
    foreach (group_results[g]) begin
      total += group_results[g];
    end
    if (total != result_start.size()) begin
      fatal_error($sformatf("input has %0d well-formed panels but %0d expected results", total, result_start.size()));
    end

    r = 0;
    foreach (group_results[g]) begin
      if (group_results[g] > 0) begin
        first_result.push_back(result_start[r]);
      end else begin
        first_result.push_back(-1);
      end
      for (int k = 0; k < group_results[g]; k++) begin
        if (out_words[result_start[r]][130] != (k == 0)) begin
          fatal_error($sformatf("expected word %0d: group start bit does not match group %0d", result_start[r], g));
        end
        r++;
      end
    end

    next = out_end;
    for (int g = group_in.size() - 1; g >= 0; g--) begin
      if (first_result[g] >= 0) begin
        next = first_result[g];
      end
      group_out.push_front(next);
    end

    $display("case %s: %0d input beats, %0d expected beats, %0d groups, %0d results",
             test_name, in_end, out_end, group_in.size(), result_start.size());
  endtask

  // ==========================================================================
  // Engine model
  // ==========================================================================

  task automatic reset_model();
    parse_state       = PARSE_HEADER;
    packet_marker     = 0;
    packet_malformed  = 0;
    dropping_panel    = 0;
    config_height     = 9'd256;
    config_width      = 5'd16;
    panel_open        = 0;
    held              = 0;
    held_cycles       = 0;
    result_beats      = 0;
    expect_busy       = 0;
    expect_error      = 0;
    expect_zero_pivot = 0;
    busy_free_once    = 0;
    busy_free_drop    = 0;
    ready_grace       = 0;
    recovering        = 1;
    stall_hold        = 0;
  endtask

  // Discards the rest of the current group and its results
  task automatic resume_after_reset();
    if (ip < in_end && ip != 0 && !in_words[ip][130]) begin
      ip++;
      while (ip < in_end && !in_words[ip][130]) begin
        ip++;
      end
    end
    // The last planned reset restarts the whole case, so every result is
    // checked once more after the resets
    if (reset_mode && (ip >= in_end || plan_index >= reset_plan.size())) begin
      ip = 0;
    end

    op = out_end;
    foreach (group_in[k]) begin
      if (group_in[k] == ip) begin
        op = group_out[k];
      end
    end
    in_gap  = 0;
    out_gap = 0;
  endtask

  task automatic malformed_now();
    packet_malformed = 1;
    expect_error     = 1;
  endtask

  task automatic end_packet();
    if (packet_malformed && !packet_marker) begin
      report_error($sformatf("input word %0d ends a malformed packet that the case does not mark", ip));
    end
    if (!packet_malformed && packet_marker) begin
      report_error($sformatf("input word %0d ends a well-formed packet that the case marks malformed", ip));
    end
    parse_state = PARSE_HEADER;
    if (!held) begin
      ready_grace = READY_GRACE;
    end
  endtask

  task automatic accept_input(input logic [131:0] word);
    logic [127:0] data;
    logic         last;
    logic [8:0]   height;
    logic [4:0]   width;
    int           value;

    data   = word[127:0];
    last   = word[128];
    height = data[40:32];
    width  = data[68:64];

    if (parse_state == PARSE_HEADER) begin
      packet_marker    = word[129];
      packet_malformed = 0;
      dropping_panel   = 0;
    end else if (word[129] != packet_marker) begin
      report_error($sformatf("input word %0d: malformed marker differs within its packet", ip));
    end

    case (parse_state)
      PARSE_HEADER: begin
        if (data[7:0] == KIND_CONFIGURATION) begin
          if (last && height >= 1 && height <= 256 && width >= 1 && width <= 16 && {4'b0, width} <= height) begin
            config_height = height;
            config_width  = width;
            expect_error  = 0;
          end else begin
            malformed_now();
          end
          if (last) begin
            end_packet();
          end else begin
            parse_state = PARSE_DROP;
          end
        end else if (data[7:0] == KIND_PANEL) begin
          expect_busy        = 1;
          panel_open         = 1;
          panel_header_cycle = cycle;
          panel_height       = int'(config_height);
          panel_width        = int'(config_width);
          panel_beats        = panel_width * ((panel_height + 3) / 4);
          panel_count        = 0;
          draw(panel_beats, plan_load_target);
          if (last) begin
            // Header with in_last sets and drops the panel on one edge, so
            // busy is not judged in the cycle after it
            malformed_now();
            expect_busy    = 0;
            busy_free_once = 1;
            panel_open     = 0;
            end_packet();
          end else begin
            parse_state = PARSE_DATA;
          end
        end else begin
          malformed_now();
          if (last) begin
            end_packet();
          end else begin
            parse_state = PARSE_DROP;
          end
        end
      end

      PARSE_DATA: begin
        panel_count++;
        if (panel_count < panel_beats) begin
          if (last) begin
            malformed_now();
            expect_busy = 0;
            panel_open  = 0;
            end_packet();
          end
        end else if (last) begin
          panel_open   = 0;
          held         = 1;
          held_cycles  = 0;
          result_beats = 0;
          draw(8 * panel_beats + 16, value);
          plan_factor_target = 1 + value;
          draw(panel_beats + 2, value);
          plan_unload_target = 1 + value;
          draw(panel_beats + 3, plan_out_target);
          end_packet();
        end else begin
          // Last data beat without in_last. The drop edge is open (this beat
          // or the in_last that ends the drop), so busy is not judged until then.
          malformed_now();
          dropping_panel = 1;
          busy_free_drop = 1;
          parse_state    = PARSE_DROP;
        end
      end

      PARSE_DROP: begin
        if (last) begin
          if (dropping_panel) begin
            expect_busy    = 0;
            busy_free_drop = 0;
            panel_open     = 0;
          end
          end_packet();
        end
      end

      default: begin
        parse_state = PARSE_HEADER;
      end
    endcase
  endtask

  task automatic accept_output();
    logic [131:0] word;
    int           cycles;
    int           bound;

    if (op >= out_end) begin
      report_error($sformatf("unexpected output beat %h last %0b", sample_out_data, sample_out_last));
      return;
    end
    word = out_words[op];
    if (sample_out_data !== word[127:0] || sample_out_last !== word[128]) begin
      report_error($sformatf("output beat %0d (beat %0d of its result): got %h last %0b, expected %h last %0b",
                             op, result_beats, sample_out_data, sample_out_last, word[127:0], word[128]));
    end
    op++;
    result_beats++;

    if (word[128]) begin
      expect_zero_pivot = |word[15:0];
      expect_busy       = 0;
      held              = 0;
      ready_grace       = READY_GRACE;
      results_done++;
      cycles = cycle - panel_header_cycle;
      bound  = cycle_bound(panel_height, panel_width);
      $display("result %0d: %0d x %0d, %0d cycles from header to last trailer beat, bound %0d.%02d",
               results_done, panel_height, panel_width, cycles, bound / 100, bound % 100);
      if (!stall_mode && !reset_mode && panel_height == 256 && panel_width == 16 && cycles > PANEL_BOUND) begin
        report_error($sformatf("256 x 16 panel took %0d cycles, above %0d", cycles, PANEL_BOUND));
      end
      if (!stall_mode && 100 * cycles > bound) begin
        report_error($sformatf("%0d x %0d panel took %0d cycles, above its bound of %0d.%02d",
                               panel_height, panel_width, cycles, bound / 100, bound % 100));
      end
      if (workload_mode) begin
        panel_cycles_count++;
        if (cycles > panel_cycles_max) begin
          panel_cycles_max = cycles;
        end
      end
    end
  endtask

  // ==========================================================================
  // Output checks, in the cycle after an edge
  // ==========================================================================

  task automatic check_outputs();
    if ($isunknown({sample_in_ready, sample_out_valid, sample_out_last, sample_busy, sample_zero_pivot, sample_error})) begin
      report_error($sformatf("unknown control output: in_ready %b out_valid %b out_last %b busy %b zero_pivot %b error %b",
                             sample_in_ready, sample_out_valid, sample_out_last, sample_busy, sample_zero_pivot,
                             sample_error));
    end
    if (sample_out_valid === 1'b1 && $isunknown({sample_out_data, sample_out_last})) begin
      report_error("unknown out_data or out_last while out_valid is high");
    end

    if (quiet && sample_in_ready !== 1'b0) begin
      report_error("in_ready high from reset until the second edge after it ends");
    end
    if (quiet && sample_out_valid !== 1'b0) begin
      report_error("out_valid high from reset until the second edge after it ends");
    end
    if (quiet && sample_out_last !== 1'b0) begin
      report_error("out_last high from reset until the second edge after it ends");
    end

    if (stall_hold) begin
      if (sample_out_valid !== 1'b1) begin
        report_error("out_valid fell without a transfer");
      end else if (sample_out_data !== stall_data || sample_out_last !== stall_last) begin
        report_error($sformatf("output beat changed while stalled: %h last %0b became %h last %0b",
                               stall_data, stall_last, sample_out_data, sample_out_last));
      end
    end

    if (held && sample_in_ready !== 1'b0) begin
      report_error("in_ready high while a panel is held");
    end
    if (!held && !quiet && sample_out_valid !== 1'b0) begin
      report_error("out_valid high with no result due");
    end

    // in_ready is not judged while a panel loads, nor after reset until it
    // first rises, and it gets two cycles after the last trailer beat as
    // after the last beat of a packet
    if (recovering && !quiet && sample_in_ready === 1'b1) begin
      recovering = 0;
    end
    if (!held && !panel_open && !recovering && ready_grace == 0 && sample_in_ready !== 1'b1) begin
      report_error("in_ready low with no panel held, more than two cycles after the last beat of a packet");
    end

    if (!busy_free_once && !busy_free_drop && sample_busy !== expect_busy) begin
      report_error($sformatf("status_busy is %b, expected %0b", sample_busy, expect_busy));
    end
    if (sample_error !== expect_error) begin
      report_error($sformatf("status_error is %b, expected %0b", sample_error, expect_error));
    end
    if (sample_zero_pivot !== expect_zero_pivot) begin
      report_error($sformatf("status_zero_pivot is %b, expected %0b", sample_zero_pivot, expect_zero_pivot));
    end
  endtask

  // ==========================================================================
  // Input drive, between two edges
  // ==========================================================================

  task automatic begin_reset(input string reason);
    int value;

    reset_left = RESET_CYCLES;
    reset_count++;
    plan_index++;
    draw(2, value);
    reset_in_valid = value[0];
    draw(2, value);
    reset_out_ready = value[0];
    $display("reset %0d at cycle %0d: %s", reset_count, cycle + 1, reason);
  endtask

  task automatic drive_inputs();
    logic [31:0] word [4];
    bit          beat_ready;
    bit          first_after_reset;
    int          value;
    reset_kind_t kind;

    first_after_reset = reset_done_now;
    reset_done_now    = 0;
    beat_ready        = ip < in_end;

    // in stream
    if (in_gap > 0) begin
      in_gap--;
    end else if (stall_mode && !first_after_reset) begin
      draw(1000, value);
      if (value < 15) begin
        draw(150, in_gap);
        in_gap = in_gap + 10;
      end else if (value < 250) begin
        draw(3, in_gap);
        in_gap = in_gap + 1;
      end
    end
    in_valid = beat_ready && (in_gap == 0 || first_after_reset);
    if (first_after_reset) begin
      in_gap = 0;
    end

    // out stream
    if (out_gap > 0) begin
      out_gap--;
    end else if (stall_mode) begin
      draw(1000, value);
      if (value < 3) begin
        draw(1500, out_gap);
        out_gap = out_gap + 50;
      end else if (value < 200) begin
        draw(4, out_gap);
        out_gap = out_gap + 1;
      end
    end
    out_ready = (out_gap == 0);

    // reset plan, never in the first cycle after a reset so that every reset is exactly four cycles long
    if (reset_mode && reset_left == 0 && !first_after_reset) begin
      if (reset_after_pending) begin
        reset_after_pending = 0;
        in_valid            = 0;
        out_ready           = 0;
        begin_reset(after_reason);
      end else if (plan_index < reset_plan.size()) begin
        kind = reset_plan[plan_index];
        plan_random_count++;
        if (panel_open == 0 && held == 0 && ip >= in_end && op >= out_end) begin
          begin_reset("idle, at the end of the case");
        end else begin
          case (kind)
            RESET_LOADING: begin
              if (panel_open && parse_state == PARSE_DATA && panel_count >= plan_load_target) begin
                begin_reset($sformatf("loading, after data beat %0d of %0d", panel_count, panel_beats));
              end
            end
            RESET_FACTORING: begin
              if (held && result_beats == 0 && held_cycles >= plan_factor_target) begin
                begin_reset($sformatf("factoring, %0d cycles after the last data beat", held_cycles));
              end else if (held && result_beats == 0 && sample_out_valid === 1'b1) begin
                begin_reset($sformatf("as the result starts, %0d cycles after the last data beat", held_cycles));
              end
            end
            RESET_UNLOADING: begin
              if (held && result_beats >= plan_unload_target) begin
                begin_reset($sformatf("unloading, after result beat %0d", result_beats));
              end
            end
            RESET_IN_BEFORE, RESET_IN_AT, RESET_IN_AFTER: begin
              if (panel_open && parse_state == PARSE_DATA && panel_count >= plan_load_target
                  && beat_ready && sample_in_ready === 1'b1) begin
                if (kind == RESET_IN_BEFORE) begin
                  in_valid = 0;
                  begin_reset($sformatf("one edge before input data beat %0d is taken", panel_count));
                  reset_in_valid = 1;
                end else if (kind == RESET_IN_AT) begin
                  in_valid = 1;
                  begin_reset($sformatf("on the edge that takes input data beat %0d", panel_count));
                end else begin
                  in_valid            = 1;
                  reset_after_pending = 1;
                  after_reason        = $sformatf("one edge after the edge that takes input data beat %0d", panel_count);
                end
              end
            end
            RESET_OUT_BEFORE, RESET_OUT_AT, RESET_OUT_AFTER: begin
              if (held && sample_out_valid === 1'b1 && result_beats >= plan_out_target) begin
                if (kind == RESET_OUT_BEFORE) begin
                  out_ready = 0;
                  begin_reset($sformatf("one edge before result beat %0d is taken", result_beats));
                  reset_out_ready = 1;
                end else if (kind == RESET_OUT_AT) begin
                  out_ready = 1;
                  begin_reset($sformatf("on the edge that takes result beat %0d", result_beats));
                end else begin
                  out_ready           = 1;
                  reset_after_pending = 1;
                  after_reason        = $sformatf("one edge after the edge that takes result beat %0d", result_beats);
                end
              end
            end
            default: begin
              if (plan_random_count >= plan_random_target) begin
                begin_reset($sformatf("%0d cycles after the last reset", plan_random_count));
              end
            end
          endcase
        end
      end
    end

    // reset pin
    if (reset_left > 0) begin
      rst_n = 0;
      reset_left--;
      if (reset_left < RESET_CYCLES - 1) begin
        in_valid  = reset_in_valid && beat_ready;
        out_ready = reset_out_ready;
      end
      if (reset_left == 0) begin
        reset_done_now    = 1;
        plan_random_count = 0;
        draw(3000, plan_random_target);
        plan_random_target = plan_random_target + 1;
      end
    end else begin
      rst_n = 1;
    end

    // beat content
    if (in_valid) begin
      in_data = in_words[ip][127:0];
      in_last = in_words[ip][128];
    end else if (!workload_mode) begin
      for (int q = 0; q < 4; q++) begin
        draw_word(word[q]);
      end
      in_data = {word[3], word[2], word[1], word[0]};
      draw(2, value);
      in_last = value[0];
    end
  endtask

  // ==========================================================================
  // Edge model: what the coming edge does, given the drive and the outputs
  // ==========================================================================

  task automatic apply_edge();
    bit in_transfer;
    bit out_transfer;

    cycle++;
    in_transfer    = in_valid && sample_in_ready === 1'b1;
    out_transfer   = out_ready && sample_out_valid === 1'b1;
    busy_free_once = 0;

    if (!rst_n) begin
      if (!previous_edge_reset) begin
        resume_after_reset();
      end
      reset_model();
      quiet_left          = RESET_QUIET;
      quiet               = 1;
      previous_edge_reset = 1;
      idle_count          = 0;
      return;
    end
    previous_edge_reset = 0;

    if (quiet_left > 0) begin
      quiet_left--;
      quiet = 1;
    end else begin
      quiet = 0;
    end
    if (ready_grace > 0) begin
      ready_grace--;
    end

    if (in_transfer) begin
      if (ip >= in_end) begin
        report_error("bench drove a beat past the end of the case");
      end else begin
        accept_input(in_words[ip]);
        ip++;
      end
    end
    if (out_transfer) begin
      accept_output();
    end
    if (held && result_beats == 0) begin
      held_cycles++;
    end

    stall_hold = sample_out_valid === 1'b1 && !out_ready;
    stall_data = sample_out_data;
    stall_last = sample_out_last;

    // watchdog
    if (in_transfer || out_transfer
        || (sample_out_valid === 1'b1 && !out_ready)
        || (sample_in_ready === 1'b1 && !in_valid && ip < in_end)) begin
      idle_count = 0;
    end else begin
      idle_count++;
    end
    if (idle_count > IDLE_LIMIT) begin
      fatal_error($sformatf("watchdog: no transfer for %0d cycles (input beat %0d of %0d, expected beat %0d of %0d)",
                            IDLE_LIMIT, ip, in_end, op, out_end));
    end
    if (cycle > CYCLE_LIMIT) begin
      fatal_error($sformatf("watchdog: run exceeded %0d cycles", CYCLE_LIMIT));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    never               = 0;
    stall_mode          = 0;
    reset_mode          = 0;
    workload_mode       = 0;
    cycle               = 0;
    error_count         = 0;
    first_error         = "";
    idle_count          = 0;
    drain_count         = 0;
    results_done        = 0;
    panel_cycles_max    = 0;
    panel_cycles_count  = 0;
    ip                  = 0;
    op                  = 0;
    in_gap              = 0;
    out_gap             = 0;
    reset_count         = 0;
    plan_index          = 0;
    plan_load_target    = 0;
    plan_factor_target  = 0;
    plan_unload_target  = 0;
    plan_out_target     = 0;
    plan_random_target  = 1;
    plan_random_count   = 0;
    reset_after_pending = 0;
    after_reason        = "";
    reset_done_now      = 0;
    reset_in_valid      = 0;
    reset_out_ready     = 0;
    previous_edge_reset = 0;
    quiet_left          = 0;
    quiet               = 0;
    panel_height        = 0;
    panel_width         = 0;
    panel_beats         = 0;
    panel_count         = 0;
    panel_header_cycle  = 0;
    stall_data          = '0;
    stall_last          = 0;
    sample_in_ready     = 0;
    sample_out_valid    = 0;
    sample_out_data     = '0;
    sample_out_last     = 0;
    sample_busy         = 0;
    sample_zero_pivot   = 0;
    sample_error        = 0;
    reset_model();

    // settings
    if (!$value$plusargs("test=%s", test_name)) begin
      fatal_error("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    stall_mode = $value$plusargs("seed=%d", seed);
    if (!stall_mode) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 32'h2545f491;
    end
    workload_mode = test_name == "workload" && !stall_mode;
    reset_mode    = test_name == "reset";
    $display("run %s, period %0.3f ns, seed %0d, stalls %0s", test_name, period_ns, seed, stall_mode ? "on" : "off");

    load_case();
    index_case();

    if (reset_mode) begin
      reset_plan = '{RESET_LOADING, RESET_FACTORING, RESET_UNLOADING,
                     RESET_IN_BEFORE, RESET_IN_AT, RESET_IN_AFTER,
                     RESET_OUT_BEFORE, RESET_OUT_AT, RESET_OUT_AFTER,
                     RESET_RANDOM};
    end

    // power-up reset, held for the first edges
    scan_en   = 0;
    scan_in   = '0;
    in_valid  = 0;
    in_data   = '0;
    in_last   = 0;
    out_ready = 0;
    rst_n     = 0;
    reset_left = RESET_CYCLES - 1;
    apply_edge();

    clk = 0;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    forever begin
      @(negedge clk);
      sample_in_ready   = in_ready;
      sample_out_valid  = out_valid;
      sample_out_data   = out_data;
      sample_out_last   = out_last;
      sample_busy       = status_busy;
      sample_zero_pivot = status_zero_pivot;
      sample_error      = status_error;

      check_outputs();

      if (ip >= in_end && op >= out_end && !held && !panel_open
          && (!reset_mode || plan_index >= reset_plan.size()) && reset_left == 0 && !reset_after_pending) begin
        drain_count++;
        if (drain_count > DRAIN_CYCLES) begin
          if (workload_mode && panel_cycles_count != 3) begin
            report_error($sformatf("workload gave %0d results, expected 3", panel_cycles_count));
          end
          $display("%0d results, %0d resets, %0d cycles", results_done, reset_count, cycle);
          finish_run();
        end
      end else begin
        drain_count = 0;
      end

      drive_inputs();
      apply_edge();
    end
  end

endmodule
