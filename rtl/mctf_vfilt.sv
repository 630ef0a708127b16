// Vertical filter and quarter-pel average of one prediction
module mctf_vfilt #(
  parameter bit EARLY_AVERAGE = 1'b0
) (
  input  logic             clk,
  input  logic             chroma,
  input  logic [2:0]       fx,
  input  logic [2:0]       fy,
  input  logic [5:0][9:0]  ints,
  input  logic [5:0][15:0] taps,
  input  logic [1:0][9:0]  right,
  output logic [9:0]       sample
);

  // Clip a rounded intermediate to the sample range
  function automatic logic [9:0] clip(input logic [17:0] value);
    if (value[17]) begin
      return 10'd0;
    end
    if (value[16:10] != 7'd0) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  logic        chroma_v1;
  logic [1:0]  fx_v1;
  logic [2:0]  fy_v1;
  logic [10:0] int_outer;
  logic [13:0] int_inner;
  logic [16:0] tap_outer;
  logic [19:0] tap_inner;

  // Start both 6-taps, or weight the chroma columns (ITU-T H.264 clause 8.4.2.2.2)
  // Chroma shares the adders of the inner sums: (8 - f) a + f b is a + m0 +
  // 2 m1 + 4 m2 with each m either a or b, which takes the four places of
  // 4 (G + H) - (F + I). Row 4 goes into the integer sum, row 5 into the tap sum.
  // The full and half samples of the pair ride in the outer sum of a 6-tap
  // that the position does not use: the tap sum carries the full sample, or
  // the half sample beside the vertical 6-tap, and the integer sum carries
  // the half sample beside the full sample or the centre.
  always_ff @(posedge clk) begin
    logic [13:0] int_first;
    logic [13:0] int_second;
    logic [13:0] int_third;
    logic [13:0] int_fourth;
    logic [13:0] int_carry;
    logic [19:0] tap_first;
    logic [19:0] tap_second;
    logic [19:0] tap_third;
    logic [19:0] tap_fourth;
    logic [19:0] tap_carry;
    logic [15:0] tap_pick;
    logic [16:0] tap_rounded;
    logic [9:0]  full;
    logic [9:0]  half;
    if (chroma) begin
      int_first = {2'b00, fx[2] ? right[0] : ints[4], 2'b00};
      int_second = {3'b000, fx[1] ? right[0] : ints[4], 1'b0};
      int_third = 14'(fx[0] ? right[0] : ints[4]);
      int_fourth = 14'(ints[4]);
      int_carry = 14'd0;
      tap_first = {8'd0, fx[2] ? right[1] : ints[5], 2'b00};
      tap_second = {9'd0, fx[1] ? right[1] : ints[5], 1'b0};
      tap_third = 20'(fx[0] ? right[1] : ints[5]);
      tap_fourth = 20'(ints[5]);
      tap_carry = 20'd0;
    end else begin
      int_first = {2'b00, ints[2], 2'b00};
      int_second = {2'b00, ints[3], 2'b00};
      int_third = ~14'(ints[1]);
      int_fourth = ~14'(ints[4]);
      int_carry = 14'd2;
      tap_first = {2'b00, taps[2], 2'b00};
      tap_second = {2'b00, taps[3], 2'b00};
      tap_third = ~20'(taps[1]);
      tap_fourth = ~20'(taps[4]);
      tap_carry = 20'd2;
    end
    tap_pick = (fy[1:0] == 2'd3) ? taps[3] : taps[2];
    tap_rounded = 17'(tap_pick) - 17'd10224;
    full = (fy[1:0] == 2'd3) ? ints[3] : ints[2];
    half = clip({{6{tap_rounded[16]}}, tap_rounded[16:5]});
    chroma_v1 <= chroma;
    fx_v1 <= fx[1:0];
    fy_v1 <= fy;
    if (fx[1:0] == 2'd2 || (fx[0] && fy[1:0] == 2'd0)) begin
      int_outer <= 11'(half);
    end else begin
      int_outer <= 11'(ints[0]) + 11'(ints[5]);
    end
    int_inner <= int_first + int_second + int_third + int_fourth + int_carry;
    if (fx[1:0] == 2'd0 || (fx[0] && fy[1:0] == 2'd0)) begin
      tap_outer <= 17'(full);
    end else if (fx[0] && fy[0]) begin
      tap_outer <= 17'(half);
    end else begin
      tap_outer <= 17'(taps[0]) + 17'(taps[5]);
    end
    tap_inner <= tap_first + tap_second + tap_third + tap_fourth + tap_carry;
  end

  logic [9:0]  first;
  logic [9:0]  second;

  // Finish both 6-taps, or weight the chroma rows, and pick the pair
  // The chroma rows take the adder of the integer 6-tap. The pair is the one
  // that ITU-T H.264 clause 8.4.2.2.1 names for the position.
  always_comb begin
    logic [16:0] int_first;
    logic [16:0] int_second;
    logic [16:0] int_third;
    logic [16:0] int_fourth;
    logic [16:0] int_sum;
    logic [21:0] tap_sum;
    logic [9:0]  vertical;
    logic [9:0]  centre;
    logic [12:0] upper;
    logic [12:0] lower;
    upper = int_inner[12:0];
    lower = tap_inner[12:0];
    if (chroma_v1) begin
      int_first = 17'(upper);
      int_second = 17'({fy_v1[0] ? lower : upper});
      int_third = 17'({fy_v1[1] ? lower : upper, 1'b0});
      int_fourth = 17'({fy_v1[2] ? lower : upper, 2'b00});
    end else begin
      int_first = 17'(int_outer);
      int_second = {{3{int_inner[13]}}, int_inner};
      int_third = 17'd0;
      int_fourth = {{1{int_inner[13]}}, int_inner, 2'b00};
    end
    int_sum = int_first + int_second + int_third + int_fourth + (chroma_v1 ? 17'd32 : 17'd16);
    tap_sum = 22'(tap_outer) + 22'd5 * {{2{tap_inner[19]}}, tap_inner} - 22'd327168;
    vertical = chroma_v1 ? int_sum[15:6] : clip({{6{int_sum[16]}}, int_sum[16:5]});
    centre = clip({{6{tap_sum[21]}}, tap_sum[21:10]});
    if (chroma_v1) begin
      first = vertical;
      second = vertical;
    end else if (fx_v1 == 2'd0) begin
      first = (fy_v1[1:0] == 2'd2) ? vertical : tap_outer[9:0];
      second = (fy_v1[1:0] == 2'd0) ? tap_outer[9:0] : vertical;
    end else if (fx_v1 == 2'd2) begin
      first = (fy_v1[1:0] == 2'd2) ? centre : int_outer[9:0];
      second = (fy_v1[1:0] == 2'd0) ? int_outer[9:0] : centre;
    end else begin
      first = (fy_v1[1:0] == 2'd2) ? centre : tap_outer[9:0];
      second = (fy_v1[1:0] == 2'd0) ? int_outer[9:0] : vertical;
    end
  end

  // Average the pair in the second stage, or in a third
  // Three lane groups a row leave no cycle for the third stage within the
  // read-to-output limit, so the average then joins the second stage.
  if (EARLY_AVERAGE) begin : g_early
    always_ff @(posedge clk) begin
      sample <= 10'((11'(first) + 11'(second) + 11'd1) >> 1);
    end
  end else begin : g_late
    logic [9:0] first_v2;
    logic [9:0] second_v2;

    always_ff @(posedge clk) begin
      first_v2 <= first;
      second_v2 <= second;
    end

    always_ff @(posedge clk) begin
      sample <= 10'((11'(first_v2) + 11'(second_v2) + 11'd1) >> 1);
    end
  end

endmodule
