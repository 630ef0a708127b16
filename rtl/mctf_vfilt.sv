// Vertical filter and quarter-pel average of one prediction
module mctf_vfilt (
  input  logic             clk,
  input  logic             chroma,
  input  logic [2:0]       fx,
  input  logic [2:0]       fy,
  input  logic [5:0][9:0]  ints,
  input  logic [5:0][16:0] taps,
  input  logic [3:0][9:0]  corners,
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
  logic [2:0]  fx_v1;
  logic [2:0]  fy_v1;
  logic [10:0] int_outer;
  logic [13:0] int_inner;
  logic [17:0] tap_outer;
  logic [19:0] tap_inner;
  logic [9:0]  full_v1;
  logic [9:0]  half_v1;

  // Start both 6-taps, or weight the chroma columns (ITU-T H.264 clause 8.4.2.2.2)
  always_ff @(posedge clk) begin
    logic [10:0] int_middle;
    logic [10:0] int_side;
    logic [18:0] tap_middle;
    logic [18:0] tap_side;
    logic [16:0] tap_pick;
    logic [17:0] tap_rounded;
    logic [3:0]  fx_rest;
    int_middle = 11'(ints[2]) + 11'(ints[3]);
    int_side = 11'(ints[1]) + 11'(ints[4]);
    tap_middle = {{2{taps[2][16]}}, taps[2]} + {{2{taps[3][16]}}, taps[3]};
    tap_side = {{2{taps[1][16]}}, taps[1]} + {{2{taps[4][16]}}, taps[4]};
    tap_pick = (fy[1:0] == 2'd3) ? taps[3] : taps[2];
    tap_rounded = {tap_pick[16], tap_pick} + 18'd16;
    fx_rest = 4'd8 - 4'(fx);
    chroma_v1 <= chroma;
    fx_v1 <= fx;
    fy_v1 <= fy;
    int_outer <= 11'(ints[0]) + 11'(ints[5]);
    int_inner <= {1'b0, int_middle, 2'b00} - {3'b000, int_side};
    if (chroma) begin
      tap_outer <= 18'(fx_rest) * 18'(corners[0]) + 18'(fx) * 18'(corners[1]);
      tap_inner <= 20'(fx_rest) * 20'(corners[2]) + 20'(fx) * 20'(corners[3]);
    end else begin
      tap_outer <= {taps[0][16], taps[0]} + {taps[5][16], taps[5]};
      tap_inner <= {tap_middle[17:0], 2'b00} - {tap_side[18], tap_side};
    end
    full_v1 <= (fy[1:0] == 2'd3) ? ints[3] : ints[2];
    half_v1 <= clip({{5{tap_rounded[17]}}, tap_rounded[17:5]});
  end

  logic        chroma_v2;
  logic [1:0]  fx_v2;
  logic [1:0]  fy_v2;
  logic [9:0]  vertical_v2;
  logic [9:0]  centre_v2;
  logic [9:0]  full_v2;
  logic [9:0]  half_v2;

  // Finish both 6-taps, or weight the chroma rows
  always_ff @(posedge clk) begin
    logic [16:0] int_sum;
    logic [21:0] tap_sum;
    logic [3:0]  fy_rest;
    logic [16:0] chroma_sum;
    int_sum = {6'd0, int_outer} + 17'd5 * {{3{int_inner[13]}}, int_inner} + 17'd16;
    tap_sum = {{4{tap_outer[17]}}, tap_outer} + 22'd5 * {{2{tap_inner[19]}}, tap_inner} + 22'd512;
    fy_rest = 4'd8 - 4'(fy_v1);
    chroma_sum = 17'(fy_rest) * 17'(tap_outer[12:0]) + 17'(fy_v1) * 17'(tap_inner[12:0]) + 17'd32;
    chroma_v2 <= chroma_v1;
    fx_v2 <= fx_v1[1:0];
    fy_v2 <= fy_v1[1:0];
    vertical_v2 <= clip({{6{int_sum[16]}}, int_sum[16:5]});
    centre_v2 <= chroma_v1 ? chroma_sum[15:6] : clip({{6{tap_sum[21]}}, tap_sum[21:10]});
    full_v2 <= full_v1;
    half_v2 <= half_v1;
  end

  // Pick the pair averaged at this position, ITU-T H.264 clause 8.4.2.2.1
  always_ff @(posedge clk) begin
    logic [9:0] first;
    logic [9:0] second;
    logic [1:0] fx_luma;
    logic [1:0] fy_luma;
    fx_luma = fx_v2;
    fy_luma = fy_v2;
    if (chroma_v2) begin
      first = centre_v2;
      second = centre_v2;
    end else if (fx_luma == 2'd0) begin
      first = (fy_luma == 2'd2) ? vertical_v2 : full_v2;
      second = (fy_luma == 2'd0) ? full_v2 : vertical_v2;
    end else if (fx_luma == 2'd2) begin
      first = (fy_luma == 2'd2) ? centre_v2 : half_v2;
      second = (fy_luma == 2'd0) ? half_v2 : centre_v2;
    end else begin
      first = (fy_luma == 2'd0) ? full_v2 : (fy_luma == 2'd2) ? centre_v2 : half_v2;
      second = (fy_luma == 2'd0) ? half_v2 : vertical_v2;
    end
    sample <= 10'((11'(first) + 11'(second) + 11'd1) >> 1);
  end

endmodule
