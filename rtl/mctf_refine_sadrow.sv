// SAD row sum and accumulator
module mctf_refine_sadrow (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic valid,
  input  logic first,
  input  logic last,
  input  logic signed [10:0] diff [8],
  output logic [15:0] sad,
  output logic done
);

  logic gated_clk;
  logic [7:0] sign;
  logic [9:0] magnitude [8];
  logic [12:0] total;
  logic [12:0] row_sum;
  logic diff_valid, diff_first, diff_last;
  logic sum_valid, sum_first, sum_last;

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
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      sad <= (sum_first ? 16'd0 : sad) + 16'(row_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
      sum_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      diff_valid <= valid;
      sum_valid <= diff_valid;
      done <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    diff_first <= first;
    diff_last <= last;
    sum_first <= diff_first;
    sum_last <= diff_last;
  end

endmodule
