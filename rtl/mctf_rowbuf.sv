// Sliding buffer of six filtered rows
module mctf_rowbuf #(
  parameter int INTS = 10,
  parameter int TAPS = 8,
  parameter bit STAGED = 1'b1,
  parameter bit TAKES = 1'b1
) (
  input  logic                          clk,
  input  logic                          test_en,
  input  logic                          stage_load,
  input  logic [INTS-1:0][9:0]          stage_ints,
  input  logic [TAPS-1:0][15:0]         stage_taps,
  input  logic                          step,
  input  logic                          commit,
  input  logic                          chroma,
  input  logic                          use_own,
  input  logic                          take,
  input  logic [3:0][INTS-2:0][9:0]     take_ints,
  input  logic [3:0][TAPS-1:0][15:0]    take_taps,
  input  logic [INTS-1:0][9:0]          take_high_ints,
  input  logic [TAPS-1:0][15:0]         take_high_taps,
  input  logic [INTS-1:0][9:0]          own_ints,
  input  logic [TAPS-1:0][15:0]         own_taps,
  input  logic [3:0][INTS-2:0][9:0]     prime_ints,
  input  logic [3:0][TAPS-1:0][15:0]    prime_taps,
  input  logic [INTS-2:0][9:0]          prime_luma_ints,
  input  logic [TAPS-1:0][15:0]         prime_luma_taps,
  input  logic [INTS-1:0][9:0]          prime_chroma_ints,
  output logic [5:0][INTS-2:0][9:0]     ints,
  output logic [1:0][9:0]               edge_ints,
  output logic [5:0][TAPS-1:0][15:0]    taps
);

  // Only chroma reads the last column, and only in rows 4 and 5, so rows 0 to 3
  // do not hold it.
  logic row_clk;
  logic [3:0][INTS-2:0][9:0]  low_ints;
  logic [3:0][TAPS-1:0][15:0] low_taps;
  logic [1:0][INTS-1:0][9:0]  high_ints;
  logic [1:0][TAPS-1:0][15:0] high_taps;
  logic [INTS-1:0][9:0]       next_ints;
  logic [TAPS-1:0][15:0]      next_taps;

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

  // Hold the prediction's own read of the next row until the row steps
  // The read may come a cycle or two before the own buffer's read that steps
  // every buffer, and the rows above are still in use until then.
  if (STAGED) begin : g_stage
    logic stage_clk;
    logic [INTS-1:0][9:0]  held_ints;
    logic [TAPS-1:0][15:0] held_taps;

    mctf_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (test_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held_ints <= stage_ints;
      held_taps <= stage_taps;
    end

    assign next_ints = use_own ? own_ints : held_ints;
    assign next_taps = use_own ? own_taps : held_taps;
  end else begin : g_direct
    assign next_ints = own_ints;
    assign next_taps = own_taps;
  end

  mctf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_en),
    .gated_clk   (row_clk)
  );

  // Shift rows 1 to 5 down, or take rows 0 to 4 from the primed rows
  // A buffer whose vector turns to the own integer vector at the middle row
  // takes the own buffer's rows instead, since they are the rows it needs.
  logic [3:0][INTS-2:0][9:0]  above_ints;
  logic [3:0][TAPS-1:0][15:0] above_taps;
  logic [INTS-1:0][9:0]       above_high_ints;
  logic [TAPS-1:0][15:0]      above_high_taps;

  if (TAKES) begin : g_take
    always_comb begin
      for (int r = 0; r < 4; r++) begin
        above_ints[r] = take ? take_ints[r] : ints[r + 1];
        above_taps[r] = take ? take_taps[r] : taps[r + 1];
      end
      above_high_ints = take ? take_high_ints : high_ints[1];
      above_high_taps = take ? take_high_taps : high_taps[1];
    end
  end else begin : g_keep
    always_comb begin
      for (int r = 0; r < 4; r++) begin
        above_ints[r] = ints[r + 1];
        above_taps[r] = taps[r + 1];
      end
      above_high_ints = high_ints[1];
      above_high_taps = high_taps[1];
    end
  end

  always_ff @(posedge row_clk) begin
    for (int r = 0; r < 4; r++) begin
      low_ints[r] <= commit ? prime_ints[r] : above_ints[r];
      low_taps[r] <= commit ? prime_taps[r] : above_taps[r];
    end
    high_ints[0][INTS-2:0] <= !commit ? above_high_ints[INTS-2:0] : chroma ? prime_chroma_ints[INTS-2:0] : prime_luma_ints;
    high_taps[0] <= commit ? prime_luma_taps : above_high_taps;
    high_ints[1] <= next_ints;
    high_taps[1] <= next_taps;

    // Take the last column of row 4 from the chroma prime at every commit
    // Only chroma rows read it, and chroma row 0 of every block commits, so a
    // luma prime needs no last column.
    high_ints[0][INTS-1] <= commit ? prime_chroma_ints[INTS-1] : above_high_ints[INTS-1];
  end

endmodule
