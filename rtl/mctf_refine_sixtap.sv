// Six-tap half-sample filter
module mctf_refine_sixtap #(
  parameter int IN_W = 11,
  parameter int ROUND = 0,
  parameter int SHIFT = 0,
  parameter bit POSITIVE = 1'b1,
  parameter int OUT_W = IN_W + 6 - SHIFT,
  parameter bit COPY = 1'b0
) (
  input  logic clk,
  input  logic signed [IN_W-1:0] tap [6],
  output logic signed [OUT_W-1:0] sum,
  output logic signed [OUT_W-1:0] sum_copy
);

  // Positive taps leave the sign bit of a + f at 0, so it is not stored. Signed taps keep it, and
  // the rounding constant goes into a + f, which takes it out of the final sum.
  localparam int OUTER_W = POSITIVE ? IN_W : IN_W + 1;
  localparam int EARLY_ROUND = POSITIVE ? 0 : ROUND;

  logic signed [IN_W+2:0] inner;
  logic [OUTER_W-1:0] outer_bits;
  logic signed [IN_W:0] outer;
  logic signed [IN_W+5:0] total;
  logic signed [IN_W:0] outer_full;

  // Form 4(c + d) - (b + e) and a + f
  assign outer_full = (IN_W+1)'(tap[0]) + (IN_W+1)'(tap[5]) + (IN_W+1)'(EARLY_ROUND);

  always_ff @(posedge clk) begin
    inner <= ((IN_W+3)'(tap[2]) + (IN_W+3)'(tap[3])) * 4 - (IN_W+3)'(tap[1]) - (IN_W+3)'(tap[4]);
    outer_bits <= outer_full[OUTER_W-1:0];
  end

  if (POSITIVE) begin : g_positive
    assign outer = $signed({1'b0, outer_bits});
  end else begin : g_signed
    assign outer = $signed(outer_bits);
  end

  // Finish with 5 * inner + outer plus the rounding constant, and keep only the bits above SHIFT
  assign total = (IN_W+6)'(inner) * 5 + (IN_W+6)'(outer) + (IN_W+6)'(ROUND - EARLY_ROUND);

  always_ff @(posedge clk) begin
    sum <= total[SHIFT+OUT_W-1:SHIFT];
  end

  // Register the sum twice where it has many loads
  if (COPY) begin : g_copy
    always_ff @(posedge clk) begin
      sum_copy <= total[SHIFT+OUT_W-1:SHIFT];
    end
  end else begin : g_single
    assign sum_copy = sum;
  end

endmodule
