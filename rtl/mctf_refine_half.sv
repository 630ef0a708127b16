// Half-pel refinement engine
module mctf_refine_half (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic feed,
  input  logic [139:0] feed_row,
  input  logic [79:0] source,
  output logic busy,
  output logic pass_end,
  output logic fetch,
  output logic fetch_last,
  output logic done,
  output logic [15:0] best_sad,
  output logic signed [2:0] best_dx,
  output logic signed [2:0] best_dy
);

  // Half-pel candidates after the seed, in trial order
  localparam logic signed [2:0] HALF_DX [8] = '{-3'sd2, 3'sd0, 3'sd2, -3'sd2, 3'sd2, -3'sd2, 3'sd0, 3'sd2};
  localparam logic signed [2:0] HALF_DY [8] = '{-3'sd2, -3'sd2, -3'sd2, 3'sd0, 3'sd0, 3'sd2, 3'sd2, 3'sd2};

  // Count the 14 region rows of a pass as they are fed
  logic [3:0] pass_index;

  assign pass_end = feed && (pass_index == 4'd13);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pass_index <= '0;
    end else if (feed) begin
      busy <= !pass_end;
      pass_index <= pass_end ? 4'd0 : pass_index + 1'b1;
    end
  end

  // Follow each row through the filters, which take it straight from the feed. Rows may come
  // with gaps, and every stage has a fixed latency from the row's own feed.
  logic stage_valid [6:9];
  logic [3:0] stage_step [6:9];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 6; s <= 9; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[6] <= feed;
      for (int s = 7; s <= 9; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_step[6] <= pass_index;
    for (int s = 7; s <= 9; s++) begin
      stage_step[s] <= stage_step[s-1];
    end
  end

  // Filter array, with the integer row always at the centre
  // The window shifts only when a row is fed. Two cycles after a row, its integer row is one
  // window place deeper when the next row followed at once, so the tap follows that feed.
  logic [9:0] plane_g [1:8], plane_b [9], plane_h [1:8], plane_j [9];

  mctf_refine_array #(.GH_FIRST(1)) u_array (
    .clk(clk),
    .test_en(test_en),
    .shift(feed),
    .tap_int_row(stage_valid[6]),
    .feed_data(feed_row),
    .plane_g(plane_g),
    .plane_b(plane_b),
    .plane_h(plane_h),
    .plane_j(plane_j)
  );

  // Keep the half row below each integer row, which is the half row above the next one
  logic above_clk;
  logic [9:0] above_mid [8], above_side [9];

  mctf_clock_gate u_above_gate (
    .clk(clk),
    .enable(stage_valid[9]),
    .test_enable(test_en),
    .gated_clk(above_clk)
  );

  always_ff @(posedge above_clk) begin
    for (int c = 0; c < 8; c++) begin
      above_mid[c] <= plane_h[c + 1];
    end
    for (int k = 0; k < 9; k++) begin
      above_side[k] <= plane_j[k];
    end
  end

  // Candidate differences, the seed and the eight half-pel samples around it
  logic compute, compute_first;
  logic signed [10:0] cand_diff [9][8];

  assign compute = stage_valid[9] && (stage_step[9] >= 4'd6);
  assign compute_first = stage_step[9] == 4'd6;
  assign fetch = compute;
  assign fetch_last = compute && (stage_step[9] == 4'd13);

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [9:0] around [9];
      around[0] = plane_g[x + 1];
      around[1] = above_side[x];
      around[2] = above_mid[x];
      around[3] = above_side[x + 1];
      around[4] = plane_b[x];
      around[5] = plane_b[x + 1];
      around[6] = plane_j[x];
      around[7] = plane_h[x + 1];
      around[8] = plane_j[x + 1];
      for (int c = 0; c < 9; c++) begin
        cand_diff[c][x] = $signed({1'b0, source[10*x +: 10]}) - $signed({1'b0, around[c]});
      end
    end
  end

  // SAD rows, with the control shared by the nine accumulators
  logic diff_valid, diff_first, diff_last;
  logic sum_valid, sum_first, sum_last;
  logic [15:0] cand_sad [9];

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

  // The best starts in the cycle of the last accumulation and takes the seed and candidate 1
  // from the sums being formed, then candidate c (2 to 8) c - 1 cycles later. The next pass
  // accumulates 7 cycles after the last at the earliest, when the best reads candidate 8, so no
  // candidate keeps a copy.
  for (genvar c = 0; c < 9; c++) begin : g_sad
    mctf_refine_sadrow #(.FINAL(c <= 1)) u_sad (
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
      assert (!(sum_valid && sum_first && since_last_row < 3'd6))
        else $error("mctf_refine_half: a pass starts accumulating before the best has read the last one");
    end
  end

  // Running best, seeded with the integer vector
  logic best_start;
  logic [15:0] step_sad [8];

  assign best_start = sum_valid && sum_last;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      step_sad[c] = cand_sad[c + 1];
    end
  end

  mctf_refine_best #(.COUNT(8)) u_best (
    .clk(clk),
    .rst(rst),
    .start(best_start),
    .cand_sad(step_sad),
    .cand_dx(HALF_DX),
    .cand_dy(HALF_DY),
    .init_sad(cand_sad[0]),
    .init_dx(3'sd0),
    .init_dy(3'sd0),
    .best_sad(best_sad),
    .best_dx(best_dx),
    .best_dy(best_dy),
    .done(done)
  );

endmodule
