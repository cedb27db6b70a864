// ============================================================================
// aoraki_lu.sv: FP32 LU panel factorization engine, top level
// ============================================================================

module aoraki_lu #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic         status_busy,
  output logic         status_zero_pivot,
  output logic         status_error,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS = 4 / LANES;

  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The pin is sampled once and retimed once more before it fans out to the
  // units. The port registers also see the pin and the first stage, so they
  // are low from the first edge of reset until the units have been reset.
  logic reset_pin;
  logic reset_core;
  logic port_reset;

  always_ff @(posedge clk) begin
    reset_pin  <= !rst_n;
    reset_core <= reset_pin;
  end

  assign port_reset = !rst_n || reset_pin || reset_core;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic [8:0]   height;
  logic [4:0]   width;
  logic [31:0]  tag;
  logic         panel_start;
  logic         panel_loaded;
  logic         panel_drop;
  logic         result_done;
  logic         load_valid;
  logic [3:0]   load_column;
  logic [5:0]   load_slot;
  logic         load_complete;
  logic         load_last;
  logic [127:0] load_data;
  logic         busy_set;
  logic         busy_drop;
  logic         error_set;
  logic         error_clear;

  lu_ingress u_ingress (
    .clk           (clk),
    .reset         (reset_core),
    .ready_reset   (port_reset),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_last       (in_last),
    .height        (height),
    .width         (width),
    .tag           (tag),
    .panel_start   (panel_start),
    .panel_loaded  (panel_loaded),
    .panel_drop    (panel_drop),
    .result_done   (result_done),
    .load_valid    (load_valid),
    .load_column   (load_column),
    .load_slot     (load_slot),
    .load_complete (load_complete),
    .load_last     (load_last),
    .load_data     (load_data),
    .busy_set      (busy_set),
    .busy_drop     (busy_drop),
    .error_set     (error_set),
    .error_clear   (error_clear)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [LANES-1:0]    lane_pass_ready;
  logic [LANES-1:0]    lane_b_loaded;
  logic [LANES-1:0]    lane_mult_valid;
  logic [LANES*32-1:0] lane_mult_value;
  logic [LANES-1:0]    lane_scan_done;
  logic [LANES-1:0]    lane_scale_drained;
  logic [LANES-1:0]    lane_drained;
  logic [LANES-1:0]    lane_update_issue;
  logic [LANES-1:0]    lane_update_stall;
  logic [LANES-1:0]    lane_pass_busy;
  logic [LANES-1:0]    lane_scale_enter;
  logic [LANES-1:0]    lane_best_valid;
  logic [LANES*32-1:0] lane_best_value;
  logic [LANES*8-1:0]  lane_best_logical;
  logic [LANES*8-1:0]  lane_best_row;
  logic [LANES-1:0]    mult_take;
  logic [3:0]          column;
  logic                cmd_pass;
  logic [3:0]          cmd_pass_k;
  logic                cmd_pass_last;
  logic                cmd_scale;
  logic                scale_zero;
  logic                scale_prefetch;
  logic [7:0]          pivot_row;
  logic [7:0]          first_row;
  logic                b_load_r;
  logic [31:0]         middle;
  logic                reduce_start;
  logic                reduce_done;
  logic [31:0]         pivot_value;
  logic [7:0]          pivot_logical;
  logic [7:0]          pivot_found_row;
  logic                pivot_zero;
  logic                pivot_nonfinite;
  logic                swap;
  logic [7:0]          swap_row;
  logic [7:0]          swap_logical;
  logic [7:0]          row_of_column;
  logic [7:0]          row_of_first;
  logic                recip_start;
  logic                recip_done;
  logic [31:0]         recip_result;
  logic                unload_read;
  logic [7:0]          unload_addr;
  logic                unload_buffer;
  logic                unload_select;
  logic [1:0]          unload_slot;
  logic                beat_valid;
  logic [1:0]          beat_kind;
  logic                beat_ready;
  logic [31:0]         flags;

  lu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .reset              (reset_core),
    .scan_en            (scan_en),
    .height             (height),
    .width              (width),
    .panel_start        (panel_start),
    .panel_loaded       (panel_loaded),
    .panel_drop         (panel_drop),
    .lane_pass_ready    (lane_pass_ready),
    .lane_b_loaded      (lane_b_loaded),
    .lane_mult_valid    (lane_mult_valid),
    .lane_mult_value    (lane_mult_value),
    .lane_scan_done     (lane_scan_done),
    .lane_scale_drained (lane_scale_drained),
    .lane_drained       (lane_drained),
    .lane_update_issue  (lane_update_issue),
    .lane_update_stall  (lane_update_stall),
    .lane_pass_busy     (lane_pass_busy),
    .lane_scale_enter   (lane_scale_enter),
    .mult_take          (mult_take),
    .column             (column),
    .cmd_pass           (cmd_pass),
    .cmd_pass_k         (cmd_pass_k),
    .cmd_pass_last      (cmd_pass_last),
    .cmd_scale          (cmd_scale),
    .scale_zero         (scale_zero),
    .scale_prefetch     (scale_prefetch),
    .pivot_row          (pivot_row),
    .first_row          (first_row),
    .b_load_r           (b_load_r),
    .middle             (middle),
    .reduce_start       (reduce_start),
    .reduce_done        (reduce_done),
    .pivot_nonfinite    (pivot_nonfinite),
    .pivot_logical      (pivot_logical),
    .pivot_found_row    (pivot_found_row),
    .pivot_zero         (pivot_zero),
    .swap               (swap),
    .swap_row           (swap_row),
    .swap_logical       (swap_logical),
    .row_of_column      (row_of_column),
    .row_of_first       (row_of_first),
    .recip_start        (recip_start),
    .recip_done         (recip_done),
    .recip_result       (recip_result),
    .unload_read            (unload_read),
    .unload_addr            (unload_addr),
    .unload_buffer             (unload_buffer),
    .unload_select         (unload_select),
    .unload_slot        (unload_slot),
    .beat_valid         (beat_valid),
    .beat_kind          (beat_kind),
    .beat_ready         (beat_ready),
    .flags              (flags)
  );

  // ==========================================================================
  // Pivot reduction and reciprocal
  // ==========================================================================

  lu_pivot_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk           (clk),
    .reset         (reset_core),
    .scan_en       (scan_en),
    .start         (reduce_start),
    .lane_valid    (lane_best_valid),
    .lane_value    (lane_best_value),
    .lane_logical  (lane_best_logical),
    .lane_row      (lane_best_row),
    .done          (reduce_done),
    .pivot_value   (pivot_value),
    .pivot_logical (pivot_logical),
    .pivot_row     (pivot_found_row),
    .pivot_zero      (pivot_zero),
    .pivot_nonfinite (pivot_nonfinite)
  );

  lu_reciprocal u_reciprocal (
    .clk     (clk),
    .reset   (reset_core),
    .scan_en (scan_en),
    .start   (recip_start),
    .operand (pivot_value),
    .done    (recip_done),
    .result  (recip_result)
  );

  // ==========================================================================
  // Permutation table
  // ==========================================================================

  logic [127:0]       trailer;
  logic [3:0]         u_arm;
  logic [15:0]        u_arm_k;
  logic [15:0]        u_arm_column;
  logic [3:0]         u_pop;
  logic [3:0]         u_valid;
  logic [23:0]        u_slot;
  logic [15:0]        u_logical;
  logic [19:0]        u_count;
  logic [LANES*6-1:0] lookup_slot;
  logic [LANES-1:0]   lookup_upper;
  logic [LANES*8-1:0] lookup_logical;

  lu_permute #(
    .LANES (LANES)
  ) u_permute (
    .clk            (clk),
    .reset          (reset_core),
    .scan_en        (scan_en),
    .panel_start    (panel_start),
    .width          (width),
    .column         (column),
    .swap           (swap),
    .swap_column    (column),
    .swap_row       (swap_row),
    .swap_logical   (swap_logical),
    .row_of_column  (row_of_column),
    .row_of_first   (row_of_first),
    .trailer        (trailer),
    .u_arm          (u_arm),
    .u_arm_k        (u_arm_k),
    .u_arm_column   (u_arm_column),
    .u_pop          (u_pop),
    .u_valid        (u_valid),
    .u_slot         (u_slot),
    .u_logical      (u_logical),
    .u_count        (u_count),
    .lookup_slot    (lookup_slot),
    .lookup_upper   (lookup_upper),
    .lookup_logical (lookup_logical)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Bank B is served by lane B mod LANES as its local bank B div LANES
  logic [3:0]   panel_ce;
  logic [3:0]   panel_we;
  logic [7:0]   panel_addr           [4];
  logic [127:0] panel_wd             [4];
  logic [127:0] panel_rd             [4];
  logic [9:0]   panel_pending_valid  [4];
  logic [79:0]  panel_pending_addr   [4];
  logic [3:0]   column_ren;
  logic [5:0]   column_raddr         [4];
  logic [63:0]  column_rdata         [4];
  logic [3:0]   column_wen;
  logic [5:0]   column_waddr         [4];
  logic [63:0]  column_wdata         [4];
  logic [63:0]  column_wmask         [4];
  logic [9:0]   column_pending_valid [4];
  logic [59:0]  column_pending_slot  [4];
  logic [127:0] beat_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS*32-1:0]  load_word;
    logic [BANKS*32-1:0]  unload_word;
    logic [BANKS-1:0]     lane_u_valid;
    logic [BANKS*6-1:0]   lane_u_slot;
    logic [BANKS*4-1:0]   lane_u_logical;
    logic [BANKS*5-1:0]   lane_u_count;
    logic [BANKS-1:0]     lane_u_arm;
    logic [BANKS*4-1:0]   lane_u_arm_k;
    logic [BANKS*4-1:0]   lane_u_arm_column;
    logic [BANKS-1:0]     lane_u_pop;
    logic [BANKS-1:0]     lane_panel_ce;
    logic [BANKS-1:0]     lane_panel_we;
    logic [BANKS*8-1:0]   lane_panel_addr;
    logic [BANKS*128-1:0] lane_panel_wd;
    logic [BANKS*128-1:0] lane_panel_rd;
    logic [BANKS*10-1:0]  lane_panel_pending_valid;
    logic [BANKS*80-1:0]  lane_panel_pending_addr;
    logic [BANKS-1:0]     lane_column_ren;
    logic [BANKS*6-1:0]   lane_column_raddr;
    logic [BANKS*64-1:0]  lane_column_rdata;
    logic [BANKS-1:0]     lane_column_wen;
    logic [BANKS*6-1:0]   lane_column_waddr;
    logic [BANKS*64-1:0]  lane_column_wdata;
    logic [BANKS*64-1:0]  lane_column_wmask;
    logic [BANKS*10-1:0]  lane_column_pending_valid;
    logic [BANKS*60-1:0]  lane_column_pending_slot;

    for (genvar g = 0; g < BANKS; g++) begin : g_map
      localparam int B = l + g * LANES;

      assign load_word[32*g +: 32]         = load_data[32*B +: 32];
      assign beat_data[32*B +: 32]         = unload_word[32*g +: 32];
      assign lane_u_valid[g]               = u_valid[B];
      assign lane_u_slot[6*g +: 6]         = u_slot[6*B +: 6];
      assign lane_u_logical[4*g +: 4]      = u_logical[4*B +: 4];
      assign lane_u_count[5*g +: 5]        = u_count[5*B +: 5];
      assign u_arm[B]                      = lane_u_arm[g];
      assign u_arm_k[4*B +: 4]             = lane_u_arm_k[4*g +: 4];
      assign u_arm_column[4*B +: 4]        = lane_u_arm_column[4*g +: 4];
      assign u_pop[B]                      = lane_u_pop[g];
      assign panel_ce[B]                   = lane_panel_ce[g];
      assign panel_we[B]                   = lane_panel_we[g];
      assign panel_addr[B]                 = lane_panel_addr[8*g +: 8];
      assign panel_wd[B]                   = lane_panel_wd[128*g +: 128];
      assign lane_panel_rd[128*g +: 128]   = panel_rd[B];
      assign panel_pending_valid[B]        = lane_panel_pending_valid[10*g +: 10];
      assign panel_pending_addr[B]         = lane_panel_pending_addr[80*g +: 80];
      assign column_ren[B]                 = lane_column_ren[g];
      assign column_raddr[B]               = lane_column_raddr[6*g +: 6];
      assign lane_column_rdata[64*g +: 64] = column_rdata[B];
      assign column_wen[B]                 = lane_column_wen[g];
      assign column_waddr[B]               = lane_column_waddr[6*g +: 6];
      assign column_wdata[B]               = lane_column_wdata[64*g +: 64];
      assign column_wmask[B]               = lane_column_wmask[64*g +: 64];
      assign column_pending_valid[B]       = lane_column_pending_valid[10*g +: 10];
      assign column_pending_slot[B]        = lane_column_pending_slot[60*g +: 60];
    end

    lu_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk                  (clk),
      .reset                (reset_core),
      .scan_en              (scan_en),
      .height               (height),
      .panel_start          (panel_start),
      .load_valid           (load_valid),
      .load_column          (load_column),
      .load_slot            (load_slot),
      .load_complete        (load_complete),
      .load_last            (load_last),
      .load_word            (load_word),
      .column               (column),
      .cmd_pass             (cmd_pass),
      .cmd_pass_k           (cmd_pass_k),
      .cmd_pass_last        (cmd_pass_last),
      .cmd_scale            (cmd_scale),
      .scale_zero           (scale_zero),
      .scale_prefetch       (scale_prefetch),
      .pivot_row            (pivot_row),
      .first_row            (first_row),
      .b_load_r             (b_load_r),
      .middle               (middle),
      .mult_take            (mult_take[l]),
      .unload_read              (unload_read),
      .unload_addr              (unload_addr),
      .unload_buffer               (unload_buffer),
      .unload_select           (unload_select),
      .unload_slot          (unload_slot),
      .pass_ready           (lane_pass_ready[l]),
      .b_loaded             (lane_b_loaded[l]),
      .mult_valid           (lane_mult_valid[l]),
      .mult_value           (lane_mult_value[32*l +: 32]),
      .scan_done            (lane_scan_done[l]),
      .scale_drained        (lane_scale_drained[l]),
      .drained              (lane_drained[l]),
      .update_issue         (lane_update_issue[l]),
      .update_stall         (lane_update_stall[l]),
      .pass_busy            (lane_pass_busy[l]),
      .scale_enter          (lane_scale_enter[l]),
      .best_valid           (lane_best_valid[l]),
      .best_value           (lane_best_value[32*l +: 32]),
      .best_logical         (lane_best_logical[8*l +: 8]),
      .best_row             (lane_best_row[8*l +: 8]),
      .unload_word          (unload_word),
      .u_valid              (lane_u_valid),
      .u_slot               (lane_u_slot),
      .u_logical            (lane_u_logical),
      .u_count              (lane_u_count),
      .u_arm                (lane_u_arm),
      .u_arm_k              (lane_u_arm_k),
      .u_arm_column         (lane_u_arm_column),
      .u_pop                (lane_u_pop),
      .lookup_slot          (lookup_slot[6*l +: 6]),
      .lookup_upper         (lookup_upper[l]),
      .lookup_logical       (lookup_logical[8*l +: 8]),
      .panel_ce             (lane_panel_ce),
      .panel_we             (lane_panel_we),
      .panel_addr           (lane_panel_addr),
      .panel_wd             (lane_panel_wd),
      .panel_rd             (lane_panel_rd),
      .panel_pending_valid  (lane_panel_pending_valid),
      .panel_pending_addr   (lane_panel_pending_addr),
      .column_ren           (lane_column_ren),
      .column_raddr         (lane_column_raddr),
      .column_rdata         (lane_column_rdata),
      .column_wen           (lane_column_wen),
      .column_waddr         (lane_column_waddr),
      .column_wdata         (lane_column_wdata),
      .column_wmask         (lane_column_wmask),
      .column_pending_valid (lane_column_pending_valid),
      .column_pending_slot  (lane_column_pending_slot)
    );
  end

  // ==========================================================================
  // Row banks
  // ==========================================================================

  for (genvar b = 0; b < 4; b++) begin : u_bank
    lu_panel_ram #(
      .PENDING (10)
    ) u_panel (
      .clk           (clk),
      .reset         (reset_core),
      .ce_in         (panel_ce[b]),
      .we_in         (panel_we[b]),
      .addr_in       (panel_addr[b]),
      .wd_in         (panel_wd[b]),
      .rd_out        (panel_rd[b]),
      .pending_valid (panel_pending_valid[b]),
      .pending_addr  (panel_pending_addr[b])
    );

    lu_column_ram #(
      .PENDING (10)
    ) u_column (
      .clk           (clk),
      .reset         (reset_core),
      .ren_in        (column_ren[b]),
      .raddr_in      (column_raddr[b]),
      .rdata_out     (column_rdata[b]),
      .wen_in        (column_wen[b]),
      .waddr_in      (column_waddr[b]),
      .wdata_in      (column_wdata[b]),
      .wmask_in      (column_wmask[b]),
      .pending_valid (column_pending_valid[b]),
      .pending_slot  (column_pending_slot[b])
    );
  end

  // ==========================================================================
  // Egress
  // ==========================================================================

  lu_egress u_egress (
    .clk               (clk),
    .reset             (reset_core),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_kind         (beat_kind),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .height            (height),
    .width             (width),
    .tag               (tag),
    .trailer           (trailer),
    .flags             (flags),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_last          (out_last),
    .busy_set          (busy_set),
    .busy_drop         (busy_drop),
    .error_set         (error_set),
    .error_clear       (error_clear),
    .status_busy       (status_busy),
    .status_zero_pivot (status_zero_pivot),
    .status_error      (status_error),
    .result_done       (result_done)
  );

endmodule
