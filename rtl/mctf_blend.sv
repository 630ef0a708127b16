// Overlap blender
module mctf_blend #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        pr_valid,
  input  logic [1:0]                  pr_group,
  input  logic [3:0]                  pr_index,
  input  logic [1:0]                  pr_next_group,
  input  logic [3:0]                  pr_next_index,
  input  logic                        pr_parity,
  input  logic [4:0]                  pr_stamp,
  input  logic [LANES-1:0][3:0][9:0]  pr_pred,

  output logic                        bl_early,
  output logic                        bl_valid,
  output logic [1:0]                  bl_group,
  output logic                        bl_parity,
  output logic                        bl_chroma,
  output logic [4:0]                  bl_stamp,
  output logic [LANES-1:0][22:0]      bl_sum,
  output logic [LANES-1:0][22:0]      bl_carry
);

  // Look up the raised-cosine weights, W16[4..11] and W8[2..5]
  function automatic logic [5:0] luma_weight(input logic [2:0] position);
    case (position)
      3'd0, 3'd7: return 6'd38;
      3'd1, 3'd6: return 6'd50;
      3'd2, 3'd5: return 6'd59;
      default:    return 6'd63;
    endcase
  endfunction

  function automatic logic [5:0] chroma_weight(input logic [1:0] position);
    case (position)
      2'd0, 2'd3: return 6'd44;
      default:    return 6'd61;
    endcase
  endfunction

  // Add three rows into two
  function automatic logic [1:0][21:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [1:0][21:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = {(a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]), 1'b0};
    return rows;
  endfunction

  // Mix two values by w and 64 - w in carry-save form
  // w a + (64 - w) b is b plus one row per bit of w, each row a or b, so no
  // row needs a multiplier. The eighth row takes a constant.
  function automatic logic [1:0][21:0] mix(input logic [5:0] w, input logic [15:0] a, input logic [15:0] b,
                                           input logic [21:0] constant);
    logic [7:0][21:0] rows;
    logic [1:0][21:0] first;
    logic [1:0][21:0] second;
    logic [1:0][21:0] third;
    logic [1:0][21:0] fourth;
    logic [1:0][21:0] fifth;
    for (int i = 0; i < 6; i++) begin
      rows[i] = 22'(w[i] ? a : b) << i;
    end
    rows[6] = 22'(b);
    rows[7] = constant;
    first = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], rows[4], rows[5]);
    third = compress(first[0], first[1], second[0]);
    fourth = compress(second[1], rows[6], rows[7]);
    fifth = compress(third[0], third[1], fourth[0]);
    return compress(fifth[0], fifth[1], fourth[1]);
  endfunction

  // Mix two carry-save pairs by w and 64 - w
  // The same rows as mix, taken once from each half of a pair, so that the
  // first stage needs no carry-propagate adder.
  function automatic logic [1:0][21:0] mix_pairs(input logic [5:0] w, input logic [1:0][15:0] a,
                                                 input logic [1:0][15:0] b, input logic [21:0] constant);
    logic [14:0][21:0] rows;
    logic [4:0][1:0][21:0] level1;
    logic [1:0][21:0] last1;
    logic [2:0][1:0][21:0] level2;
    logic [1:0][1:0][21:0] level3;
    logic [1:0][21:0] level4;
    logic [1:0][21:0] level5;
    for (int i = 0; i < 6; i++) begin
      rows[2 * i] = 22'(w[i] ? a[0] : b[0]) << i;
      rows[2 * i + 1] = 22'(w[i] ? a[1] : b[1]) << i;
    end
    rows[12] = 22'(b[0]);
    rows[13] = 22'(b[1]);
    rows[14] = constant;
    for (int k = 0; k < 5; k++) begin
      level1[k] = compress(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    level2[0] = compress(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = compress(level1[1][1], level1[2][0], level1[2][1]);
    level2[2] = compress(level1[3][0], level1[3][1], level1[4][0]);
    last1 = level1[4];
    level3[0] = compress(level2[0][0], level2[0][1], level2[1][0]);
    level3[1] = compress(level2[1][1], level2[2][0], level2[2][1]);
    level4 = compress(level3[0][0], level3[0][1], level3[1][0]);
    level5 = compress(level4[0], level4[1], level3[1][1]);
    return compress(level5[0], level5[1], last1[1]);
  endfunction

  // Look up each lane's horizontal weight a cycle ahead
  // The group register fans out to every lane's weighting, so the weights are
  // taken from the interpolator's stage before and held here in step with it.
  logic [LANES-1:0][5:0]        lane_weight;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] x;
      x = 4'(pr_next_group * LANES + l);
      lane_weight[l] <= pr_next_index[3] ? chroma_weight(x[2:1]) : luma_weight(x[2:0]);
    end
  end

  // Weight the horizontal pairs
  // The four-weight sum is factored exactly as wy A + (64 - wy) B with
  // A = wx Pown + (64 - wx) Ph and B = wx Pv + (64 - wx) Pd.
  logic                         w1_valid;
  logic [1:0]                   w1_group;
  logic                         w1_parity;
  logic                         w1_chroma;
  logic [4:0]                   w1_stamp;
  logic [5:0]                   w1_weight;
  logic [LANES-1:0][1:0][15:0]  w1_upper;
  logic [LANES-1:0][1:0][15:0]  w1_lower;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= pr_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic chroma;
    chroma = pr_index[3];
    w1_group <= pr_group;
    w1_parity <= pr_parity;
    w1_chroma <= chroma;
    w1_stamp <= pr_stamp;
    w1_weight <= chroma ? chroma_weight(pr_index[1:0]) : luma_weight(pr_index[2:0]);
    for (int l = 0; l < LANES; l++) begin
      logic [5:0]       wx;
      logic [1:0][21:0] upper;
      logic [1:0][21:0] lower;
      wx = lane_weight[l];
      upper = mix(wx, 16'(pr_pred[l][0]), 16'(pr_pred[l][1]), 22'd0);
      lower = mix(wx, 16'(pr_pred[l][2]), 16'(pr_pred[l][3]), 22'd0);
      // Keep both rows, since each is below 2^16 when their exact sum is
      w1_upper[l] <= {16'(upper[1]), 16'(upper[0])};
      w1_lower[l] <= {16'(lower[1]), 16'(lower[0])};
    end
  end

  // Weight the vertical pair into carry-save form
  // The constant rounds the sum and adds the 1 that completes the source's
  // complement in the temporal filter.
  always_ff @(posedge clk) begin
    if (rst) begin
      bl_valid <= 1'b0;
    end else begin
      bl_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    bl_group <= w1_group;
    bl_parity <= w1_parity;
    bl_chroma <= w1_chroma;
    bl_stamp <= w1_stamp;
    for (int l = 0; l < LANES; l++) begin
      logic [1:0][21:0] pair;
      pair = mix_pairs(w1_weight, w1_upper[l], w1_lower[l], 22'd2049);
      bl_sum[l] <= 23'(pair[0]);
      bl_carry[l] <= 23'(pair[1]);
    end
  end

  assign bl_early = w1_valid & (w1_group == 2'd0);

endmodule
