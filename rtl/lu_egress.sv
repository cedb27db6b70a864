// ============================================================================
// lu_egress.sv: result framing, output skid buffer and status
// ============================================================================

module lu_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,
  // beats from the sequencer and the lanes
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  input  logic [8:0]   height,
  input  logic [4:0]   width,
  input  logic [31:0]  tag,
  input  logic [127:0] trailer,
  input  logic [31:0]  flags,
  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  // status
  input  logic         busy_set,
  input  logic         busy_drop,
  input  logic         error_set,
  input  logic         error_clear,
  output logic         status_busy,
  output logic         status_zero_pivot,
  output logic         status_error,
  output logic         result_done
);

  localparam logic [1:0] BEAT_HEADER   = 2'd0;
  localparam logic [1:0] BEAT_DATA     = 2'd1;
  localparam logic [1:0] BEAT_TRAILER0 = 2'd2;

  // ==========================================================================
  // Beat content
  // ==========================================================================

  logic [127:0] beat;
  logic         beat_last;

  always_comb begin
    case (beat_kind)
      BEAT_HEADER:   beat = {tag, 27'd0, width, 23'd0, height, 32'h0000_0003};
      BEAT_DATA:     beat = beat_data;
      BEAT_TRAILER0: beat = trailer;
      default:       beat = {96'd0, flags};
    endcase
  end

  assign beat_last = beat_kind == 2'd3;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic         take;
  logic         out_free;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         out_load;
  logic         skid_load;
  logic         out_clock;
  logic         skid_clock;

  assign beat_ready = !skid_valid;
  assign take       = beat_valid && beat_ready;
  assign out_free   = !out_valid || out_ready;
  assign out_load   = out_free && (skid_valid || take);
  assign skid_load  = take && !(out_free && !skid_valid);

  // out_last is a control output, so it has a reset value like out_valid
  // and is not unknown before the first beat. It sits with the port
  // registers on the free clock rather than behind u_gate_out.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || take;
      end
      if (out_load) begin
        out_last <= skid_valid ? skid_last : beat_last;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_free) begin
        skid_valid <= 1'b0;
      end
    end
  end

  lu_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : beat;
  end

  lu_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat;
    skid_last <= beat_last;
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic result_taken;

  assign result_taken = out_valid && out_ready && out_last;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      status_busy       <= 1'b0;
      status_zero_pivot <= 1'b0;
      status_error      <= 1'b0;
    end else begin
      if (busy_set) begin
        status_busy <= 1'b1;
      end else if (busy_drop || result_taken) begin
        status_busy <= 1'b0;
      end
      if (result_taken) begin
        status_zero_pivot <= |out_data[15:0];
      end
      if (error_set) begin
        status_error <= 1'b1;
      end else if (error_clear) begin
        status_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_done <= 1'b0;
    end else begin
      result_done <= result_taken;
    end
  end

endmodule
