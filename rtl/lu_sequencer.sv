// ============================================================================
// lu_sequencer.sv: column passes, pivot step, broadcast and unload
// ============================================================================

module lu_sequencer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [8:0]           height,
  input  logic [4:0]           width,
  // ingress events
  input  logic                 panel_start,
  input  logic                 panel_loaded,
  input  logic                 panel_drop,
  // lane status
  input  logic [LANES-1:0]     lane_pass_ready,
  input  logic [LANES-1:0]     lane_b_loaded,
  input  logic [LANES-1:0]     lane_mult_valid,
  input  logic [LANES*32-1:0]  lane_mult_value,
  input  logic [LANES-1:0]     lane_scan_done,
  input  logic [LANES-1:0]     lane_scale_drained,
  input  logic [LANES-1:0]     lane_drained,
  // Read only by the schedule checker that the testbench binds in
  input  logic [LANES-1:0]     lane_update_issue,
  input  logic [LANES-1:0]     lane_update_stall,
  input  logic [LANES-1:0]     lane_pass_busy,
  input  logic [LANES-1:0]     lane_scale_enter,
  output logic [LANES-1:0]     mult_take,
  // lane commands
  output logic [3:0]           column,
  output logic                 cmd_pass,
  output logic [3:0]           cmd_pass_k,
  output logic                 cmd_pass_last,
  output logic                 cmd_scale,
  output logic                 scale_zero,
  output logic                 scale_prefetch,
  output logic [7:0]           pivot_row,
  output logic [7:0]           first_row,
  output logic                 b_load_r,
  output logic [31:0]          middle,
  // pivot reduction and exchange
  output logic                 reduce_start,
  input  logic                 reduce_done,
  input  logic                 pivot_nonfinite,
  input  logic [7:0]           pivot_logical,
  input  logic [7:0]           pivot_found_row,
  input  logic                 pivot_zero,
  output logic                 swap,
  output logic [7:0]           swap_row,
  output logic [7:0]           swap_logical,
  input  logic [7:0]           row_of_column,
  input  logic [7:0]           row_of_first,
  // reciprocal
  output logic                 recip_start,
  input  logic                 recip_done,
  input  logic [31:0]          recip_result,
  // unload
  output logic                 unload_read,
  output logic [7:0]           unload_addr,
  output logic                 unload_buffer,
  output logic                 unload_select,
  output logic [1:0]           unload_slot,
  output logic                 beat_valid,
  output logic [1:0]           beat_kind,
  input  logic                 beat_ready,
  output logic [31:0]          flags
);

  // Shortest spacing of two update passes of a column that needs no drain
  // of the lane pipelines in between (row order drifts by at most a few
  // issues from pass to pass).
  localparam int MIN_PASS = (LANES == 4) ? 16 : 28;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    UPDATE,
    SCAN,
    REDUCE,
    SCALE,
    UNLOAD
  } phase_t;

  typedef enum logic [1:0] {
    EMPTY,
    MULTIPLIER,
    USED,
    RECIPROCAL
  } middle_t;

  localparam logic [1:0] BEAT_HEADER   = 2'd0;
  localparam logic [1:0] BEAT_DATA     = 2'd1;
  localparam logic [1:0] BEAT_TRAILER0 = 2'd2;
  localparam logic [1:0] BEAT_TRAILER1 = 2'd3;

  phase_t  phase;
  middle_t middle_state;

  logic [3:0] next_k;
  logic       pass_go;
  logic       pass_allowed;
  logic       short_ok;
  logic [4:0] pass_timer;
  logic       last_column;
  logic [3:0] column_next;

  assign last_column = 5'(column) + 5'd1 == width;
  assign column_next = column + 4'd1;

  // ==========================================================================
  // Pass start
  // ==========================================================================

  // A pass starts once every lane can take it, the multiplier waits in the
  // middle register and, on short panels, the previous pass has drained.
  assign short_ok     = pass_timer >= 5'(MIN_PASS) || &lane_drained;
  assign pass_allowed = &lane_pass_ready && middle_state == MULTIPLIER;
  assign pass_go      = pass_allowed &&
                        ((phase == SCALE && !last_column) || (phase == UPDATE && short_ok));

  assign reduce_start = phase == SCAN && &lane_scan_done;

  logic timer_clock;

  lu_clock_gate u_gate_timer (
    .clk         (clk),
    .enable      (pass_go || pass_timer != 5'd31 || reset),
    .test_enable (scan_en),
    .gated_clock (timer_clock)
  );

  always_ff @(posedge timer_clock) begin
    if (reset || pass_go) begin
      pass_timer <= 5'd0;
    end else begin
      pass_timer <= pass_timer + 5'd1;
    end
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  logic unload_done;
  logic unload_begin;
  logic pivot_step;

  assign unload_begin = phase == SCALE && last_column && &lane_scale_drained;
  assign pivot_step   = phase == REDUCE && reduce_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else if (panel_start) begin
      phase <= LOAD;
    end else begin
      case (phase)
        LOAD: begin
          if (panel_drop) begin
            phase <= IDLE;
          end else if (panel_loaded) begin
            phase <= SCAN;
          end
        end
        UPDATE: begin
          if (pass_go && 5'(next_k) + 5'd1 == 5'(column)) begin
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (reduce_start) begin
            phase <= REDUCE;
          end
        end
        REDUCE: begin
          if (reduce_done) begin
            phase <= SCALE;
          end
        end
        SCALE: begin
          if (pass_go) begin
            phase <= column == 4'd0 ? SCAN : UPDATE;
          end else if (unload_begin) begin
            phase <= UNLOAD;
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            phase <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Lane commands
  // ==========================================================================

  logic [7:0] step_row;
  logic       command_clock;
  logic       scale_clock;

  assign step_row = pivot_zero ? row_of_column : pivot_found_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_pass  <= 1'b0;
      cmd_scale <= 1'b0;
    end else begin
      cmd_pass  <= pass_go;
      cmd_scale <= pivot_step;
    end
  end

  lu_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (panel_start || pass_go || reset),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (reset || panel_start) begin
      column        <= 4'd0;
      next_k        <= 4'd0;
      cmd_pass_k    <= 4'd0;
      cmd_pass_last <= 1'b0;
    end else if (phase == SCALE) begin
      column        <= column_next;
      next_k        <= 4'd1;
      cmd_pass_k    <= 4'd0;
      cmd_pass_last <= column == 4'd0;
    end else begin
      next_k        <= next_k + 4'd1;
      cmd_pass_k    <= next_k;
      cmd_pass_last <= 5'(next_k) + 5'd1 == 5'(column);
    end
  end

  lu_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (pivot_step),
    .test_enable (scan_en),
    .gated_clock (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_zero     <= pivot_zero;
    scale_prefetch <= !last_column;
    pivot_row      <= step_row;
    first_row      <= column == 4'd0 ? step_row : row_of_first;
  end

  // ==========================================================================
  // Pivot exchange, reciprocal and flags
  // ==========================================================================

  logic [15:0] zero_flags;
  logic [15:0] nonfinite_flags;
  logic        flags_clock;

  assign swap         = pivot_step && !pivot_zero;
  assign swap_row     = pivot_found_row;
  assign swap_logical = pivot_logical;
  assign recip_start  = pivot_step && !pivot_zero;

  lu_clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (pivot_step || panel_start || reset),
    .test_enable (scan_en),
    .gated_clock (flags_clock)
  );

  always_ff @(posedge flags_clock) begin
    if (reset || panel_start) begin
      zero_flags      <= '0;
      nonfinite_flags <= '0;
    end else begin
      zero_flags[column]      <= pivot_zero;
      nonfinite_flags[column] <= pivot_nonfinite;
    end
  end

  assign flags = {nonfinite_flags, zero_flags};

  // ==========================================================================
  // Middle broadcast register
  // ==========================================================================

  // The reciprocal has priority, so a multiplier fetched early for the next
  // column waits in its lane until the reciprocal has reached every lane.
  logic        r_pending;
  logic        r_ready;
  logic        take_r;
  logic        take_m;
  logic [31:0] mult_selected;
  logic        middle_clock;

  assign take_r = middle_state == EMPTY && (r_ready || recip_done);
  assign take_m = middle_state == EMPTY && !take_r && !r_pending && |lane_mult_valid;

  always_comb begin
    mult_selected = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_mult_valid[l]) begin
        mult_selected = mult_selected | lane_mult_value[32*l +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || panel_start) begin
      middle_state <= EMPTY;
      r_pending    <= 1'b0;
      r_ready      <= 1'b0;
      b_load_r     <= 1'b0;
      mult_take    <= '0;
    end else begin
      b_load_r  <= take_r;
      mult_take <= take_m ? lane_mult_valid : '0;
      if (recip_start) begin
        r_pending <= 1'b1;
      end else if (take_r) begin
        r_pending <= 1'b0;
      end
      if (take_r) begin
        r_ready <= 1'b0;
      end else if (recip_done) begin
        r_ready <= 1'b1;
      end
      case (middle_state)
        EMPTY: begin
          if (take_r) begin
            middle_state <= RECIPROCAL;
          end else if (take_m) begin
            middle_state <= MULTIPLIER;
          end
        end
        MULTIPLIER: begin
          if (pass_go) begin
            middle_state <= USED;
          end
        end
        USED: begin
          if (&lane_b_loaded) begin
            middle_state <= EMPTY;
          end
        end
        default: begin
          middle_state <= EMPTY;
        end
      endcase
    end
  end

  lu_clock_gate u_gate_middle (
    .clk         (clk),
    .enable      (take_r || take_m),
    .test_enable (scan_en),
    .gated_clock (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle <= take_r ? recip_result : mult_selected;
  end

  // ==========================================================================
  // Unload
  // ==========================================================================

  // Panel words alternate between the two read registers of every lane, and
  // a word is read as soon as its register is free, three cycles ahead of use.
  // A register is free in the cycle that takes its last beat, because the
  // next word lands three edges later. The read state is set up at the panel
  // start, so the first word is read in the cycle that begins the unload.
  logic [6:0] beats_per_column;
  logic [4:0] words_per_column;
  logic [3:0] beat_column;
  logic [5:0] beat_slot;
  logic       beat_accept;
  logic       word_end;
  logic [3:0] read_column;
  logic [3:0] read_word;
  logic [8:0] reads_left;
  logic       read_go;
  logic [1:0] buffer_busy;
  logic [1:0] buffer_free;
  logic [1:0] buffer_full;
  logic [1:0] buffer_count     [2];
  logic       read_buffer;
  logic       unload_clock;
  logic       read_clock;

  assign beats_per_column = 7'((height + 9'd3) >> 2);
  assign words_per_column = 5'((beats_per_column + 7'd3) >> 2);
  assign beat_valid       = phase == UNLOAD && (beat_kind != BEAT_DATA || buffer_full[unload_select]);
  assign beat_accept      = beat_valid && beat_ready;
  assign word_end         = beat_slot[1:0] == 2'd3 || 7'(beat_slot) + 7'd1 == beats_per_column;
  assign unload_done      = beat_accept && beat_kind == BEAT_TRAILER1;
  assign read_go          = (phase == UNLOAD || unload_begin) && reads_left != 9'd0 && buffer_free[read_buffer];

  lu_clock_gate u_gate_unload (
    .clk         (clk),
    .enable      (beat_accept || unload_begin || reset),
    .test_enable (scan_en),
    .gated_clock (unload_clock)
  );

  always_ff @(posedge unload_clock) begin
    if (reset || unload_begin) begin
      beat_kind     <= BEAT_HEADER;
      beat_column   <= 4'd0;
      beat_slot     <= 6'd0;
      unload_select <= 1'b0;
    end else begin
      case (beat_kind)
        BEAT_HEADER: begin
          beat_kind <= BEAT_DATA;
        end
        BEAT_DATA: begin
          if (word_end) begin
            unload_select <= !unload_select;
          end
          if (7'(beat_slot) + 7'd1 == beats_per_column) begin
            beat_slot <= 6'd0;
            if (5'(beat_column) + 5'd1 == width) begin
              beat_kind <= BEAT_TRAILER0;
            end else begin
              beat_column <= beat_column + 4'd1;
            end
          end else begin
            beat_slot <= beat_slot + 6'd1;
          end
        end
        default: begin
          beat_kind <= BEAT_TRAILER1;
        end
      endcase
    end
  end

  assign unload_slot = beat_slot[1:0];

  lu_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_go || panel_start || reset),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset || panel_start) begin
      read_column <= 4'd0;
      read_word   <= 4'd0;
      reads_left  <= 9'(width) * 9'(words_per_column);
      read_buffer <= 1'b0;
    end else begin
      unload_addr   <= {read_column, read_word};
      unload_buffer <= read_buffer;
      read_buffer   <= !read_buffer;
      reads_left    <= reads_left - 9'd1;
      if (5'(read_word) + 5'd1 == words_per_column) begin
        read_word   <= 4'd0;
        read_column <= read_column + 4'd1;
      end else begin
        read_word <= read_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_read <= 1'b0;
    end else begin
      unload_read <= read_go;
    end
  end

  // Read data reaches the lane registers three cycles after the command
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_free[b] = !buffer_busy[b] ||
                            (beat_accept && beat_kind == BEAT_DATA && word_end && unload_select == 1'(b));

    always_ff @(posedge clk) begin
      if (reset || (phase != UNLOAD && !unload_begin)) begin
        buffer_busy[b]  <= 1'b0;
        buffer_full[b]  <= 1'b0;
        buffer_count[b] <= 2'd0;
      end else if (read_go && read_buffer == 1'(b)) begin
        buffer_busy[b]  <= 1'b1;
        buffer_full[b]  <= 1'b0;
        buffer_count[b] <= 2'd3;
      end else if (beat_accept && beat_kind == BEAT_DATA && word_end && unload_select == 1'(b)) begin
        buffer_busy[b] <= 1'b0;
        buffer_full[b] <= 1'b0;
      end else if (buffer_busy[b] && !buffer_full[b]) begin
        buffer_count[b] <= buffer_count[b] - 2'd1;
        buffer_full[b]  <= buffer_count[b] == 2'd1;
      end
    end
  end

endmodule
