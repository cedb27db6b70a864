// ============================================================================
// aoraki_lu_reciprocal_tb.sv: small-panel testbench of the pivot reciprocal
// ============================================================================

`timescale 1ns / 1ps

module aoraki_lu_reciprocal_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int DEPTH        = 1 << 12;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_ERRORS   = 4;
  localparam int IDLE_LIMIT   = 2000;
  localparam int CYCLE_LIMIT  = 100000;
  localparam int DRAIN_CYCLES = 100;

  localparam logic [131:0] END_WORD = 132'h1 << 131;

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

  string        test_name;
  real          period_ns;
  bit           never;

  logic [131:0] in_words  [0:DEPTH-1];
  logic [131:0] out_words [0:DEPTH-1];
  int           in_end;
  int           out_end;

  int           ip;
  int           op;
  int           cycle;
  int           idle_count;
  int           drain_count;
  int           results_done;
  int           error_count;
  string        first_error;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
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
  // Case files
  // ==========================================================================

  // Every packet of the case must be well formed, because this bench keeps
  // no model of dropped packets or of the status outputs they set.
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

    in_end  = -1;
    out_end = -1;
    for (int i = 0; i < DEPTH && in_end < 0; i++) begin
      if (in_words[i] === END_WORD) begin
        in_end = i;
      end else if (in_words[i][131:129] !== 3'b000 && in_words[i][131:129] !== 3'b010) begin
        fatal_error($sformatf("%s word %0d is marked malformed or is a bad end marker", in_path, i));
      end
    end
    for (int i = 0; i < DEPTH && out_end < 0; i++) begin
      if (out_words[i] === END_WORD) begin
        out_end = i;
      end else if (out_words[i][131:129] !== 3'b000 && out_words[i][131:129] !== 3'b010) begin
        fatal_error($sformatf("%s word %0d has bit 129 or a bad end marker", out_path, i));
      end
    end
    if (in_end <= 0) begin
      fatal_error({"no input beat or no end marker in ", in_path});
    end
    if (out_end <= 0) begin
      fatal_error({"no expected beat or no end marker in ", out_path});
    end
    $display("case %s: %0d input beats, %0d expected beats", test_name, in_end, out_end);
  endtask

  // ==========================================================================
  // Edge model
  // ==========================================================================

  // Outputs are registers, so the values seen at the falling edge are those
  // that the coming rising edge acts on.
  task automatic apply_edge();
    logic [131:0] word;
    bit           moved;

    cycle++;
    moved = 0;

    if ($isunknown({in_ready, out_valid, status_error, status_zero_pivot})) begin
      report_error($sformatf("unknown control output: in_ready %b out_valid %b error %b zero_pivot %b",
                             in_ready, out_valid, status_error, status_zero_pivot));
    end
    if (status_error !== 1'b0) begin
      report_error("status_error high on a case of well-formed packets");
    end
    if (status_zero_pivot !== 1'b0) begin
      report_error("status_zero_pivot high on a case without zero pivots");
    end

    // input beat
    if (in_valid && in_ready === 1'b1) begin
      ip++;
      moved = 1;
    end

    // output beat
    if (out_ready && out_valid === 1'b1) begin
      moved = 1;
      if (op >= out_end) begin
        report_error($sformatf("unexpected output beat %h last %0b", out_data, out_last));
      end else begin
        word = out_words[op];
        if (out_data !== word[127:0] || out_last !== word[128]) begin
          report_error($sformatf("output beat %0d: got %h last %0b, expected %h last %0b",
                                 op, out_data, out_last, word[127:0], word[128]));
        end
        if (word[128]) begin
          results_done++;
        end
        op++;
      end
    end

    // watchdog
    idle_count = moved ? 0 : idle_count + 1;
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
    never        = 0;
    ip           = 0;
    op           = 0;
    cycle        = 0;
    idle_count   = 0;
    drain_count  = 0;
    results_done = 0;
    error_count  = 0;
    first_error  = "";

    if (!$value$plusargs("test=%s", test_name)) begin
      fatal_error("no +test=NAME given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    $display("run %s, period %0.3f ns", test_name, period_ns);

    load_case();

    scan_en   = 0;
    scan_in   = '0;
    in_valid  = 0;
    in_data   = '0;
    in_last   = 0;
    out_ready = 0;
    rst_n     = 0;

    clk = 0;
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    // reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1;
    out_ready = 1;

    // stream the case, checking each output beat as it is taken
    forever begin
      @(negedge clk);
      in_valid = ip < in_end;
      in_data  = in_words[ip][127:0];
      in_last  = in_words[ip][128];
      apply_edge();

      if (ip >= in_end && op >= out_end) begin
        drain_count++;
        if (drain_count > DRAIN_CYCLES) begin
          $display("%0d results, %0d cycles", results_done, cycle);
          finish_run();
        end
      end
    end
  end

endmodule
