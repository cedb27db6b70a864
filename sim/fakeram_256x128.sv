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

  // ==========================================================================
  // Access checks
  // ==========================================================================

  localparam int ARM_IDLE = 4;

  int         idle_run;
  bit         armed;
  bit         last_read;
  logic [7:0] last_addr;

  initial begin
    idle_run  = 0;
    armed     = 0;
    last_read = 0;
    last_addr = '0;
  end

  // The pins are judged only after four idle cycles, as every reset leaves
  // them, because the design's state is undefined before its first reset.
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      idle_run = idle_run < ARM_IDLE ? idle_run + 1 : idle_run;
    end else begin
      idle_run = 0;
    end
    if (idle_run >= ARM_IDLE) begin
      armed = 1;
    end

    // repeated read (specification 3.3, one read serves four slots)
    if (armed && ce_in === 1'b1 && we_in === 1'b0 && last_read && addr_in === last_addr) begin
      $error("panel RAM word %0d read again with no access since its last read (%m)", addr_in);
    end

    if (!armed) begin
      last_read = 0;
    end else if (ce_in === 1'b1) begin
      last_read = we_in === 1'b0;
      last_addr = addr_in;
    end
  end

endmodule
