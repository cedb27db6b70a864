// ============================================================================
// lu_panel_ram.sv: panel RAM wrapper with write-in-flight check
// ============================================================================

module lu_panel_ram #(
  parameter int PENDING = 10
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [7:0]           addr_in,
  input  logic [127:0]         wd_in,
  output logic [127:0]         rd_out,
  input  logic [PENDING-1:0]   pending_valid,
  input  logic [PENDING*8-1:0] pending_addr
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

  // ==========================================================================
  // Read of a word with a write in flight
  // ==========================================================================

  // The lane lists the words that its pipeline will still write, so a read
  // of one of them would return the value from before the update.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      assert (reset || !(ce_in && !we_in && pending_valid[i] && pending_addr[i*8 +: 8] == addr_in))
        else $error("panel RAM read of word %0d while its write is in flight", addr_in);
    end
  end

endmodule
