// ============================================================================
// lu_lane.sv: row bank datapath, issue control and FMA of one lane
// ============================================================================

module lu_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0,
  localparam int BANKS = 4 / LANES
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [8:0]            height,
  // panel load
  input  logic                  panel_start,
  input  logic                  load_valid,
  input  logic [3:0]            load_column,
  input  logic [5:0]            load_slot,
  input  logic                  load_complete,
  input  logic                  load_last,
  input  logic [BANKS*32-1:0]   load_word,
  // sequencer commands
  input  logic [3:0]            column,
  input  logic                  cmd_pass,
  input  logic [3:0]            cmd_pass_k,
  input  logic                  cmd_pass_last,
  input  logic                  cmd_scale,
  input  logic                  scale_zero,
  input  logic                  scale_prefetch,
  input  logic [7:0]            pivot_row,
  input  logic [7:0]            first_row,
  input  logic                  b_load_r,
  input  logic [31:0]           middle,
  input  logic                  mult_take,
  input  logic                  unload_read,
  input  logic [7:0]            unload_addr,
  input  logic                  unload_buffer,
  input  logic                  unload_select,
  input  logic [1:0]            unload_slot,
  // sequencer status
  output logic                  pass_ready,
  output logic                  b_loaded,
  output logic                  mult_valid,
  output logic [31:0]           mult_value,
  output logic                  scan_done,
  output logic                  scale_drained,
  output logic                  drained,
  // Read only by the schedule checker that the testbench binds in
  output logic                  update_issue,
  output logic                  update_stall,
  output logic                  pass_busy,
  output logic                  scale_enter,
  // running maximum
  output logic                  best_valid,
  output logic [31:0]           best_value,
  output logic [7:0]            best_logical,
  output logic [7:0]            best_row,
  // unload
  output logic [BANKS*32-1:0]   unload_word,
  // permutation table
  input  logic [BANKS-1:0]      u_valid,
  input  logic [BANKS*6-1:0]    u_slot,
  input  logic [BANKS*4-1:0]    u_logical,
  input  logic [BANKS*5-1:0]    u_count,
  output logic [BANKS-1:0]      u_arm,
  output logic [BANKS*4-1:0]    u_arm_k,
  output logic [BANKS*4-1:0]    u_arm_column,
  output logic [BANKS-1:0]      u_pop,
  output logic [5:0]            lookup_slot,
  output logic                  lookup_upper,
  input  logic [7:0]            lookup_logical,
  // panel RAMs
  output logic [BANKS-1:0]      panel_ce,
  output logic [BANKS-1:0]      panel_we,
  output logic [BANKS*8-1:0]    panel_addr,
  output logic [BANKS*128-1:0]  panel_wd,
  input  logic [BANKS*128-1:0]  panel_rd,
  output logic [BANKS*10-1:0]   panel_pending_valid,
  output logic [BANKS*80-1:0]   panel_pending_addr,
  // column RAMs
  output logic [BANKS-1:0]      column_ren,
  output logic [BANKS*6-1:0]    column_raddr,
  input  logic [BANKS*64-1:0]   column_rdata,
  output logic [BANKS-1:0]      column_wen,
  output logic [BANKS*6-1:0]    column_waddr,
  output logic [BANKS*64-1:0]   column_wdata,
  output logic [BANKS*64-1:0]   column_wmask,
  output logic [BANKS*10-1:0]   column_pending_valid,
  output logic [BANKS*60-1:0]   column_pending_slot
);

  // ==========================================================================
  // Operations
  // ==========================================================================

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_SCALE  = 2'd1;
  localparam logic [1:0] OP_COPY   = 2'd2;
  localparam logic [1:0] OP_RAW    = 2'd3;

  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  // One slot in flight. multiplier marks the multiplier of the next pass,
  // candidate a pivot candidate, last the bank's final operation of the pass, complete
  // the slot that fills a panel word and first the operation that loads b.
  typedef struct packed {
    logic       valid;
    logic       bank;
    logic [1:0] kind;
    logic [5:0] slot;
    logic       half;
    logic       multiplier;
    logic       candidate;
    logic       last;
    logic       complete;
    logic       first;
  } op_t;

  localparam op_t NO_OP = '0;

  // Banks of this lane take turns at the FMA when a lane serves two of them
  logic turn_phase;

  if (BANKS == 1) begin : g_one_bank
    assign turn_phase = 1'b0;
  end else begin : g_two_banks
    always_ff @(posedge clk) begin
      if (reset) begin
        turn_phase <= 1'b0;
      end else begin
        turn_phase <= !turn_phase;
      end
    end
  end

  // ==========================================================================
  // Shared pipeline state
  // ==========================================================================

  op_t         op2             [BANKS];
  logic        hold2           [BANKS];
  logic [63:0] column_read     [BANKS];
  logic [31:0] panel_slot      [BANKS][4];
  logic [31:0] b_operand       [BANKS];
  logic        b_is_r          [BANKS];
  logic        store_candidate [BANKS];
  logic        store_last      [BANKS];
  logic [31:0] store_value     [BANKS];
  logic [5:0]  store_row       [BANKS];
  logic        bank_loaded     [BANKS];
  logic        bank_ready      [BANKS];
  logic        bank_done       [BANKS];
  logic        bank_scaling     [BANKS];
  logic        bank_busy       [BANKS];
  logic        bank_issue      [BANKS];
  logic        bank_stall      [BANKS];
  logic        bank_pass       [BANKS];
  logic        tap_valid       [BANKS];
  logic [31:0] tap_value       [BANKS];
  logic        load_scan_end   [BANKS];

  op_t         t3;
  op_t         t4;
  op_t         t5;
  op_t         t6;
  op_t         t7;
  op_t         t8;
  op_t         t9;
  logic [31:0] result;
  logic [31:0] raw_hold;

  // ==========================================================================
  // Row banks
  // ==========================================================================

  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    localparam int BANK = LANE + g * LANES;

    logic [6:0] slots;
    logic [4:0] words;
    logic       turn;

    assign slots = 7'((height + 9'(3 - BANK)) >> 2);
    assign words = 5'((slots + 7'd3) >> 2);
    assign turn  = (BANKS == 1) || turn_phase == 1'(g);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic         pass_mode;
    logic         scale_mode;
    logic [6:0]   remaining;
    logic [63:0]  pending;
    logic [63:0]  lower_mask;
    logic [6:0]   lower_count;
    logic [3:0]   pass_k;
    logic [3:0]   pass_column;
    logic         pass_last;
    logic         pass_first;
    logic         start_latched;
    logic [3:0]   latched_k;
    logic         latched_last;
    logic         u_current;
    logic         armed;
    logic         arm_seen;
    logic [3:0]   scale_column;
    logic [5:0]   scale_slot;
    logic         zero;
    logic         pivot_here;
    logic [5:0]   pivot_slot;
    logic         first_here;
    logic [5:0]   first_slot;
    logic         r_wait;
    logic         prefetch_active;
    logic         prefetch_done;
    logic         prefetch_held;
    logic         prefetch_pending;
    logic [4:0]   prefetch_word;
    logic [3:0]   prefetch_current;
    logic [1:0]   prefetch_quarter;
    logic         panel_a_valid;
    logic [7:0]   panel_a_word;
    op_t          op0;
    op_t          op1;
    logic         pin_ce;
    logic         pin_we;
    logic [7:0]   pin_addr;
    logic         stage1_read;
    logic         stage1_to_b;
    logic         stage1_prefetch;
    logic [127:0] panel_a;
    logic [127:0] panel_b;
    logic [127:0] panel_word;
    logic         store_valid;
    logic [5:0]   store_slot;
    logic         store_half;
    logic         store_lower;
    logic [31:0]  store_data;
    logic         load_scan;

    // ------------------------------------------------------------------------
    // Pass issue
    // ------------------------------------------------------------------------

    logic        issue_block;
    logic        write_next;
    logic        start_pending;
    logic [3:0]  start_k;
    logic        start_last;
    logic        pass_start;
    logic        active_pass;
    logic [6:0]  active_left;
    logic [63:0] active_pending;
    logic [3:0]  active_k;
    logic        active_half;
    logic        active_last;
    logic        active_first;
    logic        use_u;
    logic [63:0] lowest;
    logic [5:0]  lowest_slot;
    logic [5:0]  op_slot;
    logic [7:0]  op_word;
    logic        need_read;
    logic        pass_issue;

    // A scale operation waiting for the reciprocal holds the read registers,
    // so nothing else may issue behind it.
    assign issue_block = r_wait && !b_load_r;
    assign write_next  = t9.valid && t9.bank == 1'(g) && t9.kind != OP_UPDATE && t9.complete;

    assign start_pending = cmd_pass || start_latched;
    assign start_k       = cmd_pass ? cmd_pass_k : latched_k;
    assign start_last    = cmd_pass ? cmd_pass_last : latched_last;
    assign pass_start    = start_pending && remaining == 7'd0 && !r_wait;

    assign active_pass    = pass_start || pass_mode;
    assign active_left    = pass_start ? lower_count + 7'(u_count[5*g +: 5]) : remaining;
    assign active_pending = pass_start ? lower_mask : pending;
    assign active_k       = pass_start ? start_k : pass_k;
    assign active_half    = pass_start ? column[0] : pass_column[0];
    assign active_last    = pass_start ? start_last : pass_last;
    assign active_first   = pass_start || pass_first;
    assign use_u          = u_valid[g] && (pass_start || u_current);

    // Lowest pending slot through a prefix OR, six levels deep. It is found
    // in both candidate masks, and the pass start only selects the result:
    // cmd_pass comes from the sequencer late in the cycle, and ahead of the
    // search it set the depth of the panel pins' clock gate enable.
    logic [63:0] lower_below;
    logic [63:0] pending_below;
    logic [63:0] lower_lowest;
    logic [63:0] pending_lowest;
    logic [5:0]  lower_slot;
    logic [5:0]  pending_slot;

    always_comb begin
      lower_below   = {lower_mask[62:0], 1'b0};
      pending_below = {pending[62:0], 1'b0};
      for (int d = 1; d < 64; d = d * 2) begin
        lower_below   = lower_below | (lower_below << d);
        pending_below = pending_below | (pending_below << d);
      end
    end

    assign lower_lowest   = lower_mask & ~lower_below;
    assign pending_lowest = pending & ~pending_below;

    always_comb begin
      lower_slot   = 6'd0;
      pending_slot = 6'd0;
      for (int s = 0; s < 64; s++) begin
        if (lower_lowest[s]) begin
          lower_slot = lower_slot | 6'(s);
        end
        if (pending_lowest[s]) begin
          pending_slot = pending_slot | 6'(s);
        end
      end
    end

    assign lowest      = pass_start ? lower_lowest : pending_lowest;
    assign lowest_slot = pass_start ? lower_slot : pending_slot;

    assign op_slot    = use_u ? u_slot[6*g +: 6] : lowest_slot;
    assign op_word    = {active_k, op_slot[5:2]};
    assign need_read  = !panel_a_valid || panel_a_word != op_word;
    assign pass_issue = active_pass && active_left != 7'd0 && turn && !write_next && !issue_block;

    // ------------------------------------------------------------------------
    // Scale issue
    // ------------------------------------------------------------------------

    logic       scale_start;
    logic       active_scale;
    logic [6:0] active_scale_left;
    logic [5:0] active_scale_slot;
    logic       active_zero;
    logic       active_pivot_here;
    logic [5:0] active_pivot_slot;
    logic       active_first_here;
    logic [5:0] active_first_slot;
    logic       is_scale;
    logic       is_raw;
    logic       b_ready;
    logic       scale_issue;
    logic [1:0] scale_kind;

    assign scale_start       = cmd_scale;
    assign active_scale      = scale_start || scale_mode;
    assign active_scale_left = scale_start ? slots : remaining;
    assign active_scale_slot = scale_start ? 6'd0 : scale_slot;
    assign active_zero       = scale_start ? scale_zero : zero;
    assign active_pivot_here = scale_start ? pivot_row[1:0] == 2'(BANK) : pivot_here;
    assign active_pivot_slot = scale_start ? pivot_row[7:2] : pivot_slot;
    assign active_first_here = scale_start ? first_row[1:0] == 2'(BANK) : first_here;
    assign active_first_slot = scale_start ? first_row[7:2] : first_slot;

    assign is_scale = lower_mask[active_scale_slot] && !(active_pivot_here && active_scale_slot == active_pivot_slot) && !active_zero;
    assign is_raw   = active_first_here && active_scale_slot == active_first_slot;
    assign b_ready  = (b_is_r[g] && !scale_start) || b_load_r;

    // A scale read waits a cycle rather than meet the prefetch writing the
    // other half of the same slot.
    assign scale_issue = active_scale && !pass_start && active_scale_left != 7'd0 && turn && !issue_block &&
                         !(prefetch_writes && prefetch_slot == active_scale_slot);
    assign scale_kind  = is_raw ? OP_RAW : (is_scale ? OP_SCALE : OP_COPY);

    // ------------------------------------------------------------------------
    // Prefetch of the next column into the free half of the column RAM
    // ------------------------------------------------------------------------

    logic [2:0] prefetch_count;
    logic       prefetch_writes;
    logic       prefetch_last;
    logic [5:0] prefetch_slot;
    logic       prefetch_issue;
    logic [3:0] prefetch_column;

    assign prefetch_column = scale_column + 4'd1;
    assign prefetch_count  = (5'(prefetch_current) + 5'd1 == words) ? 3'(slots - {prefetch_current, 2'b00}) : 3'd4;
    assign prefetch_slot   = {prefetch_current, prefetch_quarter};
    assign prefetch_writes = prefetch_held;
    assign prefetch_last   = 3'(prefetch_quarter) + 3'd1 == prefetch_count;

    // The next word is read when the current one has at most three slots
    // left, so it lands as the last of them is written.
    assign prefetch_issue = prefetch_active && prefetch_word != words && !prefetch_pending && !write_next &&
                      (!prefetch_held || prefetch_count - 3'(prefetch_quarter) <= 3'd3);

    // ------------------------------------------------------------------------
    // Issue state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (reset || panel_start) begin
        pass_mode        <= 1'b0;
        scale_mode       <= 1'b0;
        start_latched    <= 1'b0;
        pass_first       <= 1'b0;
        u_current        <= 1'b0;
        armed            <= 1'b0;
        arm_seen         <= 1'b0;
        r_wait           <= 1'b0;
        panel_a_valid    <= 1'b0;
        prefetch_active  <= 1'b0;
        prefetch_done    <= 1'b0;
        prefetch_held    <= 1'b0;
        prefetch_pending <= 1'b0;
      end else begin
        // pass start and remaining operations
        if (cmd_pass && !pass_start) begin
          start_latched <= 1'b1;
        end else if (pass_start) begin
          start_latched <= 1'b0;
        end
        if (pass_start) begin
          pass_mode  <= 1'b1;
          scale_mode <= 1'b0;
        end else if (scale_start) begin
          pass_mode  <= 1'b0;
          scale_mode <= 1'b1;
        end
        if (pass_start || pass_issue) begin
          pass_first <= pass_start && !pass_issue;
        end

        // U list of the next pass, whose head is filled a cycle after arming
        arm_seen <= u_arm[g];
        if (pass_start) begin
          u_current <= 1'b1;
          armed     <= 1'b0;
        end else if (u_arm[g]) begin
          u_current <= 1'b0;
        end else if (arm_seen) begin
          armed <= 1'b1;
        end

        // reciprocal wait
        if (b_load_r) begin
          r_wait <= 1'b0;
        end else if (scale_issue && scale_kind == OP_SCALE && !b_ready) begin
          r_wait <= 1'b1;
        end

        // read register contents
        if (pass_issue && need_read) begin
          panel_a_valid <= 1'b1;
        end else if (scale_start || unload_read) begin
          panel_a_valid <= 1'b0;
        end

        // prefetch
        if (scale_start) begin
          prefetch_active <= scale_prefetch && slots != 7'd0;
          prefetch_done   <= !(scale_prefetch && slots != 7'd0);
          prefetch_held   <= 1'b0;
        end else begin
          if (prefetch_writes && prefetch_last && 7'(prefetch_slot) + 7'd1 == slots) begin
            prefetch_active <= 1'b0;
            prefetch_done   <= 1'b1;
          end
          if (stage1_read && stage1_prefetch) begin
            prefetch_held <= 1'b1;
          end else if (prefetch_writes && prefetch_last) begin
            prefetch_held <= 1'b0;
          end
        end
        if (prefetch_issue) begin
          prefetch_pending <= 1'b1;
        end else if (stage1_read && stage1_prefetch) begin
          prefetch_pending <= 1'b0;
        end
      end
    end

    // Operations left in the current pass or scale pass
    logic remaining_clock;

    lu_clock_gate u_gate_remaining (
      .clk         (clk),
      .enable      (pass_start || pass_issue || scale_start || scale_issue || reset || panel_start),
      .test_enable (scan_en),
      .gated_clock (remaining_clock)
    );

    always_ff @(posedge remaining_clock) begin
      if (reset || panel_start) begin
        remaining <= 7'd0;
      end else if (pass_issue) begin
        remaining <= active_left - 7'd1;
      end else if (pass_start) begin
        remaining <= active_left;
      end else if (scale_issue) begin
        remaining <= active_scale_left - 7'd1;
      end else begin
        remaining <= active_scale_left;
      end
    end

    // Pass registers
    logic pass_clock;

    lu_clock_gate u_gate_pass (
      .clk         (clk),
      .enable      (pass_start || pass_issue || cmd_pass),
      .test_enable (scan_en),
      .gated_clock (pass_clock)
    );

    always_ff @(posedge pass_clock) begin
      if (cmd_pass) begin
        latched_k    <= cmd_pass_k;
        latched_last <= cmd_pass_last;
      end
      if (pass_start) begin
        pass_k      <= start_k;
        pass_column <= column;
        pass_last   <= start_last;
      end
      if (pass_issue && !use_u) begin
        pending <= active_pending & ~lowest;
      end else if (pass_start) begin
        pending <= active_pending;
      end
      if (pass_issue && need_read) begin
        panel_a_word <= op_word;
      end
    end

    // Rows of logical index at or above the next pivot step
    logic lower_clock;

    lu_clock_gate u_gate_lower (
      .clk         (clk),
      .enable      (panel_start || scale_start),
      .test_enable (scan_en),
      .gated_clock (lower_clock)
    );

    always_ff @(posedge lower_clock) begin
      if (panel_start) begin
        for (int s = 0; s < 64; s++) begin
          lower_mask[s] <= 7'(s) < slots;
        end
        lower_count <= slots;
      end else if (active_pivot_here) begin
        lower_mask[active_pivot_slot] <= 1'b0;
        lower_count                   <= lower_count - 7'd1;
      end
    end

    // Scale pass registers
    logic scale_clock;

    lu_clock_gate u_gate_scale (
      .clk         (clk),
      .enable      (scale_start || scale_issue),
      .test_enable (scan_en),
      .gated_clock (scale_clock)
    );

    always_ff @(posedge scale_clock) begin
      if (scale_start) begin
        scale_column <= column;
        zero         <= scale_zero;
        pivot_here   <= active_pivot_here;
        pivot_slot   <= active_pivot_slot;
        first_here   <= active_first_here;
        first_slot   <= active_first_slot;
      end
      scale_slot <= scale_issue ? active_scale_slot + 6'd1 : 6'd0;
    end

    // Prefetch position
    logic prefetch_clock;

    lu_clock_gate u_gate_prefetch (
      .clk         (clk),
      .enable      (scale_start || prefetch_issue || prefetch_writes || (stage1_read && stage1_prefetch)),
      .test_enable (scan_en),
      .gated_clock (prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
      if (scale_start) begin
        prefetch_word <= 5'd0;
      end else if (prefetch_issue) begin
        prefetch_word <= prefetch_word + 5'd1;
      end
      if (stage1_read && stage1_prefetch) begin
        prefetch_current <= 4'(prefetch_word - 5'd1);
        prefetch_quarter <= 2'd0;
      end else if (prefetch_writes) begin
        prefetch_quarter <= prefetch_quarter + 2'd1;
      end
    end

    // ------------------------------------------------------------------------
    // Permutation table requests
    // ------------------------------------------------------------------------

    // The list of the next pass is armed once the current pass has used its
    // U rows, or at the scale pass for the first pass of the next column.
    logic       arm_now;
    logic [3:0] arm_k;
    logic [3:0] arm_column;
    logic       arm_clock;

    assign arm_now    = (scale_start && scale_prefetch) ||
                        (pass_mode && !pass_start && !pass_last && u_current && !u_valid[g] && !u_arm[g]);
    assign arm_k      = scale_start ? 4'd0 : pass_k + 4'd1;
    assign arm_column = scale_start ? column + 4'd1 : pass_column;

    always_ff @(posedge clk) begin
      if (reset || panel_start) begin
        u_arm[g] <= 1'b0;
      end else begin
        u_arm[g] <= arm_now;
      end
    end

    lu_clock_gate u_gate_arm (
      .clk         (clk),
      .enable      (arm_now),
      .test_enable (scan_en),
      .gated_clock (arm_clock)
    );

    logic [3:0] arm_k_reg;
    logic [3:0] arm_column_reg;

    always_ff @(posedge arm_clock) begin
      arm_k_reg      <= arm_k;
      arm_column_reg <= arm_column;
    end

    assign u_arm_k[4*g +: 4]      = arm_k_reg;
    assign u_arm_column[4*g +: 4] = arm_column_reg;

    assign u_pop[g] = pass_issue && use_u;

    // ------------------------------------------------------------------------
    // Stage 0: RAM inputs
    // ------------------------------------------------------------------------

    op_t op0_next;

    always_comb begin
      op0_next = NO_OP;
      if (pass_issue) begin
        op0_next.valid      = 1'b1;
        op0_next.kind       = OP_UPDATE;
        op0_next.slot       = op_slot;
        op0_next.half       = active_half;
        op0_next.multiplier = use_u && 5'(u_logical[4*g +: 4]) == 5'(active_k) + 5'd1;
        op0_next.candidate  = active_last;
        op0_next.last       = active_left == 7'd1;
        op0_next.first      = active_first;
      end else if (scale_issue) begin
        op0_next.valid    = 1'b1;
        op0_next.kind     = scale_kind;
        op0_next.slot     = active_scale_slot;
        op0_next.half     = scale_start ? column[0] : scale_column[0];
        op0_next.last     = 7'(active_scale_slot) + 7'd1 == slots;
        op0_next.complete = active_scale_slot[1:0] == 2'd3 || 7'(active_scale_slot) + 7'd1 == slots;
      end
      op0_next.bank = 1'(g);
    end

    logic load_write;
    logic pass_read;
    logic pin_any;
    logic pin_clock;

    assign load_write = load_valid && load_complete;
    assign pass_read  = pass_issue && need_read;
    assign pin_any    = load_write || write_next || unload_read || pass_read || prefetch_issue;

    always_ff @(posedge clk) begin
      if (reset) begin
        op0    <= NO_OP;
        op1    <= NO_OP;
        pin_ce <= 1'b0;
      end else begin
        op0    <= op0_next;
        op1    <= op0;
        pin_ce <= pin_any;
      end
    end

    lu_clock_gate u_gate_panel_pins (
      .clk         (clk),
      .enable      (pin_any),
      .test_enable (scan_en),
      .gated_clock (pin_clock)
    );

    always_ff @(posedge pin_clock) begin
      pin_we <= load_write || write_next;
      if (load_write) begin
        pin_addr <= {load_column, load_slot[5:2]};
      end else if (write_next) begin
        pin_addr <= {scale_column, t9.slot[5:2]};
      end else if (unload_read) begin
        pin_addr <= unload_addr;
      end else if (pass_read) begin
        pin_addr <= op_word;
      end else begin
        pin_addr <= {prefetch_column, prefetch_word[3:0]};
      end
    end

    // Stage 1 flags of a panel read
    logic unload_read_d;
    logic unload_buffer_d;
    logic prefetch_read_d;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage1_read     <= 1'b0;
        stage1_to_b     <= 1'b0;
        stage1_prefetch <= 1'b0;
      end else begin
        stage1_read     <= pin_ce && !pin_we;
        stage1_to_b     <= unload_read_d && unload_buffer_d;
        stage1_prefetch <= prefetch_read_d;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        unload_read_d   <= 1'b0;
        unload_buffer_d <= 1'b0;
        prefetch_read_d <= 1'b0;
      end else begin
        unload_read_d   <= unload_read;
        unload_buffer_d <= unload_buffer;
        prefetch_read_d <= prefetch_issue;
      end
    end

    // ------------------------------------------------------------------------
    // Stage 1 to 2: read registers
    // ------------------------------------------------------------------------

    logic panel_a_clock;
    logic panel_b_clock;
    logic column_word_clock;

    lu_clock_gate u_gate_panel_a (
      .clk         (clk),
      .enable      (stage1_read && !stage1_to_b),
      .test_enable (scan_en),
      .gated_clock (panel_a_clock)
    );

    always_ff @(posedge panel_a_clock) begin
      panel_a <= panel_rd[128*g +: 128];
    end

    lu_clock_gate u_gate_panel_b (
      .clk         (clk),
      .enable      (stage1_read && stage1_to_b),
      .test_enable (scan_en),
      .gated_clock (panel_b_clock)
    );

    always_ff @(posedge panel_b_clock) begin
      panel_b <= panel_rd[128*g +: 128];
    end

    lu_clock_gate u_gate_column_word (
      .clk         (clk),
      .enable      (op1.valid),
      .test_enable (scan_en),
      .gated_clock (column_word_clock)
    );

    logic [63:0] column_word;

    always_ff @(posedge column_word_clock) begin
      column_word <= column_rdata[64*g +: 64];
    end

    assign column_read[g] = column_word;

    for (genvar q = 0; q < 4; q++) begin : g_panel_slot
      assign panel_slot[g][q] = panel_a[32*q +: 32];
    end

    // Stage 2 waits for the reciprocal when it holds a scale operation
    assign hold2[g] = op2[g].valid && op2[g].kind == OP_SCALE &&
                      (!b_is_r[g] || (BANKS == 2 && turn_phase == 1'(g)));

    always_ff @(posedge clk) begin
      if (reset) begin
        op2[g] <= NO_OP;
      end else if (!hold2[g]) begin
        op2[g] <= op1;
      end
    end

    // ------------------------------------------------------------------------
    // Broadcast operand b
    // ------------------------------------------------------------------------

    logic b_clock;
    logic b_take_m;

    assign b_take_m = op1.valid && op1.kind == OP_UPDATE && op1.first;

    lu_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (b_take_m || b_load_r),
      .test_enable (scan_en),
      .gated_clock (b_clock)
    );

    logic [31:0] b_reg;

    always_ff @(posedge b_clock) begin
      b_reg <= middle;
    end

    assign b_operand[g] = b_reg;

    always_ff @(posedge clk) begin
      if (reset || panel_start) begin
        b_is_r[g]      <= 1'b0;
        bank_loaded[g] <= 1'b0;
      end else begin
        if (b_load_r) begin
          b_is_r[g] <= 1'b1;
        end else if (scale_start || b_take_m) begin
          b_is_r[g] <= 1'b0;
        end
        if (b_take_m || (pass_start && active_left == 7'd0)) begin
          bank_loaded[g] <= 1'b1;
        end else if (cmd_pass) begin
          bank_loaded[g] <= 1'b0;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Column RAM writes
    // ------------------------------------------------------------------------

    logic store_load;
    logic store_update;
    logic store_any;
    logic store_clock;

    assign store_load   = load_valid && load_column == 4'd0;
    assign store_update = t9.valid && t9.bank == 1'(g) && t9.kind == OP_UPDATE;
    assign store_any    = store_load || store_update || prefetch_writes;

    always_ff @(posedge clk) begin
      if (reset) begin
        store_valid   <= 1'b0;
        load_scan     <= 1'b0;
        store_last[g] <= 1'b0;
      end else begin
        store_valid   <= store_any;
        store_last[g] <= load_valid && load_last;
        load_scan     <= store_load && {1'b0, load_slot, 2'(BANK)} < height;
      end
    end

    lu_clock_gate u_gate_store (
      .clk         (clk),
      .enable      (store_any),
      .test_enable (scan_en),
      .gated_clock (store_clock)
    );

    always_ff @(posedge store_clock) begin
      if (store_load) begin
        store_slot  <= load_slot;
        store_half  <= 1'b0;
        store_lower <= 1'b1;
        store_data  <= load_word[32*g +: 32];
      end else if (store_update) begin
        store_slot  <= t9.slot;
        store_half  <= t9.half;
        store_lower <= !t9.half;
        store_data  <= result;
      end else begin
        store_slot  <= prefetch_slot;
        store_half  <= prefetch_column[0];
        store_lower <= !prefetch_column[0];
        store_data  <= panel_slot[g][prefetch_quarter];
      end
    end

    assign store_candidate[g] = load_scan;
    assign store_value[g]     = store_data;
    assign store_row[g]       = store_slot;

    // ------------------------------------------------------------------------
    // Panel write data
    // ------------------------------------------------------------------------

    logic scale_result;

    assign scale_result = t9.valid && t9.bank == 1'(g) && t9.kind != OP_UPDATE;

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic        quarter_load;
      logic        quarter_result;
      logic        quarter_clear;
      logic        quarter_clock;
      logic [31:0] quarter;

      assign quarter_load   = load_valid && load_slot[1:0] == 2'(q);
      assign quarter_result = scale_result && t9.slot[1:0] == 2'(q);

      // Quarters past the bank's last slot are written as +0
      if (q == 0) begin : g_first
        assign quarter_clear = 1'b0;
      end else begin : g_later
        assign quarter_clear = scale_result && t9.last && t9.slot[1:0] < 2'(q);
      end

      lu_clock_gate u_gate_quarter (
        .clk         (clk),
        .enable      (quarter_load || quarter_result || quarter_clear),
        .test_enable (scan_en),
        .gated_clock (quarter_clock)
      );

      always_ff @(posedge quarter_clock) begin
        if (quarter_load) begin
          quarter <= load_word[32*g +: 32];
        end else if (quarter_clear) begin
          quarter <= 32'd0;
        end else begin
          quarter <= t9.kind == OP_RAW ? raw_hold : result;
        end
      end

      assign panel_word[32*q +: 32] = quarter;
    end

    // ------------------------------------------------------------------------
    // Multiplier of the next column, taken from the prefetch
    // ------------------------------------------------------------------------

    assign tap_valid[g] = prefetch_writes && first_here && prefetch_slot == first_slot;
    assign tap_value[g] = panel_slot[g][prefetch_quarter];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    logic next_first_pass;
    logic next_last_pass;
    logic scale_in_flight;

    assign next_first_pass = scale_mode;
    assign next_last_pass  = scale_mode ? scale_column == 4'd0 : 5'(pass_k) + 5'd2 == 5'(pass_column);
    // With two banks per lane a bank on its turn may still have two
    // operations left, so the bank that finished first gets the next pass
    // without losing its turn.
    assign bank_ready[g]   = remaining <= ((BANKS == 2 && turn) ? 7'd2 : 7'd1) && armed && !start_latched &&
                             (!next_first_pass || prefetch_done) && (!next_last_pass || !bank_scaling[g]);

    assign scale_in_flight = (op0.valid && op0.kind != OP_UPDATE) || (op1.valid && op1.kind != OP_UPDATE) ||
                             (op2[g].valid && op2[g].kind != OP_UPDATE) ||
                             (pin_ce && pin_we) || (scale_mode && remaining != 7'd0);

    assign bank_stall[g] = active_pass && active_left != 7'd0 && turn && write_next && !issue_block;

    always_ff @(posedge clk) begin
      if (reset || panel_start) begin
        bank_done[g]   <= 1'b0;
        bank_scaling[g] <= 1'b0;
      end else begin
        if ((t9.valid && t9.bank == 1'(g) && t9.candidate && t9.last) ||
            (pass_start && start_last && active_left == 7'd0) || (load_scan_end[g])) begin
          bank_done[g] <= 1'b1;
        end else if (cmd_pass && cmd_pass_last) begin
          bank_done[g] <= 1'b0;
        end
        bank_scaling[g] <= scale_in_flight || scale_start ||
                          (t3.valid && t3.bank == 1'(g) && t3.kind != OP_UPDATE) ||
                          (t4.valid && t4.bank == 1'(g) && t4.kind != OP_UPDATE) ||
                          (t5.valid && t5.bank == 1'(g) && t5.kind != OP_UPDATE) ||
                          (t6.valid && t6.bank == 1'(g) && t6.kind != OP_UPDATE) ||
                          (t7.valid && t7.bank == 1'(g) && t7.kind != OP_UPDATE) ||
                          (t8.valid && t8.bank == 1'(g) && t8.kind != OP_UPDATE) ||
                          scale_result;
      end
    end

    assign bank_busy[g]  = op0.valid || op1.valid || op2[g].valid || store_valid;
    assign bank_pass[g]  = pass_mode && remaining != 7'd0;
    assign bank_issue[g] = op0.valid && op0.kind == OP_UPDATE;

    // ------------------------------------------------------------------------
    // RAM pins
    // ------------------------------------------------------------------------

    assign panel_ce[g]            = pin_ce;
    assign panel_we[g]            = pin_we;
    assign panel_addr[8*g +: 8]   = pin_addr;
    assign panel_wd[128*g +: 128] = panel_word;

    assign column_ren[g]            = op0.valid;
    assign column_raddr[6*g +: 6]   = op0.slot;
    assign column_wen[g]            = store_valid;
    assign column_waddr[6*g +: 6]   = store_slot;
    assign column_wdata[64*g +: 64] = {store_data, store_data};
    assign column_wmask[64*g +: 64] = {{32{store_half}}, {32{store_lower}}};

    assign unload_word[32*g +: 32] = unload_select ? panel_b[32*unload_slot +: 32] : panel_a[32*unload_slot +: 32];

    // Writes still to come, for the RAM wrapper checks
    op_t flight [10];

    assign flight[0] = op0;
    assign flight[1] = op1;
    assign flight[2] = op2[g];
    assign flight[3] = t3;
    assign flight[4] = t4;
    assign flight[5] = t5;
    assign flight[6] = t6;
    assign flight[7] = t7;
    assign flight[8] = t8;
    assign flight[9] = t9;

    for (genvar i = 0; i < 10; i++) begin : g_flight
      assign panel_pending_valid[10*g + i]      = flight[i].valid && flight[i].bank == 1'(g) &&
                                                  flight[i].kind != OP_UPDATE;
      assign panel_pending_addr[80*g + 8*i +: 8] = {scale_column, flight[i].slot[5:2]};
    end

    for (genvar i = 1; i < 10; i++) begin : g_column_flight
      assign column_pending_valid[10*g + i - 1]      = flight[i].valid && flight[i].bank == 1'(g) &&
                                                       flight[i].kind == OP_UPDATE;
      assign column_pending_slot[60*g + 6*(i-1) +: 6] = flight[i].slot;
    end

    assign column_pending_valid[10*g + 9]      = store_valid;
    assign column_pending_slot[60*g + 54 +: 6] = store_slot;
  end

  // ==========================================================================
  // Stage 2 to 3: operands
  // ==========================================================================

  logic        sel;
  op_t         op_sel;
  logic        go;
  logic [31:0] x_value;
  logic [31:0] l_value;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        operand_negate;
  logic        operand_clock;
  logic        hold_clock;

  assign sel    = (BANKS == 2) && op2[BANKS-1].valid && !hold2[BANKS-1];
  assign op_sel = op2[sel];
  assign go     = op_sel.valid && !hold2[sel];

  assign x_value = op_sel.half ? column_read[sel][63:32] : column_read[sel][31:0];
  assign l_value = panel_slot[sel][op_sel.slot[1:0]];

  lu_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    case (op_sel.kind)
      OP_UPDATE: begin
        operand_a      <= l_value;
        operand_b      <= b_operand[sel];
        operand_c      <= x_value;
        operand_negate <= 1'b1;
      end
      OP_SCALE: begin
        operand_a      <= x_value;
        operand_b      <= b_operand[sel];
        operand_c      <= MINUS_ZERO;
        operand_negate <= 1'b0;
      end
      default: begin
        operand_a      <= MINUS_ZERO;
        operand_b      <= 32'd0;
        operand_c      <= x_value;
        operand_negate <= 1'b0;
      end
    endcase
  end

  // The row that holds logical row 0 is copied bit for bit around the FMA,
  // which would turn a NaN payload into the canonical NaN.
  lu_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (go && op_sel.kind == OP_RAW),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    raw_hold <= x_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t3 <= NO_OP;
      t4 <= NO_OP;
      t5 <= NO_OP;
      t6 <= NO_OP;
      t7 <= NO_OP;
      t8 <= NO_OP;
      t9 <= NO_OP;
    end else begin
      t3 <= go ? op_sel : NO_OP;
      t4 <= t3;
      t5 <= t4;
      t6 <= t5;
      t7 <= t6;
      t8 <= t7;
      t9 <= t8;
    end
  end

  lu_fma u_fma (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (t3.valid),
    .in_negate  (operand_negate),
    .in_a       (operand_a),
    .in_b       (operand_b),
    .in_c       (operand_c),
    .out_result (result)
  );

  // ==========================================================================
  // Multiplier of the next pass
  // ==========================================================================

  logic        mult_set;
  logic [31:0] mult_next;
  logic        mult_clock;

  always_comb begin
    mult_set  = t9.valid && t9.kind == OP_UPDATE && t9.multiplier;
    mult_next = result;
    for (int b = 0; b < BANKS; b++) begin
      if (tap_valid[b]) begin
        mult_set  = 1'b1;
        mult_next = tap_value[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || panel_start) begin
      mult_valid <= 1'b0;
    end else if (mult_set) begin
      mult_valid <= 1'b1;
    end else if (mult_take) begin
      mult_valid <= 1'b0;
    end
  end

  lu_clock_gate u_gate_mult (
    .clk         (clk),
    .enable      (mult_set),
    .test_enable (scan_en),
    .gated_clock (mult_clock)
  );

  always_ff @(posedge mult_clock) begin
    mult_value <= mult_next;
  end

  // ==========================================================================
  // Pivot scan
  // ==========================================================================

  logic        candidate_valid;
  logic [31:0] candidate_value;
  logic [7:0]  candidate_logical;
  logic [7:0]  candidate_row;
  logic [1:0]  bank_of_t9;

  assign bank_of_t9 = 2'(LANE) + (t9.bank ? 2'(LANES) : 2'd0);
  // The table answers a cycle later and the answer is registered here, so
  // the lookup starts two stages ahead of the FMA result.
  logic [7:0] logical_t9;

  assign lookup_slot  = t7.slot;
  assign lookup_upper = t7.bank;

  always_ff @(posedge clk) begin
    logical_t9 <= lookup_logical;
  end

  if (BANKS == 1) begin : g_scan_one
    // Column 0 is scanned as it is loaded, from the column RAM write register
    assign load_scan_end[0] = store_last[0];

    always_comb begin
      if (store_candidate[0]) begin
        candidate_valid   = 1'b1;
        candidate_value   = store_value[0];
        candidate_logical = {store_row[0], 2'(LANE)};
        candidate_row     = {store_row[0], 2'(LANE)};
      end else begin
        candidate_valid   = t9.valid && t9.candidate;
        candidate_value   = result;
        candidate_logical = logical_t9;
        candidate_row     = {t9.slot, bank_of_t9};
      end
    end
  end else begin : g_scan_two
    // Both banks load at once, so their candidates meet in a register first
    logic        pair_valid;
    logic [31:0] pair_value;
    logic [7:0]  pair_row;
    logic        pair_last;
    logic        upper_wins;
    logic [7:0]  lower_row;
    logic [7:0]  upper_row;
    logic        pair_clock;

    assign lower_row = {store_row[0], 2'(LANE)};
    assign upper_row = {store_row[1], 2'(LANE + LANES)};
    assign upper_wins = store_candidate[1] && (!store_candidate[0] ||
                        ({store_value[1][30:0], ~upper_row} > {store_value[0][30:0], ~lower_row}));

    // A panel start clears the pair, as the scan and the column's done
    // state are cleared in that cycle: a candidate or last beat held in the
    // load registers then belongs to the panel before, even a dropped one.
    always_ff @(posedge clk) begin
      if (reset || panel_start) begin
        pair_valid <= 1'b0;
        pair_last  <= 1'b0;
      end else begin
        pair_valid <= store_candidate[0] || store_candidate[1];
        pair_last  <= store_last[0];
      end
    end

    lu_clock_gate u_gate_pair (
      .clk         (clk),
      .enable      (store_candidate[0] || store_candidate[1]),
      .test_enable (scan_en),
      .gated_clock (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      pair_value <= upper_wins ? store_value[1] : store_value[0];
      pair_row   <= upper_wins ? upper_row : lower_row;
    end

    assign load_scan_end[0] = pair_last;
    assign load_scan_end[1] = pair_last;

    always_comb begin
      if (pair_valid) begin
        candidate_valid   = 1'b1;
        candidate_value   = pair_value;
        candidate_logical = pair_row;
        candidate_row     = pair_row;
      end else begin
        candidate_valid   = t9.valid && t9.candidate;
        candidate_value   = result;
        candidate_logical = logical_t9;
        candidate_row     = {t9.slot, bank_of_t9};
      end
    end
  end

  lu_pivot_scan u_scan (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .clear             (panel_start || (cmd_pass && cmd_pass_last)),
    .candidate_valid   (candidate_valid),
    .candidate_value   (candidate_value),
    .candidate_logical (candidate_logical),
    .candidate_row     (candidate_row),
    .best_valid        (best_valid),
    .best_value        (best_value),
    .best_logical      (best_logical),
    .best_row          (best_row)
  );

  // ==========================================================================
  // Lane status
  // ==========================================================================

  // Flags that the command seen in this cycle makes stale are masked here,
  // so the sequencer never acts on the previous pass's state.
  always_comb begin
    pass_ready    = !cmd_pass && !cmd_scale;
    b_loaded      = !cmd_pass;
    scan_done     = !(cmd_pass && cmd_pass_last);
    scale_drained = !cmd_scale;
    drained       = !(t3.valid || t4.valid || t5.valid || t6.valid || t7.valid || t8.valid || t9.valid);
    update_issue  = 1'b0;
    update_stall  = 1'b0;
    pass_busy     = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      pass_ready    = pass_ready && bank_ready[b];
      b_loaded      = b_loaded && bank_loaded[b];
      scan_done     = scan_done && bank_done[b];
      scale_drained = scale_drained && !bank_scaling[b];
      drained       = drained && !bank_busy[b];
      update_issue  = update_issue || bank_issue[b];
      update_stall  = update_stall || bank_stall[b];
      pass_busy     = pass_busy || bank_pass[b];
    end
  end

  assign scale_enter = t3.valid && t3.kind == OP_SCALE;

endmodule
