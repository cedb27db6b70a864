// ============================================================================
// lu_ingress.sv: input stream parser, configuration and load beats
// ============================================================================

module lu_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         ready_reset,
  input  logic         scan_en,
  // input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  // panel configuration
  output logic [8:0]   height,
  output logic [4:0]   width,
  output logic [31:0]  tag,
  // panel events
  output logic         panel_start,
  output logic         panel_loaded,
  output logic         panel_drop,
  input  logic         result_done,
  // load beats
  output logic         load_valid,
  output logic [3:0]   load_column,
  output logic [5:0]   load_slot,
  output logic         load_complete,
  output logic         load_last,
  output logic [127:0] load_data,
  // status events
  output logic         busy_set,
  output logic         busy_drop,
  output logic         error_set,
  output logic         error_clear
);

  localparam logic [7:0] KIND_CONFIGURATION = 8'h01;
  localparam logic [7:0] KIND_PANEL         = 8'h02;

  typedef enum logic [1:0] {
    HEADER,
    DATA,
    DROP,
    HELD
  } state_t;

  state_t state;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic       accept;
  logic [7:0] kind;
  logic [8:0] new_height;
  logic [4:0] new_width;
  logic       size_legal;
  logic       is_configuration;
  logic       is_panel;
  logic       final_beat;
  logic       column_end;
  logic       configuration_good;
  logic       header_bad;
  logic       data_bad;
  logic       panel_header;
  logic       panel_complete;

  assign accept     = in_valid && in_ready;
  assign kind       = in_data[7:0];
  assign new_height = in_data[40:32];
  assign new_width  = in_data[68:64];
  assign size_legal = new_height != 9'd0 && new_height <= 9'd256 &&
                      new_width != 5'd0 && new_width <= 5'd16 &&
                      {4'd0, new_width} <= new_height;

  assign is_configuration   = kind == KIND_CONFIGURATION;
  assign is_panel           = kind == KIND_PANEL;
  assign configuration_good = is_configuration && in_last && size_legal;
  assign header_bad         = !(is_configuration || is_panel) || (is_configuration && !configuration_good) ||
                              (is_panel && in_last);
  assign data_bad           = in_last != final_beat;
  assign panel_header       = accept && state == HEADER && is_panel && !in_last;
  assign panel_complete     = accept && state == DATA && final_beat && in_last;

  assign busy_set    = panel_header;
  assign busy_drop   = accept && state == DATA && data_bad;
  assign error_set   = accept && ((state == HEADER && header_bad) || (state == DATA && data_bad));
  assign error_clear = accept && state == HEADER && configuration_good;

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
    end else begin
      case (state)
        HEADER: begin
          if (accept) begin
            if (panel_header) begin
              state <= DATA;
            end else if (!in_last) begin
              state <= DROP;
            end
          end
        end
        DATA: begin
          if (accept) begin
            if (panel_complete) begin
              state <= HELD;
            end else if (final_beat) begin
              state <= DROP;
            end else if (in_last) begin
              state <= HEADER;
            end
          end
        end
        DROP: begin
          if (accept && in_last) begin
            state <= HEADER;
          end
        end
        default: begin
          if (result_done) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // The ready register is also cleared straight from the reset pin, so that
  // a transfer on the first edge of reset is the last one.
  always_ff @(posedge clk) begin
    if (ready_reset) begin
      in_ready <= 1'b0;
    end else if (panel_complete || (state == HELD && !result_done)) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Configuration and tag
  // ==========================================================================

  logic configuration_clock;
  logic tag_clock;

  // The gates of the configuration and the tag open on every header beat,
  // and the decode of the beat from the input pins goes to the registers'
  // inputs, away from the gates' earlier clock and longer setup. Only a
  // panel's header is followed by a result, and no header is accepted
  // between it and its result's last beat, so the tag of any header will do.
  lu_clock_gate u_gate_configuration (
    .clk         (clk),
    .enable      ((accept && state == HEADER) || reset),
    .test_enable (scan_en),
    .gated_clock (configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    if (reset) begin
      height <= 9'd256;
      width  <= 5'd16;
    end else if (configuration_good) begin
      height <= new_height;
      width  <= new_width;
    end
  end

  lu_clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (accept && state == HEADER),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag <= in_data[127:96];
  end

  // ==========================================================================
  // Beat position
  // ==========================================================================

  // The end of a column and of the panel are known one beat ahead, so the
  // ready path only sees a register and the input pins.
  logic [6:0] beats_per_column;
  logic [3:0] column;
  logic [5:0] slot;
  logic       last_column;
  logic       position_clock;
  logic [3:0] padding;

  assign beats_per_column = 7'((height + 9'd3) >> 2);
  assign final_beat       = column_end && last_column;

  // Every header beat restarts the position, since only a panel header
  // leads to DATA, and so the gate needs no decode of the beat.
  lu_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (accept && (state == HEADER || state == DATA)),
    .test_enable (scan_en),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (state == HEADER) begin
      column      <= 4'd0;
      slot        <= 6'd0;
      column_end  <= beats_per_column == 7'd1;
      last_column <= width == 5'd1;
    end else if (column_end) begin
      column      <= column + 4'd1;
      slot        <= 6'd0;
      column_end  <= beats_per_column == 7'd1;
      last_column <= 5'(column) + 5'd2 == width;
    end else begin
      slot       <= slot + 6'd1;
      column_end <= 7'(slot) + 7'd2 == beats_per_column;
    end
  end

  // Words of the last beat of a column that lie at or above the height
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      padding[q] = height[1:0] != 2'd0 && 2'(q) >= height[1:0];
    end
  end

  // ==========================================================================
  // Load beat
  // ==========================================================================

  logic         beat_taken;
  logic [127:0] flushed;
  logic         load_clock;

  assign beat_taken = accept && state == DATA;

  // Subnormals become signed zeros and padding becomes +0
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (column_end && padding[q]) begin
        flushed[32*q +: 32] = 32'd0;
      end else if (in_data[32*q+23 +: 8] == 8'd0) begin
        flushed[32*q +: 32] = {in_data[32*q+31], 31'd0};
      end else begin
        flushed[32*q +: 32] = in_data[32*q +: 32];
      end
    end
  end

  lu_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_data     <= flushed;
    load_column   <= column;
    load_slot     <= slot;
    load_complete <= slot[1:0] == 2'd3 || column_end;
    load_last     <= final_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid   <= 1'b0;
      panel_start  <= 1'b0;
      panel_loaded <= 1'b0;
      panel_drop   <= 1'b0;
    end else begin
      load_valid   <= beat_taken;
      panel_start  <= panel_header;
      panel_loaded <= panel_complete;
      panel_drop   <= busy_drop;
    end
  end

endmodule
