// ============================================================================
// lu_reciprocal_sweep_tb.sv: reciprocal fraction sweep against integer reference
// ============================================================================

module lu_reciprocal_sweep_tb;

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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  // For x = D * 2^(e-150) with D = 2^23 + f, 1/x is 2^47/D * 2^(103-e). The
  // integer quotient and remainder of 2^47 by D give the significand and the
  // rounding, with tininess after rounding.
  function automatic logic [31:0] reference(input logic [31:0] value);
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    longint      divisor;
    longint      quotient;
    longint      remainder;
    int          biased;

    sign     = value[31];
    exponent = value[30:23];
    fraction = value[22:0];

    if (exponent == 8'hFF && fraction != 23'd0) begin
      return 32'h7FC00000;
    end
    if (exponent == 8'hFF) begin
      return {sign, 31'd0};
    end
    if (exponent == 8'h00) begin
      return {sign, 8'hFF, 23'd0};
    end

    divisor   = (longint'(1) << 23) + longint'(fraction);
    quotient  = (longint'(1) << 47) / divisor;
    remainder = (longint'(1) << 47) % divisor;
    biased    = 253 - int'(exponent);

    if (2 * remainder > divisor || (2 * remainder == divisor && quotient[0])) begin
      quotient = quotient + 1;
    end
    if (quotient == (longint'(1) << 24)) begin
      quotient = longint'(1) << 23;
      biased   = biased + 1;
    end

    if (biased <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, biased[7:0], quotient[22:0]};
  endfunction

  // ==========================================================================
  // Sweep order
  // ==========================================================================

  // Every exponent visits the fractions from its own offset in steps of the
  // stride. Offsets alternate between 0 and stride - 1, so fraction 0 and
  // the all-ones fraction are both reached at any stride.
  localparam int EXPONENT_COUNT = 11;

  logic [7:0] exponent_list [EXPONENT_COUNT] = '{
    8'd0, 8'd1, 8'd2, 8'd126, 8'd127, 8'd128, 8'd200, 8'd252, 8'd253, 8'd254, 8'd255
  };

  int     stride;
  int     exponent_index;
  longint fraction_next;
  bit     sweep_over;

  function automatic logic [31:0] sweep_operand(input int index, input longint fraction);
    logic sign;
    sign = fraction[0] ^ fraction[9] ^ fraction[17] ^ index[0];
    return {sign, exponent_list[index], fraction[22:0]};
  endfunction

  function automatic longint sweep_offset(input int index);
    return (index % 2 == 0) ? 0 : longint'(stride) - 1;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Back to back, a start is sampled on the edge that completes the previous
  // reciprocal, so two results can be pending at once.
  localparam int RING = 4;

  longint      edge_count;
  longint      due_edge   [RING];
  logic [31:0] due_result [RING];
  logic [31:0] due_value  [RING];
  int          ring_head;
  int          ring_tail;
  logic [31:0] held_result;
  bit          result_held;
  longint      errors;
  longint      issued;
  longint      completed;
  longint      abandoned;
  longint      digest;
  longint      edge_limit;
  int          latency;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic check_edge();
    int slot;
    slot = ring_head % RING;
    if (ring_head != ring_tail && due_edge[slot] == edge_count) begin
      if (done !== 1'b1) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR operand %08x: no done %0d cycles after start", due_value[slot], latency);
        end
      end else if (result !== due_result[slot]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR operand %08x: result %08x, expected %08x", due_value[slot], result, due_result[slot]);
        end
      end
      digest      = digest * 64'd1099511628211 ^ longint'(result);
      held_result = result;
      result_held = 1'b1;
      completed++;
      ring_head++;
    end else begin
      if (done !== 1'b0) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR edge %0d: done without a start %0d cycles before", edge_count, latency);
        end
      end
      if (result_held && result !== held_result) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR edge %0d: result changed to %08x between done pulses", edge_count, result);
        end
      end
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Driven on the falling edge, sampled at the next rising edge. Every 1,021st
  // operand follows a start of another operand 1 to 6 cycles earlier, which
  // must be abandoned without a done.
  longint      next_sample;
  int          abandon_gap;
  logic [31:0] value;

  always @(negedge clk) begin
    if (!reset && edge_count >= 8) begin
      check_edge();

      start   = 1'b0;
      operand = $urandom();

      if (edge_count + 1 == next_sample && !sweep_over) begin
        value = sweep_operand(exponent_index, fraction_next);
        if (abandon_gap == 0 && (issued % 1021) == 1020) begin
          abandon_gap = 1 + int'(issued % 6);
          start       = 1'b1;
          operand     = value ^ 32'h0055AA01;
          next_sample = next_sample + longint'(abandon_gap);
          abandoned++;
        end else begin
          start       = 1'b1;
          operand     = value;
          abandon_gap = 0;
          due_edge[ring_tail % RING]   = edge_count + 1 + longint'(latency);
          due_result[ring_tail % RING] = reference(value);
          due_value[ring_tail % RING]  = value;
          ring_tail++;
          issued++;
          next_sample = next_sample + longint'(latency);
          fraction_next = fraction_next + longint'(stride);
          if (fraction_next >= (longint'(1) << 23)) begin
            exponent_index++;
            if (exponent_index == EXPONENT_COUNT) begin
              sweep_over = 1'b1;
            end else begin
              fraction_next = sweep_offset(exponent_index);
            end
          end
        end
      end

      if (edge_count > edge_limit) begin
        $fatal(1, "timeout after %0d cycles", edge_count);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    latency = dut.LATENCY;
    scan_en = 1'b0;
    start   = 1'b0;
    operand = '0;
    reset   = 1'b1;

    edge_count     = 0;
    ring_head      = 0;
    ring_tail      = 0;
    result_held    = 1'b0;
    errors         = 0;
    issued         = 0;
    completed      = 0;
    abandoned      = 0;
    digest         = 64'hCBF29CE484222325;
    abandon_gap    = 0;
    exponent_index = 0;
    sweep_over     = 1'b0;

    if (!$value$plusargs("stride=%d", stride)) begin
      stride = 64;
    end
    if (stride < 1 || stride > (1 << 23)) begin
      $fatal(1, "stride %0d outside 1 to 2^23", stride);
    end
    if (latency < 1 || latency > 16) begin
      $fatal(1, "LATENCY %0d outside 1 to 16", latency);
    end
    fraction_next = sweep_offset(0);
    next_sample   = 10;
    edge_limit    = 64 + longint'(EXPONENT_COUNT) * (((longint'(1) << 23) / longint'(stride)) + 1) * (longint'(latency) + 1);

    // Reset and idle
    repeat (3) @(negedge clk);
    reset = 1'b0;

    wait (sweep_over && ring_head == ring_tail);
    repeat (latency + 3) @(negedge clk);

    if (issued != completed) begin
      errors++;
      $display("ERROR %0d results checked, %0d issued", completed, issued);
    end
    $display("lu_reciprocal_sweep_tb: stride %0d, %0d exponents, %0d results checked, %0d abandoned starts, LATENCY %0d, digest %016x, %0d errors",
             stride, EXPONENT_COUNT, completed, abandoned, latency, digest, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
