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

  // Weight two samples by 8 - f and f
  // (8 - f) a + f b is a plus one row per bit of f, each row a or b.
  function automatic logic [15:0] bilinear(input logic [2:0] f, input logic [12:0] a, input logic [12:0] b);
    logic [15:0] sum;
    sum = 16'(a);
    for (int i = 0; i < 3; i++) begin
      sum = sum + (16'(f[i] ? b : a) << i);
    end
    return sum;
  endfunction

  logic        chroma_v1;
  logic [1:0]  fx_v1;
  logic [2:0]  fy_v1;
  logic [10:0] int_outer;
  logic [13:0] int_inner;
  logic [16:0] tap_outer;
  logic [19:0] tap_inner;
  logic [9:0]  full_v1;
  logic [9:0]  half_v1;

  // Start both 6-taps, or weight the chroma columns (ITU-T H.264 clause 8.4.2.2.2)
  // The taps carry an offset of 10240, which the rounding constants take back.
  // Chroma rows 4 and 5 of the own column are ints[4] and ints[5].
  always_ff @(posedge clk) begin
    logic [10:0] int_middle;
    logic [10:0] int_side;
    logic [16:0] tap_middle;
    logic [16:0] tap_side;
    logic [15:0] tap_pick;
    logic [16:0] tap_rounded;
    int_middle = 11'(ints[2]) + 11'(ints[3]);
    int_side = 11'(ints[1]) + 11'(ints[4]);
    tap_middle = 17'(taps[2]) + 17'(taps[3]);
    tap_side = 17'(taps[1]) + 17'(taps[4]);
    tap_pick = (fy[1:0] == 2'd3) ? taps[3] : taps[2];
    tap_rounded = 17'(tap_pick) - 17'd10224;
    chroma_v1 <= chroma;
    fx_v1 <= fx[1:0];
    fy_v1 <= fy;
    int_outer <= 11'(ints[0]) + 11'(ints[5]);
    int_inner <= {1'b0, int_middle, 2'b00} - {3'b000, int_side};
    if (chroma) begin
      tap_outer <= 17'(bilinear(fx, 13'(ints[4]), 13'(right[0])));
      tap_inner <= 20'(bilinear(fx, 13'(ints[5]), 13'(right[1])));
    end else begin
      tap_outer <= 17'(taps[0]) + 17'(taps[5]);
      tap_inner <= {1'b0, tap_middle, 2'b00} - {3'b000, tap_side};
    end
    full_v1 <= (fy[1:0] == 2'd3) ? ints[3] : ints[2];
    half_v1 <= clip({{6{tap_rounded[16]}}, tap_rounded[16:5]});
  end

  logic [9:0]  first;
  logic [9:0]  second;

  // Finish both 6-taps, or weight the chroma rows, and pick the pair
  // The pair is the one that ITU-T H.264 clause 8.4.2.2.1 names for the position.
  always_comb begin
    logic [16:0] int_sum;
    logic [21:0] tap_sum;
    logic [15:0] chroma_sum;
    logic [9:0]  vertical;
    logic [9:0]  centre;
    int_sum = {6'd0, int_outer} + 17'd5 * {{3{int_inner[13]}}, int_inner} + 17'd16;
    tap_sum = 22'(tap_outer) + 22'd5 * {{2{tap_inner[19]}}, tap_inner} - 22'd327168;
    chroma_sum = bilinear(fy_v1, tap_outer[12:0], tap_inner[12:0]) + 16'd32;
    vertical = clip({{6{int_sum[16]}}, int_sum[16:5]});
    centre = chroma_v1 ? chroma_sum[15:6] : clip({{6{tap_sum[21]}}, tap_sum[21:10]});
    if (chroma_v1) begin
      first = centre;
      second = centre;
    end else if (fx_v1 == 2'd0) begin
      first = (fy_v1[1:0] == 2'd2) ? vertical : full_v1;
      second = (fy_v1[1:0] == 2'd0) ? full_v1 : vertical;
    end else if (fx_v1 == 2'd2) begin
      first = (fy_v1[1:0] == 2'd2) ? centre : half_v1;
      second = (fy_v1[1:0] == 2'd0) ? half_v1 : centre;
    end else begin
      first = (fy_v1[1:0] == 2'd0) ? full_v1 : (fy_v1[1:0] == 2'd2) ? centre : half_v1;
      second = (fy_v1[1:0] == 2'd0) ? half_v1 : vertical;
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
