// ============================================================================
// lu_ram_access_check.sv: RAM access and pass schedule rules at the macro pins
// ============================================================================

// ============================================================================
// Pin samples
// ============================================================================

// Each RAM model records its pins at the rising edge, and the checker on the
// top ports judges them at the falling edge, after every model has recorded.
package lu_access_pkg;

  bit         panel_seen   [4];
  bit         column_seen  [4];
  bit         panel_ce     [4];
  bit         panel_we     [4];
  logic [7:0] panel_addr   [4];
  bit         column_ren   [4];
  bit         column_wen   [4];

  // Bank of a macro instance, from the u_bank[B] part of its path
  function automatic int bank_of(input string path);
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_bank[" && path[i + 7] >= "0" && path[i + 7] <= "3") begin
        return int'(path[i + 7] - "0");
      end
    end
    return -1;
  endfunction

endpackage

module lu_panel_access_record (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import lu_access_pkg::*;

  int bank;

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank < 0) begin
      $error("ram access check: no bank in the path %m");
    end else begin
      panel_seen[bank] = 1;
    end
  end

  always @(posedge clk) begin
    if (bank >= 0) begin
      panel_ce[bank]   = ce_in === 1'b1;
      panel_we[bank]   = we_in === 1'b1;
      panel_addr[bank] = addr_in;
    end
  end

endmodule

module lu_column_access_record (
  input logic clk,
  input logic ren_in,
  input logic wen_in
);

  import lu_access_pkg::*;

  int bank;

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank < 0) begin
      $error("ram access check: no bank in the path %m");
    end else begin
      column_seen[bank] = 1;
    end
  end

  always @(posedge clk) begin
    if (bank >= 0) begin
      column_ren[bank] = ren_in === 1'b1;
      column_wen[bank] = wen_in === 1'b1;
    end
  end

endmodule

// ============================================================================
// Rules
// ============================================================================

module lu_ram_access_check (
  input logic         clk,
  input logic         rst_n,
  input logic         out_valid,
  input logic         out_ready,
  input logic [127:0] out_data,
  input logic         out_last
);

  import lu_access_pkg::*;

  // Pass spacing, drain after the last issue, the cycles in which the
  // lanes' starts of one pass fall, and the pass length with no idle cycle
  // before the next pass
  localparam int PASS_SPACING = 16;
  localparam int PASS_DRAIN   = 12;
  localparam int START_WINDOW = 8;
  localparam int LONG_PASS    = 20;

  // ports at the last rising edge
  logic         edge_rst_n;
  logic         edge_out_transfer;
  logic [127:0] edge_out_data;
  logic         edge_out_last;

  // reset history, bit 0 for the last edge
  logic [3:0] reset_history;
  bit         reset_seen;
  bit         bound_checked;
  int         cycle;

  // unload reads
  int reads [4];
  bit header_next;
  int result_words;
  bit count_pending [4];
  int count_expected;
  int count_wait;

  // pass starts, per bank
  int field_previous       [4];
  int start_field          [4];
  int start_cycle          [4];
  int issues               [4];
  bit column_read_previous [4];
  bit panel_write_previous [4];

  // pass starts, across the banks
  int window_field;
  int window_cycle;

  initial begin
    $display("ram access check: bound in %m");
    reset_history  = '0;
    reset_seen     = 0;
    bound_checked  = 0;
    cycle          = 0;
    header_next    = 1;
    result_words   = 0;
    count_expected = 0;
    count_wait     = 0;
    window_field   = -1;
    window_cycle   = 0;
    for (int b = 0; b < 4; b++) begin
      reads[b]                = 0;
      count_pending[b]        = 0;
      field_previous[b]       = -1;
      start_field[b]          = -1;
      start_cycle[b]          = 0;
      issues[b]               = 0;
      column_read_previous[b] = 0;
      panel_write_previous[b] = 0;
    end
  end

  always @(posedge clk) begin
    edge_rst_n        = rst_n;
    edge_out_transfer = out_valid === 1'b1 && out_ready === 1'b1;
    edge_out_data     = out_data;
    edge_out_last     = out_last;
  end

  // Each word of the result's columns is unloaded once
  function automatic int unload_words(input logic [8:0] height, input logic [4:0] width);
    int beats;
    beats = (int'(height) + 3) / 4;
    return int'(width) * ((beats + 3) / 4);
  endfunction

  always @(negedge clk) begin
    bit judged;
    bit held;
    bit panel_read;
    int field;
    int spacing;
    int shortest;
    bit issued;
    bit written;

    cycle++;
    reset_history = {reset_history[2:0], edge_rst_n !== 1'b1};
    if (edge_rst_n !== 1'b1) begin
      reset_seen = 1;
    end

    // ------------------------------------------------------------------------
    // Binding
    // ------------------------------------------------------------------------

    if (!bound_checked) begin
      bound_checked = 1;
      for (int b = 0; b < 4; b++) begin
        if (!panel_seen[b] || !column_seen[b]) begin
          $error("ram access check: bank %0d has no recorded panel or column RAM", b);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The units are held in reset from the third edge that samples the pin
    // low, so the RAM pins are idle from the edge after. The pins are judged
    // once the retimed reset has let go of the lanes again.
    held   = reset_history[3];
    judged = reset_seen && reset_history[2:0] == '0;

    for (int b = 0; b < 4; b++) begin
      if (held && (panel_ce[b] || column_ren[b] || column_wen[b])) begin
        $error("ram access check: bank %0d RAM accessed while the units are held in reset", b);
      end
    end

    // ------------------------------------------------------------------------
    // Unload reads
    // ------------------------------------------------------------------------

    // Every panel write lands before the unload starts, so the reads since a
    // bank's last write are the unload's. They are counted at the next write,
    // or 16 cycles after the last beat if none comes.
    if (edge_rst_n !== 1'b1) begin
      header_next = 1;
      for (int b = 0; b < 4; b++) begin
        count_pending[b] = 0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (count_pending[b] && ((panel_ce[b] && panel_we[b]) || count_wait == 0)) begin
          if (reads[b] != count_expected) begin
            $error("ram access check: bank %0d panel RAM read %0d times in the unload, expected %0d",
                   b, reads[b], count_expected);
          end
          count_pending[b] = 0;
        end
      end
      if (count_wait > 0) begin
        count_wait--;
      end
      if (edge_out_transfer) begin
        if (header_next) begin
          result_words = unload_words(edge_out_data[40:32], edge_out_data[68:64]);
        end
        header_next = edge_out_last === 1'b1;
        if (edge_out_last === 1'b1) begin
          for (int b = 0; b < 4; b++) begin
            count_pending[b] = 1;
          end
          count_expected = result_words;
          count_wait     = 16;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (panel_ce[b] && panel_we[b]) begin
        reads[b] = 0;
      end else if (panel_ce[b]) begin
        reads[b]++;
      end
    end

    // ------------------------------------------------------------------------
    // Update pass starts
    // ------------------------------------------------------------------------

    // An update pass reads column k of the panel with its first issue, so a
    // panel read of a new column together with a column RAM read starts a
    // pass in that bank. Pass k + 1 follows pass k of the same column no
    // sooner than 16 cycles after it, or than its last issue has drained.
    // Every lane starts a pass in one cycle, a lane that still issues the
    // last slot of the previous pass one cycle later. After a pass of 20
    // issues or more in the first bank to start, the next one follows with
    // no idle issue cycle, except for a stall behind a panel write.
    issued  = 0;
    written = 0;
    for (int b = 0; b < 4; b++) begin
      issued  = issued || column_read_previous[b];
      written = written || (panel_ce[b] && panel_we[b]) || panel_write_previous[b];
    end
    if (!judged) begin
      window_field = -1;
      for (int b = 0; b < 4; b++) begin
        field_previous[b] = -1;
        start_field[b]    = -1;
        issues[b]         = 0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        panel_read = panel_ce[b] && !panel_we[b];
        field      = int'(panel_addr[b][7:4]);
        if (panel_read && column_ren[b] && field != field_previous[b]) begin
          if (field == start_field[b] + 1 && field_previous[b] == start_field[b]) begin
            spacing  = cycle - start_cycle[b];
            shortest = issues[b] + PASS_DRAIN;
            if (shortest > PASS_SPACING) begin
              shortest = PASS_SPACING;
            end
            if (spacing < shortest) begin
              $error("ram access check: bank %0d pass %0d started %0d cycles after pass %0d of %0d issues",
                     b, field, spacing, field - 1, issues[b]);
            end
            if (window_field != field || cycle - window_cycle >= START_WINDOW) begin
              window_field = field;
              window_cycle = cycle;
              if (issues[b] >= LONG_PASS && !issued && !written) begin
                $error("ram access check: idle issue cycle before pass %0d, after a pass of %0d issues in bank %0d",
                       field, issues[b], b);
              end
            end else if (cycle != window_cycle && !(cycle == window_cycle + 1 && column_read_previous[b])) begin
              $error("ram access check: bank %0d started pass %0d %0d cycles after another bank, idle in between",
                     b, field, cycle - window_cycle);
            end
          end
          start_field[b] = field;
          start_cycle[b] = cycle;
          issues[b]      = 0;
        end
        if (panel_read) begin
          field_previous[b] = field;
        end
        if (column_ren[b]) begin
          issues[b]++;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      column_read_previous[b] = column_ren[b];
      panel_write_previous[b] = panel_ce[b] && panel_we[b];
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind fakeram_256x128 lu_panel_access_record u_access_record (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind fakeregfile_64x64 lu_column_access_record u_access_record (
  .clk    (rclk),
  .ren_in (ren_in),
  .wen_in (wen_in)
);

bind aoraki_lu lu_ram_access_check u_ram_access_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .out_valid (out_valid),
  .out_ready (out_ready),
  .out_data  (out_data),
  .out_last  (out_last)
);
