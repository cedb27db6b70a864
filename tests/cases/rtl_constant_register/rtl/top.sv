// Three flip-flops without reset whose next state is a constant for every
// input; synthesis removes them. k1 is loaded every cycle, k1e and k0e only
// when a 32-bit key matches, which random inputs do not hit.
module top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] key,
  input  logic [3:0]  a,
  output logic        y_k1,
  output logic        y_k1e,
  output logic        y_k0e
);
  logic k1;
  logic k1e;
  logic k0e;
  logic one;

  // (a0 & a1) | ~a0 | ~a1 is 1 for every input
  assign one = (a[0] & a[1]) | ~a[0] | ~a[1];

  always_ff @(posedge clk) begin
    k1 <= one;
    if (key == 32'h5A3C_96E1) begin
      k1e <= one;
      k0e <= ~one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_k1  <= 1'b0;
      y_k1e <= 1'b0;
      y_k0e <= 1'b0;
    end else begin
      y_k1  <= a[1] ^ k1;
      y_k1e <= a[2] ^ k1e;
      y_k0e <= a[3] ^ k0e;
    end
  end
endmodule
