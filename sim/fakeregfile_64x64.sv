// ============================================================================
// fakeregfile_64x64.sv: simulation model of the column RAM macro
// ============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];
  logic [63:0] noise;

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, noise in every cycle that does not follow a read
  always_ff @(posedge rclk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]} ^ 64'hd1b54a32d192ed03;
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= noise;
    end
  end

endmodule
