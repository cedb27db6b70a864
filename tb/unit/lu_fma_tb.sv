// ============================================================================
// lu_fma_tb.sv: FMA unit testbench against reference vectors
// ============================================================================

`timescale 1ns/1ps

module lu_fma_tb;

  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY     = 6;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        in_valid;
  logic        in_negate;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [31:0] out_result;

  lu_fma dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_negate  (in_negate),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_result (out_result)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish(0);
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] words [5 * MAX_VECTORS + 1];
  int          count;
  string       path;

  function automatic logic [31:0] field(int vector, int position);
    return words[1 + 5 * vector + position];
  endfunction

  // ==========================================================================
  // Stimulus and checking
  // ==========================================================================

  // Expected pipeline contents, updated once per rising edge
  logic pipe_valid [LATENCY + 1];
  int   pipe_index [LATENCY + 1];
  int   next;
  int   checked;
  int   errors;
  int   seed;
  int   bubble_percent;

  task automatic drive_idle();
    in_valid  = 1'b0;
    in_negate = 1'($urandom);
    in_a      = $urandom;
    in_b      = $urandom;
    in_c      = $urandom;
  endtask

  // The model of the pipeline advances for the edge just passed, then the
  // outputs of that edge are checked and new inputs are driven, all at the
  // falling edge to stay clear of the DUT's sampling.
  task automatic step(input logic offer);
    @(negedge clk);
    for (int stage = LATENCY; stage >= 2; stage--) begin
      pipe_valid[stage] = reset ? 1'b0 : pipe_valid[stage - 1];
      pipe_index[stage] = pipe_index[stage - 1];
    end
    pipe_valid[1] = in_valid & ~reset;
    pipe_index[1] = next - 1;

    // The FMA has no valid output. Its chain ends at the stage before the
    // result, whose clock gate it enables.
    if (dut.valid[LATENCY - 1] !== pipe_valid[LATENCY - 1]) begin
      errors++;
      if (errors <= 10) begin
        $display("BENCH FAIL cycle %0d: valid[%0d] %b, expected %b", cycle, LATENCY - 1, dut.valid[LATENCY - 1],
                 pipe_valid[LATENCY - 1]);
      end
    end else if (pipe_valid[LATENCY]) begin
      if (out_result !== field(pipe_index[LATENCY], 4)) begin
        errors++;
        if (errors <= 10) begin
          $display("BENCH FAIL vector %0d: negate %0h a %h b %h c %h: got %h, expected %h",
                   pipe_index[LATENCY], field(pipe_index[LATENCY], 0), field(pipe_index[LATENCY], 1),
                   field(pipe_index[LATENCY], 2), field(pipe_index[LATENCY], 3), out_result,
                   field(pipe_index[LATENCY], 4));
        end
      end
      checked++;
    end

    if (offer && next < count && ($urandom % 100) >= bubble_percent) begin
      logic [31:0] negate_word;
      negate_word = field(next, 0);
      in_valid  = 1'b1;
      in_negate = negate_word[0];
      in_a      = field(next, 1);
      in_b      = field(next, 2);
      in_c      = field(next, 3);
      next++;
    end else begin
      drive_idle();
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fma_vectors.hex";
    end
    words[0] = '0;
    $readmemh(path, words);
    count = int'(words[0]);
    if (count == 0 || count > MAX_VECTORS) begin
      $display("BENCH FAIL vector file missing or malformed (count %0d)", count);
      $finish(0);
    end

    for (int stage = 0; stage <= LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_index[stage] = 0;
    end
    next    = 0;
    checked = 0;
    errors  = 0;

    // Reset with inputs offered, which must be ignored
    reset   = 1'b1;
    scan_en = 1'b0;
    drive_idle();
    bubble_percent = 0;
    in_valid = 1'b1;
    repeat (4) begin
      @(negedge clk);
    end
    in_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    step(1'b0);

    // Back to back, then with bubbles of several densities
    while (next < count / 4) begin
      step(1'b1);
    end
    bubble_percent = 30;
    while (next < count / 2) begin
      step(1'b1);
    end

    // Reset with operations in flight: they are lost and sent again
    begin
      int oldest;
      oldest = in_valid ? next - 1 : next;
      for (int stage = 1; stage < LATENCY; stage++) begin
        if (pipe_valid[stage] && pipe_index[stage] < oldest) begin
          oldest = pipe_index[stage];
        end
      end
      reset = 1'b1;
      step(1'b0);
      step(1'b0);
      reset = 1'b0;
      next = oldest;
      step(1'b0);
    end

    // Clock gates held open by the test enable
    scan_en        = 1'b1;
    bubble_percent = 50;
    while (next < (5 * count) / 8) begin
      step(1'b1);
    end
    scan_en        = 1'b0;
    bubble_percent = 80;
    while (next < (3 * count) / 4) begin
      step(1'b1);
    end
    bubble_percent = 10;
    while (next < count) begin
      step(1'b1);
    end

    // Drain
    repeat (LATENCY + 2) begin
      step(1'b0);
    end

    if (checked < count) begin
      errors++;
      $display("BENCH FAIL only %0d of %0d vectors checked", checked, count);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d vectors, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
