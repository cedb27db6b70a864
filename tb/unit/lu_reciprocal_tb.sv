// ============================================================================
// lu_reciprocal_tb.sv: reciprocal unit test against reference vectors
// ============================================================================

module lu_reciprocal_tb;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        start;
  logic [31:0] operand;
  logic        done;
  logic [31:0] result;

  lu_reciprocal dut (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (start),
    .operand (operand),
    .done    (done),
    .result  (result)
  );

  int latency;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Results are keyed by the edge after which done must be high. A start
  // before that edge abandons the entry, a start on it does not.
  longint      edge_count;
  logic [31:0] due_result [longint];
  int          due_vector [longint];
  longint      last_due;
  logic [31:0] held_result;
  bit          result_held;
  int          errors;
  int          completed;
  int          edge_limit = 1000;

  initial begin
    edge_count = 0;
    last_due   = 0;
    errors     = 0;
    completed  = 0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (edge_count > 0) begin
      if (due_result.exists(edge_count)) begin
        if (done !== 1'b1) begin
          errors++;
          $display("ERROR vector %0d: no done %0d cycles after start", due_vector[edge_count], latency);
        end else if (result !== due_result[edge_count]) begin
          errors++;
          $display("ERROR vector %0d: result %08x, expected %08x", due_vector[edge_count], result, due_result[edge_count]);
        end
        held_result = result;
        result_held = 1'b1;
        completed++;
        due_result.delete(edge_count);
        due_vector.delete(edge_count);
      end else begin
        if (done !== 1'b0) begin
          errors++;
          $display("ERROR edge %0d: done without a start %0d cycles before", edge_count, latency);
        end
        if (result_held && result !== held_result) begin
          errors++;
          $display("ERROR edge %0d: result changed to %08x between done pulses", edge_count, result);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [31:0] vector_operand  [$];
  logic [31:0] vector_expected [$];

  // Drive on the falling edge, sampled at the next rising edge
  task automatic issue(input int index);
    longint sample_edge;
    sample_edge = edge_count + 1;
    if (sample_edge < last_due) begin
      due_result.delete(last_due);
      due_vector.delete(last_due);
    end
    last_due                = sample_edge + longint'(latency);
    due_result[last_due]    = vector_expected[index];
    due_vector[last_due]    = index;
    start                   = 1'b1;
    operand                 = vector_operand[index];
    @(negedge clk);
    start                   = 1'b0;
    operand                 = $urandom();
  endtask

  task automatic wait_until_sample(input longint sample_edge);
    while (edge_count + 1 < sample_edge) begin
      @(negedge clk);
    end
  endtask

  initial begin
    string       vector_file;
    int          handle;
    int          fields;
    logic [31:0] value;
    logic [31:0] expected;
    int          choice;
    int          restarts;
    int          issued;

    latency = dut.LATENCY;
    scan_en = 1'b0;
    start   = 1'b0;
    operand = '0;
    reset   = 1'b1;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/reciprocal_vectors.hex";
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    fields = $fscanf(handle, "%h %h\n", value, expected);
    while (fields == 2) begin
      vector_operand.push_back(value);
      vector_expected.push_back(expected);
      fields = $fscanf(handle, "%h %h\n", value, expected);
    end
    $fclose(handle);
    if (vector_operand.size() == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
    if (latency < 1 || latency > 16) begin
      $fatal(1, "LATENCY %0d outside 1 to 16", latency);
    end
    edge_limit = (vector_operand.size() + 10) * (2 * latency + 8);

    // Reset and idle
    repeat (3) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // Every vector, mostly back to back, some after a gap or a restart
    restarts = 0;
    issued   = 0;
    foreach (vector_operand[index]) begin
      choice = $urandom_range(9);
      if (choice < 6) begin
        wait_until_sample(last_due);
      end else if (choice < 9) begin
        wait_until_sample(last_due + longint'($urandom_range(3, 1)));
      end else begin
        wait_until_sample(last_due);
        issue($urandom_range(vector_operand.size() - 1));
        repeat ($urandom_range(latency - 1, 1) - 1) @(negedge clk);
        restarts++;
      end
      issue(index);
      issued++;
    end
    repeat (latency + 3) @(negedge clk);

    // Reset abandons a reciprocal in progress
    issue(0);
    repeat (2) @(negedge clk);
    reset = 1'b1;
    due_result.delete();
    due_vector.delete();
    result_held = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    repeat (latency + 3) @(negedge clk);
    issue(1);
    issued++;
    repeat (latency + 3) @(negedge clk);

    if (due_result.size() != 0) begin
      errors++;
      $display("ERROR %0d results never completed", due_result.size());
    end
    if (completed != issued) begin
      errors++;
      $display("ERROR %0d results checked, %0d expected", completed, issued);
    end
    $display("lu_reciprocal_tb: %0d vectors, %0d results checked, %0d restarts, LATENCY %0d, %0d errors", vector_operand.size(), completed, restarts, latency, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  // Watchdog, a generous bound on cycles per vector
  always @(negedge clk) begin
    if (edge_count > longint'(edge_limit)) begin
      $fatal(1, "timeout after %0d cycles", edge_count);
    end
  end

endmodule
