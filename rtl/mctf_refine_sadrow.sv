// SAD row sum and accumulator
module mctf_refine_sadrow #(
  parameter bit HOLD = 1'b0,
  parameter bit FINAL = 1'b0
) (
  input  logic clk,
  input  logic test_en,
  input  logic valid,
  input  logic sum_valid,
  input  logic sum_first,
  input  logic sum_last,
  input  logic signed [10:0] diff [8],
  output logic [15:0] sad
);

  logic gated_clk;
  logic [7:0] sign;
  logic [9:0] magnitude [8];
  logic [12:0] total;
  logic [12:0] row_sum;
  logic [15:0] partial;
  logic [15:0] next_partial;

  // Hold the differences as one's complement magnitudes
  mctf_clock_gate u_gate (
    .clk(clk),
    .enable(valid),
    .test_enable(test_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      sign[i] <= diff[i][10];
      magnitude[i] <= diff[i][10] ? ~diff[i][9:0] : diff[i][9:0];
    end
  end

  // Add the row, with the sign bits completing the two's complement negation
  always_comb begin
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 13'(magnitude[i]) + 13'(sign[i]);
    end
  end

  always_ff @(posedge clk) begin
    row_sum <= total;
  end

  // Accumulate the block
  assign next_partial = (sum_first ? 16'd0 : partial) + 16'(row_sum);

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      partial <= next_partial;
    end
  end

  // Keep the block total while the next pass accumulates
  logic [15:0] total_sad;

  if (HOLD) begin : g_hold
    always_ff @(posedge clk) begin
      if (sum_valid && sum_last) begin
        total_sad <= next_partial;
      end
    end
  end else begin : g_direct
    assign total_sad = partial;
  end

  // Give the total in the cycle of the last row already, for a best that takes it then
  if (FINAL) begin : g_final
    assign sad = (sum_valid && sum_last) ? next_partial : total_sad;
  end else begin : g_registered
    assign sad = total_sad;
  end

endmodule
