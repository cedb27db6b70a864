// ============================================================================
// lu_column_ram.sv: column RAM wrapper with write-in-flight check
// ============================================================================

module lu_column_ram #(
  parameter int PENDING = 12
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ren_in,
  input  logic [5:0]           raddr_in,
  output logic [63:0]          rdata_out,
  input  logic                 wen_in,
  input  logic [5:0]           waddr_in,
  input  logic [63:0]          wdata_in,
  input  logic [63:0]          wmask_in,
  input  logic [PENDING-1:0]   pending_valid,
  input  logic [PENDING*6-1:0] pending_slot
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wclk      (clk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  // ==========================================================================
  // Read of a slot with a write in flight
  // ==========================================================================

  // The lane lists the slots that its pipeline will still write, either
  // column half, so no row is read and written in the same cycle either.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      assert (reset || !(ren_in && pending_valid[i] && pending_slot[i*6 +: 6] == raddr_in))
        else $error("column RAM read of slot %0d while its write is in flight", raddr_in);
    end
  end

endmodule
