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

  // ==========================================================================
  // Access checks
  // ==========================================================================

  localparam int ARM_IDLE = 4;

  int         read_idle_run;
  int         write_idle_run;
  bit         read_armed;
  bit         write_armed;
  bit         read_seen;
  bit         write_seen;
  realtime    read_time;
  realtime    write_time;
  logic [5:0] read_slot;
  logic [5:0] write_slot;

  initial begin
    read_idle_run  = 0;
    write_idle_run = 0;
    read_armed     = 0;
    write_armed    = 0;
    read_seen      = 0;
    write_seen     = 0;
    read_time      = 0.0;
    write_time     = 0.0;
    read_slot      = '0;
    write_slot     = '0;
  end

  // Each port records its own pins at its own edge, and the later of two
  // edges at one instant compares them. This keeps the collision check free
  // of the order in which a netlist's clock buffers deliver the two edges.
  // A port is judged only after four idle cycles, as every reset leaves it,
  // because the design's state is undefined before its first reset.
  always @(posedge rclk) begin
    read_idle_run = ren_in !== 1'b1 ? (read_idle_run < ARM_IDLE ? read_idle_run + 1 : read_idle_run) : 0;
    if (read_idle_run >= ARM_IDLE) begin
      read_armed = 1;
    end

    read_seen = read_armed && ren_in === 1'b1;
    read_time = $realtime;
    read_slot = raddr_in;
    if (read_seen && write_seen && write_time == read_time && write_slot === read_slot) begin
      collision();
    end
  end

  always @(posedge wclk) begin
    write_idle_run = wen_in !== 1'b1 ? (write_idle_run < ARM_IDLE ? write_idle_run + 1 : write_idle_run) : 0;
    if (write_idle_run >= ARM_IDLE) begin
      write_armed = 1;
    end

    write_seen = write_armed && wen_in === 1'b1;
    write_time = $realtime;
    write_slot = waddr_in;
    if (write_seen && read_seen && read_time == write_time && read_slot === write_slot) begin
      collision();
    end

    // write mask (specification 3.2, one column half per write)
    if (write_seen && wmask_in !== {32'h0, 32'hffffffff} && wmask_in !== {32'hffffffff, 32'h0}) begin
      $error("column RAM write of slot %0d with mask %h, not one column half (%m)", waddr_in, wmask_in);
    end
  end

  // read and write collision (specification 3.2, read with a write in flight)
  function automatic void collision();
    $error("column RAM slot %0d read and written in the same cycle", read_slot);
  endfunction

endmodule
