// Quarter-pel vector refinement
module mctf_refine
  import mctf_pkg::*;
(
  input  logic clk, input logic rst, input logic test_en,
  input  logic vec_valid, output logic vec_ready, input logic [31:0] vec_data,
  input  logic src_valid, output logic src_ready, input logic [39:0] src_data,
  input  logic [10:0] cfg_bw, input logic [9:0] cfg_bh,
  input  logic frame_start, input logic signed [10:0] strip, input logic strip_active, input logic [10:0] fill_cols,
  output logic rd_valid, input logic rd_ready, output logic [10:0] rd_col, output logic [6:0] rd_row, output logic [2:0] rd_offset, output logic [3:0] rd_mask,
  input  logic rd_data_valid, input logic [139:0] rd_data,
  output logic res_valid, output logic [9:0] res_row, output logic [10:0] res_col, output logic [31:0] res_data,
  output logic [10:0] next_col, output logic row_done,
  output logic clamped);

  // Hold off the next block's reads for this many cycles after the last read of the previous block,
  // so that its rows reach the slot register only after the previous block has taken its first
  // quarter-pel row. This is the least gap that holds, and the slot register assertions fail at 6.
  localparam int START_GAP = 7;

  localparam int REGION = 14;
  localparam int SLOTS = 10;
  localparam logic signed [15:0] LIMIT_X = 16'(VEC_MAX_X);
  localparam logic signed [15:0] LIMIT_Y = 16'(VEC_MAX_Y);

  // Half-pel candidates in trial order
  localparam logic signed [2:0] HALF_DX [9] = '{3'sd0, -3'sd2, 3'sd0, 3'sd2, -3'sd2, 3'sd2, -3'sd2, 3'sd0, 3'sd2};
  localparam logic signed [2:0] HALF_DY [9] = '{3'sd0, -3'sd2, -3'sd2, -3'sd2, 3'sd0, 3'sd0, 3'sd2, 3'sd2, 3'sd2};

  // Quarter-pel steps in trial order
  localparam logic signed [2:0] QUARTER_DX [8] = '{-3'sd1, 3'sd0, 3'sd1, -3'sd1, 3'sd1, -3'sd1, 3'sd0, 3'sd1};
  localparam logic signed [2:0] QUARTER_DY [8] = '{-3'sd1, -3'sd1, -3'sd1, 3'sd0, 3'sd0, 3'sd1, 3'sd1, 3'sd1};

  function automatic logic [9:0] saturate(input logic signed [12:0] value);
    if (value < 0) begin
      return 10'd0;
    end
    if (value > 13'sd1023) begin
      return 10'd1023;
    end
    return value[9:0];
  endfunction

  // Frame and input streams

  logic frame_active;
  logic [10:0] bw;
  logic [9:0] bh;

  logic vec_open, vec_full;
  logic [9:0] vec_row;
  logic [10:0] vec_col;
  logic signed [6:0] vec_x;
  logic signed [4:0] vec_y;
  logic signed [15:0] in_x, in_y;
  logic vec_take;
  logic job_start;

  logic src_open;
  logic [3:0] src_beat;
  logic src_load_buf;
  logic [1:0] src_full;
  logic [9:0] src_row;
  logic [10:0] src_col;
  logic src_take;

  assign vec_ready = vec_open && !vec_full;
  assign vec_take = vec_valid && vec_ready;
  assign src_ready = src_open && !src_full[src_load_buf];
  assign src_take = src_valid && src_ready;

  assign in_x = vec_data[15:0];
  assign in_y = vec_data[31:16];

  // Accept vectors, clamped to the reach
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_open <= 1'b0;
      vec_full <= 1'b0;
      vec_row <= '0;
      vec_col <= '0;
      clamped <= 1'b0;
    end else begin
      clamped <= 1'b0;
      if (frame_start) begin
        vec_open <= 1'b1;
        vec_full <= 1'b0;
        vec_row <= '0;
        vec_col <= '0;
      end else begin
        if (vec_take) begin
          vec_full <= 1'b1;
          clamped <= (in_x > LIMIT_X) || (in_x < -LIMIT_X) || (in_y > LIMIT_Y) || (in_y < -LIMIT_Y);
          if (vec_col == bw - 1'b1) begin
            vec_col <= '0;
            vec_row <= vec_row + 1'b1;
            if (vec_row == bh - 1'b1) begin
              vec_open <= 1'b0;
            end
          end else begin
            vec_col <= vec_col + 1'b1;
          end
        end else if (job_start) begin
          vec_full <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vec_take) begin
      vec_x <= (in_x > LIMIT_X) ? 7'(LIMIT_X) : (in_x < -LIMIT_X) ? 7'(-LIMIT_X) : in_x[6:0];
      vec_y <= (in_y > LIMIT_Y) ? 5'(LIMIT_Y) : (in_y < -LIMIT_Y) ? 5'(-LIMIT_Y) : in_y[4:0];
    end
  end

  // Count source beats into the two staging buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      src_open <= 1'b0;
      src_beat <= '0;
      src_load_buf <= 1'b0;
      src_row <= '0;
      src_col <= '0;
    end else if (frame_start) begin
      src_open <= 1'b1;
      src_beat <= '0;
      src_row <= '0;
      src_col <= '0;
    end else if (src_take) begin
      src_beat <= src_beat + 1'b1;
      if (src_beat == 4'd15) begin
        src_load_buf <= !src_load_buf;
        if (src_col == bw - 1'b1) begin
          src_col <= '0;
          src_row <= src_row + 1'b1;
          if (src_row == bh - 1'b1) begin
            src_open <= 1'b0;
          end
        end else begin
          src_col <= src_col + 1'b1;
        end
      end
    end
  end

  // Job sequencing and window reads

  logic [9:0] job_row;
  logic [10:0] job_col;
  logic [10:0] job_word;
  logic [2:0] job_phase;
  logic job_buf;
  logic prep_valid;
  logic [10:0] prep_word;
  logic [2:0] prep_offset;
  logic [10:0] prep_col_hi;
  logic [6:0] prep_sum;
  logic signed [10:0] job_strip;
  logic signed [10:0] last_strip;

  logic rd_busy;
  logic [3:0] rd_index;
  logic [3:0] since_last;
  logic [9:0] rd_block_row;
  logic [10:0] rd_block_col;
  logic rd_grant;
  logic rd_last_grant;

  // Locate the region of the next job from 8c, which is kept as a word count and a phase
  assign prep_sum = 7'(job_phase) + 7'(vec_x + 7'sd45);

  always_ff @(posedge clk) begin
    prep_word <= job_word + 11'(prep_sum / 7'd6);
    prep_offset <= 3'(prep_sum % 7'd6);
    prep_col_hi <= job_word + 11'd16 + 11'(job_phase >= 3'd3);
  end

  assign job_start = frame_active && prep_valid && !rd_busy && src_full[job_buf]
                   && strip_active && (strip == job_strip) && (fill_cols > prep_col_hi)
                   && (since_last >= 4'(START_GAP));

  assign rd_grant = rd_valid && rd_ready;
  assign rd_last_grant = rd_grant && (rd_index == 4'(REGION - 1));
  assign rd_valid = rd_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      prep_valid <= 1'b0;
      job_row <= '0;
      job_strip <= -11'sd1;
      job_col <= '0;
      job_word <= '0;
      job_phase <= '0;
      job_buf <= 1'b0;
      rd_busy <= 1'b0;
      rd_index <= '0;
      since_last <= 4'hF;
    end else begin
      prep_valid <= vec_full && !job_start && !frame_start;

      if (!rd_busy && since_last != 4'hF) begin
        since_last <= since_last + 1'b1;
      end

      // Restart the job count at a frame start
      if (frame_start) begin
        frame_active <= 1'b1;
        job_row <= '0;
        job_strip <= -11'sd1;
        job_col <= '0;
        job_word <= '0;
        job_phase <= '0;
      end else if (job_start) begin
        job_buf <= !job_buf;
        if (job_col == bw - 1'b1) begin
          job_col <= '0;
          job_row <= job_row + 1'b1;
          job_strip <= job_strip + 11'sd1;
          job_word <= '0;
          job_phase <= '0;
        end else begin
          job_col <= job_col + 1'b1;
          if (job_phase >= 3'd4) begin
            job_word <= job_word + 11'd2;
            job_phase <= job_phase - 3'd4;
          end else begin
            job_word <= job_word + 11'd1;
            job_phase <= job_phase + 3'd2;
          end
        end
      end

      // Issue 14 row reads
      if (job_start) begin
        rd_busy <= 1'b1;
        rd_index <= '0;
      end else if (rd_grant) begin
        rd_index <= rd_index + 1'b1;
        if (rd_last_grant) begin
          rd_busy <= 1'b0;
          since_last <= '0;
          if (job_strip == last_strip && !frame_start) begin
            frame_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      bw <= cfg_bw;
      bh <= cfg_bh;
      last_strip <= $signed({1'b0, cfg_bh}) - 11'sd1;
    end
  end

  // Hold the read request. The fourth word is asked for only when the 14 samples reach into it,
  // so that no word beyond col_hi of the block is ever read.
  always_ff @(posedge clk) begin
    if (job_start) begin
      rd_block_row <= job_row;
      rd_block_col <= job_col;
      rd_col <= prep_word;
      rd_offset <= prep_offset;
      rd_mask <= {prep_offset == 3'd5, 3'b111};
      rd_row <= 7'(8'(vec_y) + 8'sd21);
    end else if (rd_grant) begin
      rd_row <= rd_row + 1'b1;
    end
  end

  assign next_col = rd_busy ? rd_block_col : job_col;
  assign row_done = !frame_active || (strip == last_strip) || (!rd_busy && job_strip > strip);

  // Check every read against the reach of its block
  always_ff @(posedge clk) begin
    if (!rst && rd_grant) begin
      assert ((6 * int'(rd_col) + int'(rd_offset) - 48 >= 8 * int'(rd_block_col) - 44)
              && (6 * int'(rd_col) + int'(rd_offset) - 35 <= 8 * int'(rd_block_col) + 51)
              && (int'(rd_row) >= 8) && (int'(rd_row) <= 47))
        else $error("mctf_refine: read of block (%0d, %0d) at word %0d offset %0d row %0d leaves the reach",
                    rd_block_row, rd_block_col, rd_col, rd_offset, rd_row);
    end
  end

  // Block context, from job start to result

  logic [9:0] ctx_row [4];
  logic [10:0] ctx_col [4];
  logic signed [6:0] ctx_x [4];
  logic signed [4:0] ctx_y [4];
  logic [1:0] ctx_write, ctx_read;
  logic [2:0] ctx_count;
  logic result_done;

  always_ff @(posedge clk) begin
    if (job_start) begin
      ctx_row[ctx_write] <= job_row;
      ctx_col[ctx_write] <= job_col;
      ctx_x[ctx_write] <= vec_x;
      ctx_y[ctx_write] <= vec_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_write <= '0;
      ctx_read <= '0;
      ctx_count <= '0;
    end else begin
      if (job_start) begin
        ctx_write <= ctx_write + 1'b1;
      end
      if (result_done) begin
        ctx_read <= ctx_read + 1'b1;
      end
      ctx_count <= ctx_count + 3'(job_start) - 3'(result_done);
      assert (!(job_start && ctx_count == 3'd4))
        else $error("mctf_refine: block context overflow");
    end
  end

  // Region rows and half-sample filters

  logic win_clk;
  logic [139:0] win [6];
  logic [3:0] arrive_step;
  logic win_valid;
  logic [3:0] win_step;

  mctf_clock_gate u_win_gate (
    .clk(clk),
    .enable(rd_data_valid),
    .test_enable(test_en),
    .gated_clk(win_clk)
  );

  // Shift returned rows into the six-row window
  always_ff @(posedge win_clk) begin
    win[0] <= rd_data;
    for (int k = 1; k < 6; k++) begin
      win[k] <= win[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_step <= '0;
      win_valid <= 1'b0;
      win_step <= '0;
    end else begin
      win_valid <= rd_data_valid;
      if (rd_data_valid) begin
        win_step <= arrive_step;
        arrive_step <= (arrive_step == 4'(REGION - 1)) ? 4'd0 : arrive_step + 1'b1;
      end
    end
  end

  function automatic logic [9:0] sample(input logic [139:0] row, input int index);
    return row[10*index +: 10];
  endfunction

  // Vertical sums h1 over 14 columns, horizontal b over row i-2
  logic signed [10:0] vert_tap [REGION][6];
  logic signed [16:0] h1 [REGION];
  logic signed [10:0] horiz_tap [9][6];
  logic signed [16:0] b1 [9];
  logic signed [16:0] j_tap [9][6];
  logic signed [22:0] j1 [9];

  for (genvar col = 0; col < REGION; col++) begin : g_vert
    for (genvar t = 0; t < 6; t++) begin : g_tap
      assign vert_tap[col][t] = $signed({1'b0, sample(win[5 - t], col)});
    end
    mctf_refine_sixtap #(.IN_W(11), .ROUND(0)) u_filter (
      .clk(clk),
      .tap(vert_tap[col]),
      .sum(h1[col])
    );
  end

  for (genvar col = 0; col < 9; col++) begin : g_horiz
    for (genvar t = 0; t < 6; t++) begin : g_tap
      assign horiz_tap[col][t] = $signed({1'b0, sample(win[2], col + t)});
      assign j_tap[col][t] = h1[col + t];
    end
    mctf_refine_sixtap #(.IN_W(11), .ROUND(16)) u_filter (
      .clk(clk),
      .tap(horiz_tap[col]),
      .sum(b1[col])
    );
    mctf_refine_sixtap #(.IN_W(17), .ROUND(512)) u_centre (
      .clk(clk),
      .tap(j_tap[col]),
      .sum(j1[col])
    );
  end

  // Carry the integer row and the rounded half samples alongside the centre filter
  logic [9:0] full1 [10], full2 [10], full3 [10], full4 [10];
  logic [9:0] half_b3 [9], half_b4 [9];
  logic [9:0] half_h3 [10], half_h4 [10];
  logic [9:0] half_j [9];
  logic stage1_valid, stage2_valid, stage3_valid, stage4_valid;
  logic [3:0] stage1_slot, stage2_slot, stage3_slot, stage4_slot;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 10; k++) begin
      full1[k] <= sample(win[2], k + 2);
      full2[k] <= full1[k];
      full3[k] <= full2[k];
      full4[k] <= full3[k];
      half_h3[k] <= saturate(13'((18'(h1[k + 2]) + 18'sd16) >>> 5));
      half_h4[k] <= half_h3[k];
    end
    for (int k = 0; k < 9; k++) begin
      half_b3[k] <= saturate(13'(b1[k] >>> 5));
      half_b4[k] <= half_b3[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      half_j[k] = saturate(13'(j1[k] >>> 10));
    end
  end

  // Window step i feeds slot i-4 (integer row i-5, half row i-6.5) from step 4 on
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= win_valid && (win_step >= 4'd4);
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot <= win_step - 4'd4;
    stage2_slot <= stage1_slot;
    stage3_slot <= stage2_slot;
    stage4_slot <= stage3_slot;
  end

  // Source staging

  logic [79:0] bottom_row [2];
  logic use_buf;
  logic push;
  logic [3:0] push_slot;
  logic push_source;

  assign push = stage4_valid;
  assign push_slot = stage4_slot;
  assign push_source = push && (push_slot >= 4'd1) && (push_slot <= 4'd8);

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_stage
    logic even_clk, odd_clk;
    logic consume;
    logic [39:0] even [8];
    logic [39:0] odd [8];

    assign consume = push_source && (use_buf == 1'(buffer));
    assign bottom_row[buffer] = {odd[0], even[0]};

    mctf_clock_gate u_even_gate (
      .clk(clk),
      .enable(consume || (src_take && src_load_buf == 1'(buffer) && !src_beat[0])),
      .test_enable(test_en),
      .gated_clk(even_clk)
    );

    mctf_clock_gate u_odd_gate (
      .clk(clk),
      .enable(consume || (src_take && src_load_buf == 1'(buffer) && src_beat[0])),
      .test_enable(test_en),
      .gated_clk(odd_clk)
    );

    // Load from the top, take rows from the bottom
    always_ff @(posedge even_clk) begin
      for (int k = 0; k < 7; k++) begin
        even[k] <= even[k+1];
      end
      even[7] <= src_data;
    end

    always_ff @(posedge odd_clk) begin
      for (int k = 0; k < 7; k++) begin
        odd[k] <= odd[k+1];
      end
      odd[7] <= src_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_full <= '0;
      use_buf <= 1'b0;
    end else begin
      if (src_take && src_beat == 4'd15) begin
        src_full[src_load_buf] <= 1'b1;
      end
      if (push_source && push_slot == 4'd8) begin
        src_full[use_buf] <= 1'b0;
        use_buf <= !use_buf;
      end
    end
  end

  // Slot register, ten slots a block, each with an integer row, the half row above it and a source row

  logic slot_clk;
  logic shift;
  logic flush;
  logic [9:0] slot_g [SLOTS][10];
  logic [9:0] slot_b [SLOTS][9];
  logic [9:0] slot_h [1:SLOTS-1][10];
  logic [9:0] slot_j [1:SLOTS-1][9];
  logic [9:0] slot_s [1:SLOTS-1][8];
  logic [79:0] source_row;

  assign shift = push || flush;
  assign source_row = bottom_row[use_buf];

  mctf_clock_gate u_slot_gate (
    .clk(clk),
    .enable(shift),
    .test_enable(test_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int q = 0; q < SLOTS - 1; q++) begin
      slot_g[q] <= slot_g[q+1];
      slot_b[q] <= slot_b[q+1];
    end
    for (int q = 1; q < SLOTS - 1; q++) begin
      slot_h[q] <= slot_h[q+1];
      slot_j[q] <= slot_j[q+1];
      slot_s[q] <= slot_s[q+1];
    end
    slot_g[SLOTS-1] <= full4;
    slot_b[SLOTS-1] <= half_b4;
    slot_h[SLOTS-1] <= half_h4;
    slot_j[SLOTS-1] <= half_j;
    for (int k = 0; k < 8; k++) begin
      slot_s[SLOTS-1][k] <= source_row[10*k +: 10];
    end
  end

  // Seed and half-pel SADs, from the newest slot

  logic half_valid;
  logic [3:0] half_slot;
  logic signed [10:0] half_diff [9][8];
  logic [15:0] half_sad [9];
  logic [8:0] half_row_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    half_slot <= push_slot;
  end

  // Compare rows above and level with the half row against this slot's source,
  // and the row below against the previous slot's
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      half_diff[0][x] = $signed({1'b0, slot_s[9][x]}) - $signed({1'b0, slot_g[9][x+1]});
      half_diff[1][x] = $signed({1'b0, slot_s[9][x]}) - $signed({1'b0, slot_j[9][x]});
      half_diff[2][x] = $signed({1'b0, slot_s[9][x]}) - $signed({1'b0, slot_h[9][x+1]});
      half_diff[3][x] = $signed({1'b0, slot_s[9][x]}) - $signed({1'b0, slot_j[9][x+1]});
      half_diff[4][x] = $signed({1'b0, slot_s[9][x]}) - $signed({1'b0, slot_b[9][x]});
      half_diff[5][x] = $signed({1'b0, slot_s[9][x]}) - $signed({1'b0, slot_b[9][x+1]});
      half_diff[6][x] = $signed({1'b0, slot_s[8][x]}) - $signed({1'b0, slot_j[9][x]});
      half_diff[7][x] = $signed({1'b0, slot_s[8][x]}) - $signed({1'b0, slot_h[9][x+1]});
      half_diff[8][x] = $signed({1'b0, slot_s[8][x]}) - $signed({1'b0, slot_j[9][x+1]});
    end
  end

  for (genvar c = 0; c < 9; c++) begin : g_half_sad
    localparam int FIRST = (c < 6) ? 1 : 2;
    mctf_refine_sadrow u_sad (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .valid(half_valid && half_slot >= 4'(FIRST) && half_slot <= 4'(FIRST + 7)),
      .first(half_slot == 4'(FIRST)),
      .last(half_slot == 4'(FIRST + 7)),
      .diff(half_diff[c]),
      .sad(half_sad[c]),
      .done(half_row_done[c])
    );
  end

  // Running best over the seed and the half-pel ring
  logic below_ready;
  logic [8:0] half_ready;
  logic [15:0] half_best_sad;
  logic signed [2:0] half_best_dx, half_best_dy;
  logic half_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      below_ready <= 1'b0;
    end else if (half_row_done[6]) begin
      below_ready <= 1'b1;
    end else if (half_done) begin
      below_ready <= 1'b0;
    end
  end

  assign half_ready = {{3{below_ready || half_row_done[6]}}, 6'b111111};

  mctf_refine_best #(.COUNT(9)) u_half_best (
    .clk(clk),
    .rst(rst),
    .start(half_row_done[0]),
    .ready(half_ready),
    .cand_sad(half_sad),
    .cand_dx(HALF_DX),
    .cand_dy(HALF_DY),
    .init_sad(16'hFFFF),
    .init_dx(3'sd0),
    .init_dy(3'sd0),
    .best_sad(half_best_sad),
    .best_dx(half_best_dx),
    .best_dy(half_best_dy),
    .done(half_done)
  );

  // Quarter-pel rows from the bottom of the slot register

  logic take_active;
  logic [2:0] take_row;
  logic [3:0] shift_count;
  logic next_started;
  logic waiting;
  logic take;
  logic [2:0] take_index;
  logic signed [1:0] best_hx, best_hy;
  logic [9:0] grid [5][19];
  logic [9:0] grid_rows [3][19];
  logic [15:0] quarter_init_sad;
  logic signed [2:0] quarter_init_dx, quarter_init_dy;

  assign take = half_done || (take_active && shift_count == {1'b0, take_row});
  assign take_index = half_done ? 3'd0 : take_row;
  assign flush = take && take_index != 3'd7 && !next_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_active <= 1'b0;
      take_row <= '0;
      shift_count <= '0;
      next_started <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (take) begin
        take_active <= take_index != 3'd7;
        take_row <= take_index + 1'b1;
      end

      // Count shifts since the last slot of a block went in
      if (push && push_slot == 4'd9) begin
        shift_count <= '0;
        next_started <= 1'b0;
        waiting <= 1'b1;
      end else begin
        if (shift && shift_count != 4'hF) begin
          shift_count <= shift_count + 1'b1;
        end
        if (push) begin
          next_started <= 1'b1;
        end
        if (half_done) begin
          waiting <= 1'b0;
        end
      end

      assert (!(shift && !take && (waiting || (take_active && shift_count == {1'b0, take_row}))))
        else $error("mctf_refine: slot register shifted before its quarter-pel row was taken");
      assert (!(half_done && (take_active || shift_count != 4'd0)))
        else $error("mctf_refine: half-pel best arrived while the slot register was not in place");
    end
  end

  always_ff @(posedge clk) begin
    if (half_done) begin
      quarter_init_sad <= half_best_sad;
      quarter_init_dx <= half_best_dx;
      quarter_init_dy <= half_best_dy;
    end
  end

  // Lay out five half-grid rows around the pixel row, from the integer row above to the one below
  always_comb begin
    for (int k = 0; k < 19; k++) begin
      if (k % 2 == 0) begin
        grid[0][k] = slot_g[0][k/2];
        grid[1][k] = slot_h[1][k/2];
        grid[2][k] = slot_g[1][k/2];
        grid[3][k] = slot_h[2][k/2];
        grid[4][k] = slot_g[2][k/2];
      end else begin
        grid[0][k] = slot_b[0][k/2];
        grid[1][k] = slot_j[1][k/2];
        grid[2][k] = slot_b[1][k/2];
        grid[3][k] = slot_j[2][k/2];
        grid[4][k] = slot_b[2][k/2];
      end
    end
  end

  // Centre on the half-pel best, held from the cycle it is found
  assign best_hx = half_done ? 2'(half_best_dx >>> 1) : 2'(quarter_init_dx >>> 1);
  assign best_hy = half_done ? 2'(half_best_dy >>> 1) : 2'(quarter_init_dy >>> 1);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      case (best_hy)
        -2'sd1: grid_rows[r] = grid[r];
        2'sd0: grid_rows[r] = grid[r + 1];
        default: grid_rows[r] = grid[r + 2];
      endcase
    end
  end

  logic near_clk;
  logic [9:0] near [3][17];
  logic [9:0] near_src [8];
  logic near_valid, near_first, near_last, near_mixed;

  mctf_clock_gate u_near_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_en),
    .gated_clk(near_clk)
  );

  // Keep the 3 x 17 half-grid window centred on the half-pel best
  always_ff @(posedge near_clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int t = 0; t < 17; t++) begin
        case (best_hx)
          -2'sd1: near[r][t] <= grid_rows[r][t];
          2'sd0: near[r][t] <= grid_rows[r][t + 1];
          default: near[r][t] <= grid_rows[r][t + 2];
        endcase
      end
    end
    for (int k = 0; k < 8; k++) begin
      near_src[k] <= slot_s[1][k];
    end
    near_first <= take_index == 3'd0;
    near_last <= take_index == 3'd7;
    near_mixed <= best_hx[0] ^ best_hy[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= take;
    end
  end

  // Average the pair that H.264 names for each quarter position
  logic signed [10:0] quarter_diff [8][8];
  logic [15:0] quarter_sad [8];
  logic [7:0] quarter_row_done;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int x = 0; x < 8; x++) begin
        logic [9:0] p, q;
        int centre, side, vertical;
        centre = 2 * x + 1;
        side = centre + int'(QUARTER_DX[c]);
        vertical = 1 + int'(QUARTER_DY[c]);
        if (QUARTER_DY[c] == 0) begin
          p = near[1][centre];
          q = near[1][side];
        end else if (QUARTER_DX[c] == 0) begin
          p = near[1][centre];
          q = near[vertical][centre];
        end else if (near_mixed) begin
          p = near[1][centre];
          q = near[vertical][side];
        end else begin
          p = near[1][side];
          q = near[vertical][centre];
        end
        quarter_diff[c][x] = 11'(($signed({2'b00, near_src[x], 1'b0})
                                  - $signed({3'b000, p}) - $signed({3'b000, q})) >>> 1);
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_quarter_sad
    mctf_refine_sadrow u_sad (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .valid(near_valid),
      .first(near_first),
      .last(near_last),
      .diff(quarter_diff[c]),
      .sad(quarter_sad[c]),
      .done(quarter_row_done[c])
    );
  end

  // Running best over the quarter-pel ring, seeded with the half-pel best
  logic signed [2:0] quarter_dx [8];
  logic signed [2:0] quarter_dy [8];
  logic [15:0] final_sad;
  logic signed [2:0] final_dx, final_dy;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      quarter_dx[c] = quarter_init_dx + QUARTER_DX[c];
      quarter_dy[c] = quarter_init_dy + QUARTER_DY[c];
    end
  end

  mctf_refine_best #(.COUNT(8)) u_quarter_best (
    .clk(clk),
    .rst(rst),
    .start(quarter_row_done[0]),
    .ready(8'hFF),
    .cand_sad(quarter_sad),
    .cand_dx(quarter_dx),
    .cand_dy(quarter_dy),
    .init_sad(quarter_init_sad),
    .init_dx(quarter_init_dx),
    .init_dy(quarter_init_dy),
    .best_sad(final_sad),
    .best_dx(final_dx),
    .best_dy(final_dy),
    .done(result_done)
  );

  // Result

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_done;
    end
  end

  always_ff @(posedge clk) begin
    if (result_done) begin
      res_row <= ctx_row[ctx_read];
      res_col <= ctx_col[ctx_read];
      res_data <= {final_sad, 7'(ctx_y[ctx_read] * 4 + final_dy), 9'(ctx_x[ctx_read] * 4 + final_dx)};
    end
  end

endmodule
