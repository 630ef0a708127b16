// Six-tap filter array of a refinement engine
module mctf_refine_array #(
  parameter int GH_FIRST = 0
) (
  input  logic clk,
  input  logic test_en,
  input  logic shift,
  input  logic [139:0] feed_data,
  input  logic tap_int_row,
  output logic [9:0] plane_g [GH_FIRST:8],
  output logic [9:0] plane_b [9],
  output logic [9:0] plane_h [GH_FIRST:8],
  output logic [9:0] plane_j [9]
);

  function automatic logic [9:0] saturate(input logic signed [12:0] value);
    if (value < 0) begin
      return 10'd0;
    end
    if (value > 13'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  function automatic logic [9:0] sample(input logic [139:0] row, input int index);
    return row[10*index +: 10];
  endfunction

  // Keep the five rows before the fed one, which the filters take straight from the feed.
  // Odd rows are stored complemented to save the inverters of a plain shift.
  logic win_clk;
  logic [139:0] win [5];
  logic [139:0] prior [5];

  mctf_clock_gate u_win_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(test_en),
    .gated_clk(win_clk)
  );

  always_ff @(posedge win_clk) begin
    win[0] <= feed_data;
    for (int k = 1; k < 5; k++) begin
      win[k] <= ~win[k-1];
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_prior
    assign prior[k] = (k % 2 == 1) ? ~win[k] : win[k];
  end

  // Vertical sums h1 over 14 columns, then b over the integer row and j over h1
  logic signed [10:0] vert_tap [14][6];
  logic signed [16:0] h1 [14], h1_inner [14];
  logic [139:0] int_row;
  logic signed [10:0] horiz_tap [9][6];
  logic signed [11:0] b1 [9];
  logic signed [16:0] j_tap [9][6];
  logic signed [11:0] j1 [9];
  logic [9:0] full3 [GH_FIRST:8], full4 [GH_FIRST:8];
  logic [9:0] half_h3 [GH_FIRST:8], half_h4 [GH_FIRST:8];

  for (genvar col = 0; col < 14; col++) begin : g_vert
    for (genvar t = 0; t < 6; t++) begin : g_tap
      assign vert_tap[col][t] = $signed({1'b0, sample((t == 5) ? feed_data : prior[4 - t], col)});
    end
    mctf_refine_sixtap #(.IN_W(11), .ROUND(0), .COPY(col >= 1 && col <= 12)) u_filter (
      .clk(clk),
      .tap(vert_tap[col]),
      .sum(h1[col]),
      .sum_copy(h1_inner[col])
    );
  end

  // Take the integer row from the window as h1 leaves the vertical filters, from the deeper
  // place when tap_int_row is 1. Each engine sets the tap by how its window has shifted since
  // the row was fed.
  assign int_row = tap_int_row ? prior[4] : prior[3];

  always_ff @(posedge clk) begin
    for (int k = GH_FIRST; k < 9; k++) begin
      full3[k] <= sample(int_row, k + 2);
      full4[k] <= ~full3[k];
      half_h3[k] <= saturate(13'((18'(h1[k + 2]) + 18'sd16) >>> 5));
      half_h4[k] <= ~half_h3[k];
    end
  end

  // Feed the four inner taps of the centre filters from a second register of each vertical sum.
  // A sum has seven loads spread over six filters, and their buffering in placement left the
  // centre's first stage up to 65 ps short of the clock.
  for (genvar col = 0; col < 9; col++) begin : g_horiz
    for (genvar t = 0; t < 6; t++) begin : g_tap
      assign horiz_tap[col][t] = $signed({1'b0, sample(int_row, col + t)});
      assign j_tap[col][t] = (t == 0 || t == 5) ? h1[col + t] : h1_inner[col + t];
    end
    mctf_refine_sixtap #(.IN_W(11), .ROUND(16), .SHIFT(5)) u_filter (
      .clk(clk),
      .tap(horiz_tap[col]),
      .sum(b1[col]),
      .sum_copy()
    );
    // The centre sample spans -839 to 1862 before clipping, since the product of the taps sums
    // to 1864 over its positive and -840 over its negative weights, so 12 bits hold it.
    mctf_refine_sixtap #(.IN_W(17), .ROUND(512), .SHIFT(10), .POSITIVE(1'b0), .OUT_W(12)) u_centre (
      .clk(clk),
      .tap(j_tap[col]),
      .sum(j1[col]),
      .sum_copy()
    );
  end

  // Planes of the row, integer g, horizontal half b, vertical half h and centre j
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      plane_b[k] = saturate(13'(b1[k]));
      plane_j[k] = saturate(13'(j1[k]));
    end
    for (int k = GH_FIRST; k < 9; k++) begin
      plane_g[k] = ~full4[k];
      plane_h[k] = ~half_h4[k];
    end
  end

endmodule
