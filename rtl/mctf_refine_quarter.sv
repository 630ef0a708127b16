// Quarter-pel refinement engine
module mctf_refine_quarter (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic start,
  input  logic [15:0] start_sad,
  input  logic signed [2:0] start_dx,
  input  logic signed [2:0] start_dy,
  input  logic [139:0] feed_row,
  input  logic [79:0] source,
  output logic busy,
  output logic pass_end,
  output logic [3:0] pass_index,
  output logic fetch,
  output logic fetch_last,
  output logic done,
  output logic [15:0] best_sad,
  output logic signed [2:0] best_dx,
  output logic signed [2:0] best_dy
);

  // Quarter-pel steps in trial order
  localparam logic signed [2:0] QUARTER_DX [8] = '{-3'sd1, 3'sd0, 3'sd1, -3'sd1, 3'sd1, -3'sd1, 3'sd0, 3'sd1};
  localparam logic signed [2:0] QUARTER_DY [8] = '{-3'sd1, -3'sd1, -3'sd1, 3'sd0, 3'sd0, 3'sd1, 3'sd1, 3'sd1};

  typedef struct packed {
    logic int_col;
    logic int_row;
    logic early;
  } pass_tag_t;

  typedef struct packed {
    logic [15:0] sad;
    logic signed [1:0] hx;
    logic signed [1:0] hy;
  } hand_t;

  // Pass over the 14 region rows around the half-pel best, one a cycle
  pass_tag_t pass_tag;
  logic pass_shift;
  hand_t hand_pass, hand_wait;

  assign pass_end = busy && (pass_index == 4'd13);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pass_index <= '0;
    end else if (start) begin
      busy <= 1'b1;
      pass_index <= '0;
    end else if (busy) begin
      pass_index <= pass_index + 1'b1;
      if (pass_end) begin
        busy <= 1'b0;
      end
    end
  end

  // A best below the integer row needs region rows 1 to 13 and one above it rows 0 to 12. Both
  // passes take all 14 rows, and the one above starts accumulating a row earlier.
  always_ff @(posedge clk) begin
    if (start) begin
      pass_tag <= '{int_col: start_dx == 3'sd0, int_row: start_dy == 3'sd0, early: start_dy < 3'sd0};
      pass_shift <= start_dx > 3'sd0;
      hand_pass <= '{sad: start_sad, hx: start_dx[2:1], hy: start_dy[2:1]};
    end
  end

  // Follow the rows through the filters, which take each row straight from the slot's bottom
  logic feed_valid;
  logic stage_valid [6:9];
  logic [3:0] stage_step [6:9];
  pass_tag_t stage_tag [6:9];

  assign feed_valid = busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 6; s <= 9; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[6] <= feed_valid;
      for (int s = 7; s <= 9; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_step[6] <= pass_index;
    stage_tag[6] <= pass_tag;
    for (int s = 7; s <= 9; s++) begin
      stage_step[s] <= stage_step[s-1];
      stage_tag[s] <= stage_tag[s-1];
    end
  end

  // Move the region one sample right for a best on the right. The missing last sample feeds
  // only filter outputs that the pass never uses, so it is left at zero.
  logic [139:0] feed_data;

  assign feed_data = pass_shift ? {10'd0, feed_row[139:10]} : feed_row;

  // Filter array
  // Rows are fed on consecutive cycles and the window shifts once past the last one, so the
  // integer row is one place deeper when it is the centre.
  logic [9:0] plane_g [9], plane_b [9], plane_h [9], plane_j [9];

  mctf_refine_array #(.GH_FIRST(0)) u_array (
    .clk(clk),
    .test_en(test_en),
    .shift(feed_valid || stage_valid[6]),
    .feed_data(feed_data),
    .tap_int_row(stage_tag[7].int_row),
    .plane_g(plane_g),
    .plane_b(plane_b),
    .plane_h(plane_h),
    .plane_j(plane_j)
  );

  // Rows around the pass centre

  logic [9:0] int_mid [8], half_mid [8];
  logic [9:0] int_side [9], half_side [9];
  logic [9:0] centre_mid [8], centre_side [9];
  logic [9:0] below_mid [8], below_side [9];
  logic [9:0] above_mid [8], above_side [9];
  logic above_clk;
  logic slot_int_col, slot_int_row;

  assign slot_int_col = stage_tag[9].int_col;
  assign slot_int_row = stage_tag[9].int_row;

  // Pick the centre and side columns, and swap the integer and half rows when the centre is on a half row
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      int_side[k] = slot_int_col ? plane_b[k] : plane_g[k];
      half_side[k] = slot_int_col ? plane_j[k] : plane_h[k];
      centre_side[k] = slot_int_row ? int_side[k] : half_side[k];
      below_side[k] = slot_int_row ? half_side[k] : int_side[k];
    end
    for (int c = 0; c < 8; c++) begin
      int_mid[c] = slot_int_col ? plane_g[c + 1] : plane_b[c];
      half_mid[c] = slot_int_col ? plane_h[c + 1] : plane_j[c];
      centre_mid[c] = slot_int_row ? int_mid[c] : half_mid[c];
      below_mid[c] = slot_int_row ? half_mid[c] : int_mid[c];
    end
  end

  // Keep the row below the centre, which is the row above the next centre
  mctf_clock_gate u_above_gate (
    .clk(clk),
    .enable(stage_valid[9]),
    .test_enable(test_en),
    .gated_clk(above_clk)
  );

  always_ff @(posedge above_clk) begin
    above_mid <= below_mid;
    above_side <= below_side;
  end

  // Candidate differences, each from the pair that H.264 names for its position
  logic [3:0] first_step;
  logic compute, compute_first;
  logic pass_mixed;
  logic signed [10:0] cand_diff [8][8];

  assign first_step = stage_tag[9].early ? 4'd5 : 4'd6;
  assign compute = stage_valid[9] && (stage_step[9] >= first_step) && (stage_step[9] <= first_step + 4'd7);
  assign compute_first = stage_step[9] == first_step;
  assign fetch = compute;
  assign fetch_last = compute && (stage_step[9] == first_step + 4'd7);
  assign pass_mixed = slot_int_col ^ slot_int_row;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [9:0] around [9];
      logic [9:0] p, q;
      around[0] = centre_mid[x];
      around[1] = above_side[x];
      around[2] = above_mid[x];
      around[3] = above_side[x + 1];
      around[4] = centre_side[x];
      around[5] = centre_side[x + 1];
      around[6] = below_side[x];
      around[7] = below_mid[x];
      around[8] = below_side[x + 1];
      for (int c = 1; c < 9; c++) begin
        if (c == 2 || c == 4 || c == 5 || c == 7 || pass_mixed) begin
          p = around[0];
          q = around[c];
        end else begin
          p = (c == 1 || c == 6) ? around[4] : around[5];
          q = (c <= 3) ? around[2] : around[7];
        end
        cand_diff[c - 1][x] = 11'(($signed({2'b00, source[10*x +: 10], 1'b0})
                                   - $signed({3'b000, p}) - $signed({3'b000, q})) >>> 1);
      end
    end
  end

  // SAD rows, with the control shared by the eight accumulators
  logic diff_valid, diff_first, diff_last;
  logic sum_valid, sum_first, sum_last;
  logic [15:0] cand_sad [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      diff_valid <= compute;
      sum_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    diff_first <= compute_first;
    diff_last <= fetch_last;
    sum_first <= diff_first;
    sum_last <= diff_last;
  end

  // The best starts in the cycle of the last accumulation and takes candidate 0 from the sums
  // being formed, then candidate c (1 to 7) c cycles later. The next pass accumulates 6 cycles
  // after the last at the earliest, so only candidate 7 keeps a copy.
  for (genvar c = 0; c < 8; c++) begin : g_sad
    mctf_refine_sadrow #(.HOLD(c == 7), .FINAL(c == 0)) u_sad (
      .clk(clk),
      .test_en(test_en),
      .valid(compute),
      .sum_valid(sum_valid),
      .sum_first(sum_first),
      .sum_last(sum_last),
      .diff(cand_diff[c]),
      .sad(cand_sad[c])
    );
  end

  // Check the accumulation gap that the unheld candidates rely on
  logic [2:0] since_last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_last_row <= 3'd7;
    end else begin
      if (sum_valid && sum_last) begin
        since_last_row <= '0;
      end else if (since_last_row != 3'd7) begin
        since_last_row <= since_last_row + 1'b1;
      end
      assert (!(sum_valid && sum_first && since_last_row < 3'd5))
        else $error("mctf_refine_quarter: a pass starts accumulating before the best has read the last one");
    end
  end

  // Carry the half-pel best to the running best, which starts after the pass has ended
  // The next pass ends 14 cycles after this one at the earliest, after the best has taken its
  // last candidate, so one register holds it.
  always_ff @(posedge clk) begin
    if (pass_end) begin
      hand_wait <= hand_pass;
    end
  end

  // Running best, seeded with the half-pel best
  logic best_start;
  logic signed [2:0] centre_dx, centre_dy;
  logic signed [2:0] step_dx [8], step_dy [8];

  assign best_start = sum_valid && sum_last;
  assign centre_dx = {hand_wait.hx, 1'b0};
  assign centre_dy = {hand_wait.hy, 1'b0};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      step_dx[c] = centre_dx + QUARTER_DX[c];
      step_dy[c] = centre_dy + QUARTER_DY[c];
    end
  end

  mctf_refine_best #(.COUNT(8)) u_best (
    .clk(clk),
    .rst(rst),
    .start(best_start),
    .cand_sad(cand_sad),
    .cand_dx(step_dx),
    .cand_dy(step_dy),
    .init_sad(hand_wait.sad),
    .init_dx(centre_dx),
    .init_dy(centre_dy),
    .best_sad(best_sad),
    .best_dx(best_dx),
    .best_dy(best_dy),
    .done(done)
  );

endmodule
