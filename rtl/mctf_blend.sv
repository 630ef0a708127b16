// Overlap blender
module mctf_blend #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        pr_valid,
  input  logic [1:0]                  pr_group,
  input  logic [3:0]                  pr_index,
  input  logic                        pr_parity,
  input  logic [4:0]                  pr_stamp,
  input  logic [LANES-1:0][3:0][9:0]  pr_pred,

  output logic                        bl_early,
  output logic                        bl_valid,
  output logic [1:0]                  bl_group,
  output logic                        bl_parity,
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

  // Write a weight as up to three signed powers of two
  // Every weight and its complement to 64 needs at most three terms, so each
  // product is a few shifted rows and no stage holds a whole multiplier.
  typedef struct packed {
    logic [2:0]      used;
    logic [2:0]      minus;
    logic [2:0][2:0] shift;
  } terms_t;

  function automatic terms_t terms(input logic [5:0] weight);
    terms_t t;
    t = '0;
    case (weight)
      6'd38: t = '{used: 3'b111, minus: 3'b000, shift: '{3'd1, 3'd2, 3'd5}};
      6'd50: t = '{used: 3'b111, minus: 3'b000, shift: '{3'd1, 3'd4, 3'd5}};
      6'd59: t = '{used: 3'b111, minus: 3'b110, shift: '{3'd0, 3'd2, 3'd6}};
      6'd63: t = '{used: 3'b011, minus: 3'b010, shift: '{3'd0, 3'd0, 3'd6}};
      6'd44: t = '{used: 3'b111, minus: 3'b000, shift: '{3'd2, 3'd3, 3'd5}};
      6'd61: t = '{used: 3'b111, minus: 3'b110, shift: '{3'd0, 3'd1, 3'd6}};
      6'd26: t = '{used: 3'b111, minus: 3'b000, shift: '{3'd1, 3'd3, 3'd4}};
      6'd14: t = '{used: 3'b011, minus: 3'b010, shift: '{3'd0, 3'd1, 3'd4}};
      6'd5:  t = '{used: 3'b011, minus: 3'b000, shift: '{3'd0, 3'd0, 3'd2}};
      6'd1:  t = '{used: 3'b001, minus: 3'b000, shift: '{3'd0, 3'd0, 3'd0}};
      6'd20: t = '{used: 3'b011, minus: 3'b000, shift: '{3'd0, 3'd2, 3'd4}};
      6'd3:  t = '{used: 3'b011, minus: 3'b000, shift: '{3'd0, 3'd0, 3'd1}};
      default: t = '0;
    endcase
    return t;
  endfunction

  // Count the rows that a weight negates
  function automatic logic [2:0] negated(input terms_t t);
    return 3'(t.used[0] & t.minus[0]) + 3'(t.used[1] & t.minus[1]) + 3'(t.used[2] & t.minus[2]);
  endfunction

  // Add three rows into two
  function automatic logic [1:0][22:0] compress(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [1:0][22:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = {(a[21:0] & b[21:0]) | (a[21:0] & c[21:0]) | (b[21:0] & c[21:0]), 1'b0};
    return rows;
  endfunction

  // Reduce up to thirteen rows to two
  function automatic logic [1:0][22:0] reduce(input logic [12:0][22:0] rows);
    logic [12:0][22:0] level;
    logic [1:0][22:0]  pair;
    int count;
    level = rows;
    count = 13;
    while (count > 2) begin
      logic [12:0][22:0] next;
      int taken;
      int made;
      next = '0;
      taken = 0;
      made = 0;
      while (taken + 3 <= count) begin
        pair = compress(level[taken], level[taken + 1], level[taken + 2]);
        next[made] = pair[0];
        next[made + 1] = pair[1];
        taken = taken + 3;
        made = made + 2;
      end
      while (taken < count) begin
        next[made] = level[taken];
        taken = taken + 1;
        made = made + 1;
      end
      level = next;
      count = made;
    end
    return {level[1], level[0]};
  endfunction

  // Form one weighted row of a sample or of a carry-save pair half
  function automatic logic [22:0] row_of(input logic [22:0] value, input terms_t t, input int k);
    logic [22:0] shifted;
    shifted = value << t.shift[k];
    if (!t.used[k]) begin
      return 23'd0;
    end
    return t.minus[k] ? ~shifted : shifted;
  endfunction

  // Weight the horizontal pairs into carry-save form
  // The four-weight sum is factored exactly as wy A + (64 - wy) B with
  // A = wx Pown + (64 - wx) Ph and B = wx Pv + (64 - wx) Pd.
  logic                         w1_valid;
  logic [1:0]                   w1_group;
  logic                         w1_parity;
  logic [4:0]                   w1_stamp;
  logic [5:0]                   w1_weight;
  logic [LANES-1:0][1:0][22:0]  w1_upper;
  logic [LANES-1:0][1:0][22:0]  w1_lower;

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
    w1_stamp <= pr_stamp;
    w1_weight <= chroma ? chroma_weight(pr_index[1:0]) : luma_weight(pr_index[2:0]);
    for (int l = 0; l < LANES; l++) begin
      logic [3:0]        x;
      logic [5:0]        wx;
      terms_t            near;
      terms_t            far;
      logic [12:0][22:0] upper_rows;
      logic [12:0][22:0] lower_rows;
      x = 4'(pr_group * LANES + l);
      wx = chroma ? chroma_weight(x[2:1]) : luma_weight(x[2:0]);
      near = terms(wx);
      far = terms(6'd0 - wx);
      upper_rows = '0;
      lower_rows = '0;
      for (int k = 0; k < 3; k++) begin
        upper_rows[k] = row_of(23'(pr_pred[l][0]), near, k);
        upper_rows[3 + k] = row_of(23'(pr_pred[l][1]), far, k);
        lower_rows[k] = row_of(23'(pr_pred[l][2]), near, k);
        lower_rows[3 + k] = row_of(23'(pr_pred[l][3]), far, k);
      end
      upper_rows[6] = 23'(negated(near)) + 23'(negated(far));
      lower_rows[6] = 23'(negated(near)) + 23'(negated(far));
      w1_upper[l] <= reduce(upper_rows);
      w1_lower[l] <= reduce(lower_rows);
    end
  end

  // Weight the vertical pair into carry-save form
  // The constant rounds the sum and carries the +1 of every negated row, and one
  // more for the source that the temporal filter subtracts as a complement.
  always_ff @(posedge clk) begin
    if (rst) begin
      bl_valid <= 1'b0;
    end else begin
      bl_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    terms_t near;
    terms_t far;
    near = terms(w1_weight);
    far = terms(6'd0 - w1_weight);
    bl_group <= w1_group;
    bl_parity <= w1_parity;
    bl_stamp <= w1_stamp;
    for (int l = 0; l < LANES; l++) begin
      logic [12:0][22:0] rows;
      logic [1:0][22:0]  pair;
      for (int k = 0; k < 3; k++) begin
        rows[k] = row_of(w1_upper[l][0], near, k);
        rows[3 + k] = row_of(w1_upper[l][1], near, k);
        rows[6 + k] = row_of(w1_lower[l][0], far, k);
        rows[9 + k] = row_of(w1_lower[l][1], far, k);
      end
      rows[12] = 23'd2049 + 23'({negated(near), 1'b0}) + 23'({negated(far), 1'b0});
      pair = reduce(rows);
      bl_sum[l] <= pair[0];
      bl_carry[l] <= pair[1];
    end
  end

  assign bl_early = w1_valid & (w1_group == 2'd0);

endmodule
