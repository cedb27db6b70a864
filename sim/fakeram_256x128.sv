// ============================================================================
// fakeram_256x128.sv: simulation model of the panel RAM macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic [127:0] noise;

  // Read data is only defined in the cycle after a read, so every other
  // cycle shows fresh noise to catch a consumer that samples it.
  always_ff @(posedge clk) begin
    noise <= {noise[126:0], noise[127] ^ noise[125] ^ noise[100] ^ noise[98]} ^ 128'h9e3779b97f4a7c15f39cc0605cedc834;
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= noise;
    end
  end

endmodule
