// Primed rows of one prediction
module mctf_primebuf #(
  parameter int INTS = 10,
  parameter int TAPS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,
  input  logic                          luma_load,
  input  logic                          chroma_load,
  input  logic [INTS-2:0][9:0]          luma_new_ints,
  input  logic [TAPS-1:0][15:0]         luma_new_taps,
  input  logic [INTS-1:0][9:0]          chroma_new_ints,
  output logic [3:0][INTS-2:0][9:0]     ints,
  output logic [3:0][TAPS-1:0][15:0]    taps,
  output logic [INTS-2:0][9:0]          luma_ints,
  output logic [TAPS-1:0][15:0]         luma_taps,
  output logic [INTS-1:0][9:0]          chroma_ints
);

  // Count the five luma rows of a prime
  // The rows always come as a whole prime in row order, so the count says
  // which row to write. No luma row keeps the last column, which only chroma
  // reads.
  logic [2:0] luma_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_row <= '0;
    end else if (luma_load) begin
      luma_row <= (luma_row == 3'd4) ? 3'd0 : luma_row + 3'd1;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic row_clk;
    logic [INTS-2:0][9:0]  row_ints;
    logic [TAPS-1:0][15:0] row_taps;

    mctf_clock_gate u_gate (
      .clk         (clk),
      .enable      (luma_load && luma_row == 3'(r)),
      .test_enable (test_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_ints <= luma_new_ints;
      row_taps <= luma_new_taps;
    end

    assign ints[r] = row_ints;
    assign taps[r] = row_taps;
  end

  logic last_clk;

  mctf_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (luma_load && luma_row == 3'd4),
    .test_enable (test_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    luma_ints <= luma_new_ints;
    luma_taps <= luma_new_taps;
  end

  // Keep the one chroma row above the first new row
  // Chroma interpolation reads no horizontal taps, so none are kept.
  logic chroma_clk;

  mctf_clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (chroma_load),
    .test_enable (test_en),
    .gated_clk   (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    chroma_ints <= chroma_new_ints;
  end

endmodule
