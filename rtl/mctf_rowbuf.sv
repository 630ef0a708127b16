// Sliding buffer of six filtered rows
module mctf_rowbuf #(
  parameter int INTS = 10,
  parameter int TAPS = 8
) (
  input  logic                          clk,
  input  logic                          test_en,
  input  logic                          shift,
  input  logic                          load_low,
  input  logic                          load_high,
  input  logic [INTS-1:0][9:0]          new_ints,
  input  logic [TAPS-1:0][15:0]         new_taps,
  input  logic [4:0][INTS-1:0][9:0]     load_ints,
  input  logic [4:0][TAPS-1:0][15:0]    load_taps,
  output logic [5:0][INTS-2:0][9:0]     ints,
  output logic [1:0][9:0]               edge_ints,
  output logic [5:0][TAPS-1:0][15:0]    taps
);

  // Only chroma reads the last column, and only in rows 4 and 5, so rows 0 to 3
  // do not hold it.
  logic low_clk;
  logic high_clk;
  logic [3:0][INTS-2:0][9:0]  low_ints;
  logic [3:0][TAPS-1:0][15:0] low_taps;
  logic [1:0][INTS-1:0][9:0]  high_ints;
  logic [1:0][TAPS-1:0][15:0] high_taps;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ints[r] = low_ints[r];
    end
    for (int r = 0; r < 2; r++) begin
      ints[4 + r] = high_ints[r][INTS-2:0];
      edge_ints[r] = high_ints[r][INTS-1];
    end
  end

  assign taps = {high_taps, low_taps};

  mctf_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (shift | load_low),
    .test_enable (test_en),
    .gated_clk   (low_clk)
  );

  mctf_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (shift | load_high),
    .test_enable (test_en),
    .gated_clk   (high_clk)
  );

  // Shift rows 1 to 4 down, or load rows 0 to 3 at once
  always_ff @(posedge low_clk) begin
    for (int r = 0; r < 4; r++) begin
      low_ints[r] <= load_low ? load_ints[r][INTS-2:0] : ints[r + 1];
      low_taps[r] <= load_low ? load_taps[r] : taps[r + 1];
    end
  end

  // Shift in the newest row, or load rows 4 and 5 at once
  // A high load brings row 5 on the new-row inputs.
  always_ff @(posedge high_clk) begin
    high_ints[0] <= load_high ? load_ints[4] : high_ints[1];
    high_taps[0] <= load_high ? load_taps[4] : taps[5];
    high_ints[1] <= new_ints;
    high_taps[1] <= new_taps;
  end

endmodule
