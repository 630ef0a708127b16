// Two-pass quarter-pel vector refinement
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

  localparam logic signed [15:0] LIMIT_X = 16'(VEC_MAX_X);
  localparam logic signed [15:0] LIMIT_Y = 16'(VEC_MAX_Y);

  // Seed and half-pel candidates in trial order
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

  function automatic logic is_full(input logic [2:0] full, input logic [1:0] buffer);
    return (buffer == 2'd0) ? full[0] : (buffer == 2'd1) ? full[1] : full[2];
  endfunction

  function automatic logic [1:0] next_of_three(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 1'b1;
  endfunction

  // Frame and input streams

  logic frame_active;
  logic [10:0] bw;
  logic [9:0] bh;
  logic signed [10:0] last_strip;

  logic vec_open, vec_full;
  logic [9:0] vec_row;
  logic [10:0] vec_col;
  logic signed [6:0] vec_x;
  logic signed [4:0] vec_y;
  logic signed [15:0] in_x, in_y;
  logic vec_take;
  logic read_start;
  logic half_start;

  logic src_open;
  logic [3:0] src_beat;
  logic [1:0] load_buf;
  logic [2:0] src_full;
  logic [9:0] src_row;
  logic [10:0] src_col;
  logic src_take;
  logic release_valid;
  logic [1:0] release_buf;

  assign vec_ready = vec_open && !vec_full;
  assign vec_take = vec_valid && vec_ready;
  assign src_ready = src_open && !is_full(src_full, load_buf);
  assign src_take = src_valid && src_ready;

  assign in_x = vec_data[15:0];
  assign in_y = vec_data[31:16];

  always_ff @(posedge clk) begin
    if (frame_start) begin
      bw <= cfg_bw;
      bh <= cfg_bh;
      last_strip <= $signed({1'b0, cfg_bh}) - 11'sd1;
    end
  end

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
        end else if (read_start) begin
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

  // Count source beats into three buffers, released after the quarter-pel pass
  always_ff @(posedge clk) begin
    if (rst) begin
      src_open <= 1'b0;
      src_beat <= '0;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      load_buf <= '0;
      src_full <= '0;
    end else begin
      if (src_take && src_beat == 4'd15) begin
        load_buf <= next_of_three(load_buf);
      end
      for (int k = 0; k < 3; k++) begin
        if (src_take && src_beat == 4'd15 && load_buf == 2'(k)) begin
          src_full[k] <= 1'b1;
        end else if (release_valid && release_buf == 2'(k)) begin
          src_full[k] <= 1'b0;
        end
      end
    end
  end

  logic [39:0] even_beat;
  logic [79:0] source_bottom [3];
  logic even_clk;
  logic fetch;
  logic [1:0] fetch_buf;

  mctf_clock_gate u_even_gate (
    .clk(clk),
    .enable(src_take && !src_beat[0]),
    .test_enable(test_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_beat <= src_data;
  end

  // Load a row with its odd beat, and rotate a full buffer as its rows are used, so that
  // the row in use is always at the bottom and the buffer is in order again after a pass.
  // Every other row is stored complemented. The kit's flip-flops have only an inverted output,
  // so a plain shift would need an inverter on every bit.
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_source
    logic row_clk;
    logic [79:0] rows [8];

    mctf_clock_gate u_row_gate (
      .clk(clk),
      .enable((src_take && src_beat[0] && load_buf == 2'(buffer)) || (fetch && fetch_buf == 2'(buffer))),
      .test_enable(test_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int k = 0; k < 7; k++) begin
        rows[k] <= ~rows[k+1];
      end
      rows[7] <= src_full[buffer] ? ~rows[0] : {src_data, even_beat};
    end

    assign source_bottom[buffer] = ~rows[0];
  end

  // Block sequencing for the window reads

  logic [9:0] job_row;
  logic [10:0] job_col;
  logic [10:0] job_word;
  logic [2:0] job_phase;
  logic signed [10:0] job_strip;
  logic prep_valid;
  logic [10:0] prep_word;
  logic [2:0] prep_offset;
  logic [10:0] prep_col_hi;
  logic [6:0] prep_sum;
  logic [1:0] half_buf;

  // Locate the region of the next block from 8c, which is kept as a word count and a phase
  assign prep_sum = 7'(job_phase) + 7'(vec_x + 7'sd45);

  always_ff @(posedge clk) begin
    prep_word <= job_word + 11'(prep_sum / 7'd6);
    prep_offset <= 3'(prep_sum % 7'd6);
    prep_col_hi <= job_word + 11'd16 + 11'(job_phase >= 3'd3);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      job_row <= '0;
      job_strip <= -11'sd1;
      job_col <= '0;
      job_word <= '0;
      job_phase <= '0;
      half_buf <= '0;
    end else begin
      prep_valid <= vec_full && !read_start && !frame_start;
      if (frame_start) begin
        job_row <= '0;
        job_strip <= -11'sd1;
        job_col <= '0;
        job_word <= '0;
        job_phase <= '0;
      end else if (read_start) begin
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
      if (half_start) begin
        half_buf <= next_of_three(half_buf);
      end
    end
  end

  // Block context, from the window reads to the result

  typedef struct packed {
    logic row_end;
    logic frame_end;
    logic signed [6:0] x;
    logic signed [4:0] y;
  } block_t;

  typedef struct packed {
    logic signed [1:0] hx;
    logic signed [1:0] hy;
    logic [15:0] sad;
  } half_best_t;

  block_t ctx_block [4];
  half_best_t ctx_best [4];
  block_t result_block;
  half_best_t quarter_best, result_best;
  logic [1:0] ctx_open, ctx_half, ctx_quarter, ctx_result;
  logic [2:0] ctx_count;
  logic [1:0] waiting;
  logic [1:0] half_known;

  logic quarter_start;
  logic half_result, quarter_result;
  logic [15:0] best_sad;
  logic signed [2:0] best_dx, best_dy;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (read_start && ctx_open == 2'(k)) begin
        ctx_block[k] <= '{row_end: job_col == bw - 1'b1, frame_end: (job_col == bw - 1'b1) && (job_row == bh - 1'b1),
                          x: vec_x, y: vec_y};
      end
      if (half_result && ctx_half == 2'(k)) begin
        ctx_best[k] <= '{hx: 2'(best_dx >>> 1), hy: 2'(best_dy >>> 1), sad: best_sad};
      end
    end
  end

  assign quarter_best = ctx_best[ctx_quarter];
  assign result_block = ctx_block[ctx_result];
  assign result_best = ctx_best[ctx_result];

  // Count blocks between the steps
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_open <= '0;
      ctx_half <= '0;
      ctx_quarter <= '0;
      ctx_result <= '0;
      ctx_count <= '0;
      waiting <= '0;
      half_known <= '0;
    end else begin
      if (read_start) begin
        ctx_open <= ctx_open + 1'b1;
      end
      if (half_result) begin
        ctx_half <= ctx_half + 1'b1;
      end
      if (quarter_start) begin
        ctx_quarter <= ctx_quarter + 1'b1;
      end
      if (quarter_result) begin
        ctx_result <= ctx_result + 1'b1;
      end
      ctx_count <= ctx_count + 3'(read_start) - 3'(quarter_result);
      waiting <= waiting + 2'(half_start) - 2'(quarter_start);
      half_known <= half_known + 2'(half_result) - 2'(quarter_start);
      assert (!(read_start && ctx_count == 3'd4))
        else $error("mctf_refine: block context overflow");
    end
  end

  // Window reads, one region of 14 rows a block

  logic read_busy;
  logic [3:0] read_index;
  logic read_end;
  logic read_ok;
  logic [9:0] rd_block_row;
  logic [10:0] rd_block_col;
  logic rd_grant;
  logic [10:0] read_col;
  logic signed [10:0] read_strip;
  logic [1:0] slots_used;
  logic quarter_end;

  assign rd_valid = read_busy;
  assign rd_grant = rd_valid && rd_ready;
  assign read_end = rd_grant && (read_index == 4'd13);

  assign read_ok = frame_active && prep_valid && strip_active && (strip == job_strip) && (fill_cols > prep_col_hi)
                 && (slots_used != 2'd3) && (ctx_count != 3'd4);
  assign read_start = !read_busy && read_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      read_busy <= 1'b0;
      read_index <= '0;
      read_col <= '0;
      read_strip <= -11'sd1;
      slots_used <= '0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
        read_col <= '0;
        read_strip <= -11'sd1;
      end

      // Step to the next block after its last read
      if (read_end && !frame_start) begin
        if (read_col == bw - 1'b1) begin
          read_col <= '0;
          read_strip <= read_strip + 11'sd1;
          if (read_strip + 11'sd1 == last_strip) begin
            frame_active <= 1'b0;
          end
        end else begin
          read_col <= read_col + 1'b1;
        end
      end

      if (read_start) begin
        read_busy <= 1'b1;
        read_index <= '0;
      end else if (rd_grant) begin
        read_index <= read_index + 1'b1;
        if (read_end) begin
          read_busy <= 1'b0;
        end
      end

      slots_used <= slots_used + 2'(read_start) - 2'(quarter_end);
    end
  end

  // Hold the read request. The fourth word is asked for only when the 14 samples reach into it,
  // so that no word beyond col_hi of the block is ever read.
  always_ff @(posedge clk) begin
    if (read_start) begin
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

  assign next_col = read_col;
  assign row_done = !frame_active || (strip == last_strip) || (read_strip > strip);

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

  // Count returned rows into the region slots
  logic [3:0] arrive_index;
  logic [1:0] write_slot;
  logic region_done;
  logic [1:0] regions_ready;

  assign region_done = rd_data_valid && (arrive_index == 4'd13);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_index <= '0;
      write_slot <= '0;
    end else if (rd_data_valid) begin
      arrive_index <= region_done ? 4'd0 : arrive_index + 1'b1;
      if (region_done) begin
        write_slot <= next_of_three(write_slot);
      end
    end
  end

  // Passes over the stored regions, one row a cycle

  typedef struct packed {
    logic quarter;
    logic int_col;
    logic int_row;
    logic [1:0] buffer;
  } pass_tag_t;

  logic pass_busy;
  logic [3:0] pass_index;
  logic [3:0] pass_final;
  logic pass_end;
  logic pass_free;
  logic half_ok;
  logic pass_skip, pass_shift;
  logic [1:0] pass_slot;
  logic [1:0] half_slot, quarter_slot;
  logic [1:0] quarter_buf;
  pass_tag_t pass_tag;
  logic signed [1:0] next_hx, next_hy;

  assign pass_end = pass_busy && (pass_index == pass_final);
  assign pass_free = !pass_busy || pass_end;
  assign quarter_end = pass_end && pass_tag.quarter;

  // Prefer the half-pel pass, so that the two passes alternate and the best is known in time
  assign half_ok = (regions_ready != 2'd0) && is_full(src_full, half_buf) && (waiting != 2'd2);
  assign half_start = pass_free && half_ok;
  assign quarter_start = pass_free && !half_ok && (half_known != 2'd0);

  assign next_hx = quarter_best.hx;
  assign next_hy = quarter_best.hy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_busy <= 1'b0;
      pass_index <= '0;
      regions_ready <= '0;
      half_slot <= '0;
      quarter_slot <= '0;
      quarter_buf <= '0;
    end else begin
      if (half_start || quarter_start) begin
        pass_busy <= 1'b1;
        pass_index <= '0;
      end else if (pass_busy) begin
        pass_index <= pass_index + 1'b1;
        if (pass_end) begin
          pass_busy <= 1'b0;
        end
      end

      regions_ready <= regions_ready + 2'(region_done) - 2'(half_start);

      if (half_start) begin
        half_slot <= next_of_three(half_slot);
      end
      if (quarter_start) begin
        quarter_slot <= next_of_three(quarter_slot);
        quarter_buf <= next_of_three(quarter_buf);
      end
    end
  end

  // Move the quarter-pel region one row down or one sample right for a best below or on the right
  always_ff @(posedge clk) begin
    if (half_start) begin
      pass_tag <= '{quarter: 1'b0, int_col: 1'b1, int_row: 1'b1, buffer: half_buf};
      pass_final <= 4'd13;
      pass_slot <= half_slot;
      pass_skip <= 1'b0;
      pass_shift <= 1'b0;
    end else if (quarter_start) begin
      pass_tag <= '{quarter: 1'b1, int_col: next_hx == 2'sd0, int_row: next_hy == 2'sd0, buffer: quarter_buf};
      pass_final <= (next_hy == 2'sd0) ? 4'd13 : 4'd12;
      pass_slot <= quarter_slot;
      pass_skip <= (next_hy == 2'sd1);
      pass_shift <= (next_hx == 2'sd1);
    end
  end

  // Region slots

  logic [139:0] slot_row [3];
  logic [139:0] pass_row;
  logic [139:0] pass_data;

  // Shift the returned rows in, rotate them through the half-pel pass and shift them out in the
  // quarter-pel pass. Every other row is stored complemented, as in the source buffers.
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic slot_clk;
    logic writing;
    logic [139:0] rows [14];

    assign writing = rd_data_valid && (write_slot == 2'(slot));

    mctf_clock_gate u_slot_gate (
      .clk(clk),
      .enable(writing || (pass_busy && pass_slot == 2'(slot))),
      .test_enable(test_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int k = 0; k < 13; k++) begin
        rows[k] <= ~rows[k+1];
      end
      rows[13] <= writing ? rd_data : ~rows[0];
    end

    assign slot_row[slot] = pass_skip ? rows[1] : ~rows[0];
  end

  // A region moved one sample right has no last sample. It feeds only filter outputs that the
  // pass never uses, so it is left at zero.
  assign pass_row = (pass_slot == 2'd0) ? slot_row[0] : (pass_slot == 2'd1) ? slot_row[1] : slot_row[2];
  assign pass_data = pass_shift ? {10'd0, pass_row[139:10]} : pass_row;

  // Register the rows that enter the filters

  logic feed_clk;
  logic feed_valid;
  logic [139:0] feed_data;
  logic [3:0] feed_step;
  pass_tag_t feed_tag;

  mctf_clock_gate u_feed_gate (
    .clk(clk),
    .enable(pass_busy),
    .test_enable(test_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= pass_busy;
    end
  end

  always_ff @(posedge feed_clk) begin
    feed_data <= pass_data;
    feed_step <= pass_index;
    feed_tag <= pass_tag;
  end

  // Region rows and half-sample filters

  logic win_clk;
  logic [139:0] win [5];
  logic [139:0] prior [5];
  logic stage_valid [6:10];
  logic [3:0] stage_step [6:10];
  pass_tag_t stage_tag [6:10];

  mctf_clock_gate u_win_gate (
    .clk(clk),
    .enable(feed_valid),
    .test_enable(test_en),
    .gated_clk(win_clk)
  );

  // Keep the five rows before the fed one, which the filters take straight from the feed register.
  // Odd rows are stored complemented to save the inverters of a plain shift.
  always_ff @(posedge win_clk) begin
    win[0] <= feed_data;
    for (int k = 1; k < 5; k++) begin
      win[k] <= ~win[k-1];
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_prior
    assign prior[k] = (k % 2 == 1) ? ~win[k] : win[k];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 6; s <= 10; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[6] <= feed_valid;
      for (int s = 7; s <= 10; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_step[6] <= feed_step;
    stage_tag[6] <= feed_tag;
    for (int s = 7; s <= 10; s++) begin
      stage_step[s] <= stage_step[s-1];
      stage_tag[s] <= stage_tag[s-1];
    end
  end

  function automatic logic [9:0] sample(input logic [139:0] row, input int index);
    return row[10*index +: 10];
  endfunction

  // Vertical sums h1 over 14 columns, then b over the integer row and j over h1
  logic signed [10:0] vert_tap [14][6];
  logic signed [16:0] h1 [14];
  logic signed [10:0] horiz_tap [9][6];
  logic signed [11:0] b1 [9];
  logic signed [16:0] j_tap [9][6];
  logic signed [12:0] j1 [9];
  logic [9:0] full1 [14], full2 [14];
  logic [9:0] full3 [9], full4 [9];
  logic [9:0] half_h3 [9], half_h4 [9];

  for (genvar col = 0; col < 14; col++) begin : g_vert
    for (genvar t = 0; t < 6; t++) begin : g_tap
      assign vert_tap[col][t] = $signed({1'b0, sample((t == 5) ? feed_data : prior[4 - t], col)});
    end
    mctf_refine_sixtap #(.IN_W(11), .ROUND(0)) u_filter (
      .clk(clk),
      .tap(vert_tap[col]),
      .sum(h1[col])
    );
  end

  // Take the integer row one slot older when it is the centre, so that it meets the half row below it.
  // Delay it two cycles to meet h1 at the horizontal filters, complemented in every other stage.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 14; k++) begin
      full1[k] <= sample(feed_tag.int_row ? prior[2] : prior[1], k);
      full2[k] <= ~full1[k];
    end
    for (int k = 0; k < 9; k++) begin
      full3[k] <= ~full2[k + 2];
      full4[k] <= ~full3[k];
      half_h3[k] <= saturate(13'((18'(h1[k + 2]) + 18'sd16) >>> 5));
      half_h4[k] <= ~half_h3[k];
    end
  end

  for (genvar col = 0; col < 9; col++) begin : g_horiz
    for (genvar t = 0; t < 6; t++) begin : g_tap
      assign horiz_tap[col][t] = $signed({1'b0, ~full2[col + t]});
      assign j_tap[col][t] = h1[col + t];
    end
    mctf_refine_sixtap #(.IN_W(11), .ROUND(16), .SHIFT(5)) u_filter (
      .clk(clk),
      .tap(horiz_tap[col]),
      .sum(b1[col])
    );
    mctf_refine_sixtap #(.IN_W(17), .ROUND(512), .SHIFT(10)) u_centre (
      .clk(clk),
      .tap(j_tap[col]),
      .sum(j1[col])
    );
  end

  // Slot rows around the pass centre

  logic [9:0] plane_g [9], plane_b [9], plane_h [9], plane_j [9];
  logic [9:0] int_mid [8], half_mid [8];
  logic [9:0] int_side [9], half_side [9];
  logic [9:0] next_centre_mid [8], next_centre_side [9];
  logic [9:0] next_below_mid [8], next_below_side [9];
  logic [9:0] centre_mid [8], centre_side [9];
  logic [9:0] above_mid [8], above_side [9];
  logic [9:0] below_mid [8], below_side [9];
  logic slot_clk;
  logic slot_int_col, slot_int_row;

  assign slot_int_col = stage_tag[9].int_col;
  assign slot_int_row = stage_tag[9].int_row;

  // Pick the centre and side columns, and swap the integer and half rows when the centre is on a half row
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      plane_g[k] = ~full4[k];
      plane_b[k] = saturate(13'(b1[k]));
      plane_h[k] = ~half_h4[k];
      plane_j[k] = saturate(j1[k]);
      int_side[k] = slot_int_col ? plane_b[k] : plane_g[k];
      half_side[k] = slot_int_col ? plane_j[k] : plane_h[k];
      next_centre_side[k] = slot_int_row ? int_side[k] : half_side[k];
      next_below_side[k] = slot_int_row ? half_side[k] : int_side[k];
    end
    for (int c = 0; c < 8; c++) begin
      int_mid[c] = slot_int_col ? plane_g[c + 1] : plane_b[c];
      half_mid[c] = slot_int_col ? plane_h[c + 1] : plane_j[c];
      next_centre_mid[c] = slot_int_row ? int_mid[c] : half_mid[c];
      next_below_mid[c] = slot_int_row ? half_mid[c] : int_mid[c];
    end
  end

  mctf_clock_gate u_slot_gate (
    .clk(clk),
    .enable(stage_valid[9]),
    .test_enable(test_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    centre_mid <= next_centre_mid;
    centre_side <= next_centre_side;
    below_mid <= next_below_mid;
    below_side <= next_below_side;
    for (int c = 0; c < 8; c++) begin
      above_mid[c] <= ~below_mid[c];
    end
    for (int k = 0; k < 9; k++) begin
      above_side[k] <= ~below_side[k];
    end
  end

  // Candidate differences

  logic [3:0] pass_last;
  logic compute, compute_first, compute_last;
  logic pass_quarter, pass_mixed;
  logic signed [10:0] cand_diff [9][8];
  logic [79:0] source_row;

  assign pass_quarter = stage_tag[10].quarter;
  assign pass_mixed = stage_tag[10].int_col ^ stage_tag[10].int_row;
  assign pass_last = (pass_quarter && !stage_tag[10].int_row) ? 4'd12 : 4'd13;
  assign compute = stage_valid[10] && (stage_step[10] >= pass_last - 4'd7);
  assign compute_first = stage_step[10] == pass_last - 4'd7;
  assign compute_last = stage_step[10] == pass_last;
  assign fetch = compute;
  assign fetch_buf = stage_tag[10].buffer;
  assign source_row = (fetch_buf == 2'd0) ? source_bottom[0] : (fetch_buf == 2'd1) ? source_bottom[1] : source_bottom[2];

  // Half-pel pass: each candidate sample alone. Quarter-pel pass: the pair that H.264 names.
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [9:0] around [9];
      logic [9:0] p, q;
      around[0] = centre_mid[x];
      around[1] = ~above_side[x];
      around[2] = ~above_mid[x];
      around[3] = ~above_side[x + 1];
      around[4] = centre_side[x];
      around[5] = centre_side[x + 1];
      around[6] = below_side[x];
      around[7] = below_mid[x];
      around[8] = below_side[x + 1];
      for (int c = 0; c < 9; c++) begin
        if (!pass_quarter || c == 0) begin
          p = around[c];
          q = around[c];
        end else if (c == 2 || c == 4 || c == 5 || c == 7) begin
          p = around[0];
          q = around[c];
        end else if (pass_mixed) begin
          p = around[0];
          q = around[c];
        end else begin
          p = (c == 1 || c == 6) ? around[4] : around[5];
          q = (c <= 3) ? around[2] : around[7];
        end
        cand_diff[c][x] = 11'(($signed({2'b00, source_row[10*x +: 10], 1'b0})
                               - $signed({3'b000, p}) - $signed({3'b000, q})) >>> 1);
      end
    end
  end

  // SAD rows, with the control shared by the nine accumulators
  logic diff_valid, diff_first, diff_last, diff_quarter;
  logic sum_valid, sum_first, sum_last, sum_quarter;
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
    diff_last <= compute_last;
    diff_quarter <= pass_quarter;
    sum_first <= diff_first;
    sum_last <= diff_last;
    sum_quarter <= diff_quarter;
  end

  // The best reads candidate c at c + 2 cycles after the last accumulation, and the next pass
  // accumulates 6 cycles after it at the earliest, so only the last three candidates keep a copy.
  for (genvar c = 0; c < 9; c++) begin : g_sad
    mctf_refine_sadrow #(.HOLD(c >= 6)) u_sad (
      .clk(clk),
      .test_en(test_en),
      .valid(compute && (c != 0 || !pass_quarter)),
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
        else $error("mctf_refine: a pass starts accumulating before the best has read the last one");
    end
  end

  // Release the source buffer after the last row of its second pass
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= compute && compute_last && pass_quarter;
    end
  end

  always_ff @(posedge clk) begin
    release_buf <= stage_tag[10].buffer;
  end

  // Running best, seeded with the half-pel best for the second pass

  logic best_start;
  logic best_quarter;
  logic best_done;
  logic [15:0] step_sad [9];
  logic signed [2:0] step_dx [9];
  logic signed [2:0] step_dy [9];
  logic signed [2:0] centre_dx, centre_dy;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_start <= 1'b0;
    end else begin
      best_start <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_last) begin
      best_quarter <= sum_quarter;
    end
  end

  assign centre_dx = {result_best.hx, 1'b0};
  assign centre_dy = {result_best.hy, 1'b0};

  always_comb begin
    step_sad[0] = best_quarter ? 16'hFFFF : cand_sad[0];
    step_dx[0] = best_quarter ? centre_dx : HALF_DX[0];
    step_dy[0] = best_quarter ? centre_dy : HALF_DY[0];
    for (int c = 1; c < 9; c++) begin
      step_sad[c] = cand_sad[c];
      step_dx[c] = best_quarter ? centre_dx + QUARTER_DX[c - 1] : HALF_DX[c];
      step_dy[c] = best_quarter ? centre_dy + QUARTER_DY[c - 1] : HALF_DY[c];
    end
  end

  mctf_refine_best #(.COUNT(9)) u_best (
    .clk(clk),
    .rst(rst),
    .start(best_start),
    .ready(9'h1FF),
    .cand_sad(step_sad),
    .cand_dx(step_dx),
    .cand_dy(step_dy),
    .init_sad(best_quarter ? result_best.sad : 16'hFFFF),
    .init_dx(best_quarter ? centre_dx : 3'sd0),
    .init_dy(best_quarter ? centre_dy : 3'sd0),
    .best_sad(best_sad),
    .best_dx(best_dx),
    .best_dy(best_dy),
    .done(best_done)
  );

  assign half_result = best_done && !best_quarter;
  assign quarter_result = best_done && best_quarter;

  // Result, counted in raster order from the end flags of each block

  logic res_row_end, res_frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_row <= '0;
      res_col <= '0;
    end else begin
      res_valid <= quarter_result;
      if (res_valid) begin
        if (res_frame_end) begin
          res_row <= '0;
          res_col <= '0;
        end else if (res_row_end) begin
          res_row <= res_row + 1'b1;
          res_col <= '0;
        end else begin
          res_col <= res_col + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_result) begin
      res_row_end <= result_block.row_end;
      res_frame_end <= result_block.frame_end;
      res_data <= {best_sad, 7'(result_block.y * 4 + best_dy), 9'(result_block.x * 4 + best_dx)};
    end
  end

endmodule
