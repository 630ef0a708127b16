// Six-tap half-sample filter
module mctf_refine_sixtap #(
  parameter int IN_W = 11,
  parameter int ROUND = 0,
  parameter int SHIFT = 0
) (
  input  logic clk,
  input  logic signed [IN_W-1:0] tap [6],
  output logic signed [IN_W+5-SHIFT:0] sum
);

  logic signed [IN_W+2:0] inner;
  logic signed [IN_W:0] outer;
  logic signed [IN_W+5:0] total;

  // Form 4(c + d) - (b + e) and a + f
  always_ff @(posedge clk) begin
    inner <= ((IN_W+3)'(tap[2]) + (IN_W+3)'(tap[3])) * 4 - (IN_W+3)'(tap[1]) - (IN_W+3)'(tap[4]);
    outer <= (IN_W+1)'(tap[0]) + (IN_W+1)'(tap[5]);
  end

  // Finish with 5 * inner + outer plus the rounding constant, and keep only the bits above SHIFT
  assign total = (IN_W+6)'(inner) * 5 + (IN_W+6)'(outer) + (IN_W+6)'(ROUND);

  always_ff @(posedge clk) begin
    sum <= total[IN_W+5:SHIFT];
  end

endmodule
