// ============================================================================
// lu_permute.sv: logical-to-physical row table and its lookups
// ============================================================================

module lu_permute #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 panel_start,
  input  logic [4:0]           width,
  input  logic [3:0]           column,
  // exchange of column's pivot step
  input  logic                 swap,
  input  logic [3:0]           swap_column,
  input  logic [7:0]           swap_row,
  input  logic [7:0]           swap_logical,
  output logic [7:0]           row_of_column,
  output logic [7:0]           row_of_first,
  output logic [127:0]         trailer,
  // U rows of each bank in logical order
  input  logic [3:0]           u_arm,
  input  logic [15:0]          u_arm_k,
  input  logic [15:0]          u_arm_column,
  input  logic [3:0]           u_pop,
  output logic [3:0]           u_valid,
  output logic [23:0]          u_slot,
  output logic [15:0]          u_logical,
  output logic [19:0]          u_count,
  // logical row of a physical row, one lookup per lane
  input  logic [LANES*6-1:0]   lookup_slot,
  input  logic [LANES-1:0]     lookup_upper,
  output logic [LANES*8-1:0]   lookup_logical
);

  // ==========================================================================
  // Table
  // ==========================================================================

  // row[i] is the physical row of logical row i. A row displaced at step t
  // to a logical index of 16 or more is kept in displaced_row[t], and its
  // logical index is row[t], the pivot that displaced it.
  logic [7:0]  row             [16];
  logic [15:0] displaced_valid;
  logic [7:0]  displaced_row   [16];

  logic [7:0]  row_next             [16];
  logic [15:0] displaced_valid_next;
  logic [7:0]  displaced_row_next   [16];
  logic [7:0]  old_row;
  logic [15:0] pivot_displaced;

  assign old_row = row[swap_column];

  for (genvar t = 0; t < 16; t++) begin : g_pivot_displaced
    assign pivot_displaced[t] = displaced_valid[t] && displaced_row[t] == swap_row;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row_next[i]           = row[i];
      displaced_row_next[i] = displaced_row[i];
    end
    displaced_valid_next = displaced_valid;

    if (panel_start) begin
      for (int i = 0; i < 16; i++) begin
        row_next[i] = 8'(i);
      end
      displaced_valid_next = '0;
    end else if (swap) begin
      row_next[swap_column] = swap_row;
      if (swap_logical < 8'd16) begin
        if (swap_logical[3:0] != swap_column) begin
          row_next[swap_logical[3:0]] = old_row;
        end
      end else if (|pivot_displaced) begin
        for (int t = 0; t < 16; t++) begin
          if (pivot_displaced[t]) begin
            displaced_row_next[t] = old_row;
          end
        end
      end else begin
        displaced_valid_next[swap_column] = 1'b1;
        displaced_row_next[swap_column]   = old_row;
      end
    end
  end

  logic table_clock;

  lu_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (panel_start || swap || reset),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (reset) begin
      for (int i = 0; i < 16; i++) begin
        row[i] <= 8'(i);
      end
      displaced_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        row[i]           <= row_next[i];
        displaced_row[i] <= displaced_row_next[i];
      end
      displaced_valid <= displaced_valid_next;
    end
  end

  // ==========================================================================
  // Rows for the sequencer and the trailer
  // ==========================================================================

  assign row_of_column = row[column];
  assign row_of_first  = row[0];

  for (genvar j = 0; j < 16; j++) begin : g_trailer
    assign trailer[8*j +: 8] = (5'(j) < width) ? row[j] : 8'd0;
  end

  // ==========================================================================
  // U rows of each bank
  // ==========================================================================

  // The list of a bank holds its U rows (logical rows above k and below the
  // column) as a mask. The head is refilled from the mask one cycle after
  // arming and after every pop, lowest logical row first.
  logic [3:0] row_bank [16];

  for (genvar i = 0; i < 16; i++) begin : g_row_bank
    assign row_bank[i] = 4'b0001 << row[i][1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0]  arm_k;
    logic [3:0]  arm_column;
    logic [15:0] above;
    logic [15:0] below;
    logic [15:0] mine;
    logic [4:0]  count;
    logic [15:0] rest;
    logic [15:0] lowest;
    logic [3:0]  lowest_index;
    logic [5:0]  lowest_slot;
    logic        fill;
    logic        list_valid;
    logic [3:0]  list_logical;
    logic [5:0]  list_slot;
    logic [4:0]  list_count;
    logic        list_clock;

    assign arm_k      = u_arm_k[4*b +: 4];
    assign arm_column = u_arm_column[4*b +: 4];
    assign above      = 16'hFFFE << arm_k;
    assign below      = ~(16'hFFFF << arm_column);

    always_comb begin
      count = 5'd0;
      for (int i = 0; i < 16; i++) begin
        mine[i] = row_bank[i][b] && above[i] && below[i];
        count   = count + 5'(mine[i]);
      end
    end

    logic [15:0] below_any;

    always_comb begin
      below_any = {rest[14:0], 1'b0};
      for (int d = 1; d < 16; d = d * 2) begin
        below_any = below_any | (below_any << d);
      end
    end

    assign lowest = rest & ~below_any;
    assign fill   = u_pop[b] || !list_valid;

    always_comb begin
      lowest_index = 4'd0;
      lowest_slot  = 6'd0;
      for (int i = 0; i < 16; i++) begin
        if (lowest[i]) begin
          lowest_index = lowest_index | 4'(i);
          lowest_slot  = lowest_slot | row[i][7:2];
        end
      end
    end

    lu_clock_gate u_gate_list (
      .clk         (clk),
      .enable      (u_arm[b] || (fill && (list_valid || |rest)) || reset),
      .test_enable (scan_en),
      .gated_clock (list_clock)
    );

    always_ff @(posedge list_clock) begin
      if (reset) begin
        list_valid <= 1'b0;
        rest       <= '0;
      end else if (u_arm[b]) begin
        list_valid <= 1'b0;
        rest       <= mine;
        list_count <= count;
      end else begin
        list_valid   <= |rest;
        list_logical <= lowest_index;
        list_slot    <= lowest_slot;
        rest         <= rest & ~lowest;
      end
    end

    assign u_valid[b]          = list_valid;
    assign u_slot[6*b +: 6]    = list_slot;
    assign u_logical[4*b +: 4] = list_logical;
    assign u_count[5*b +: 5]   = list_count;
  end

  // ==========================================================================
  // Logical row lookups
  // ==========================================================================

  // Pivot candidates of a column are below none of its first rows, so entry
  // i only needs the row of logical row i while i is still ahead of the
  // column, and the row displaced at step i once it is behind. One table of
  // 16 entries then covers every row whose logical index is not its own.
  logic [15:0] entry_valid;
  logic [7:0]  entry_row     [16];
  logic [7:0]  entry_logical [16];
  logic [3:0]  entry_bank    [16];
  logic [15:0] ahead;

  assign ahead = 16'hFFFF << column;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    assign entry_valid[i]   = ahead[i] || displaced_valid[i];
    assign entry_row[i]     = ahead[i] ? row[i] : displaced_row[i];
    assign entry_logical[i] = ahead[i] ? 8'(i) : row[i];
    assign entry_bank[i]    = 4'b0001 << entry_row[i][1:0];
  end

  // Lane l looks up rows of bank l, or of bank l + LANES when its upper bit
  // is set, so only the slot is compared.
  for (genvar l = 0; l < LANES; l++) begin : g_lookup
    logic [5:0]  slot;
    logic [3:0]  bank;
    logic [15:0] hit;
    logic [7:0]  hit_logical;
    logic [7:0]  logical;
    logic [7:0]  logical_reg;

    assign slot = lookup_slot[6*l +: 6];
    assign bank = (LANES == 4 || !lookup_upper[l]) ? 4'b0001 << l : 4'b0001 << (l + LANES);

    always_comb begin
      hit_logical = 8'd0;
      for (int i = 0; i < 16; i++) begin
        hit[i] = entry_valid[i] && |(entry_bank[i] & bank) && entry_row[i][7:2] == slot;
        if (hit[i]) begin
          hit_logical = hit_logical | entry_logical[i];
        end
      end
      if (|hit) begin
        logical = hit_logical;
      end else begin
        logical = {slot, 2'(l + ((LANES == 2 && lookup_upper[l]) ? LANES : 0))};
      end
    end

    always_ff @(posedge clk) begin
      logical_reg <= logical;
    end

    assign lookup_logical[8*l +: 8] = logical_reg;
  end

endmodule
