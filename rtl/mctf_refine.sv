// Two-engine quarter-pel vector refinement
module mctf_refine
  import mctf_pkg::*;
(
  input  logic clk, input logic rst, input logic test_en,
  input  logic vec_valid, output logic vec_ready, input logic [31:0] vec_data,
  input  logic src_valid, output logic src_ready, input logic [39:0] src_data,
  input  logic [10:0] cfg_bw, input logic [9:0] cfg_bh,
  input  logic frame_start, input logic signed [10:0] strip, input logic strip_active, input logic [10:0] fill_cols,
  input  logic bsrc_block,
  output logic rd_valid, input logic rd_ready, output logic [10:0] rd_col, output logic [6:0] rd_row, output logic [2:0] rd_offset, output logic [3:0] rd_mask,
  input  logic rd_data_valid, input logic [139:0] rd_data,
  output logic res_valid, output logic [9:0] res_row, output logic [10:0] res_col, output logic [31:0] res_data,
  output logic [10:0] next_col, output logic row_done,
  output logic clamped);

  localparam logic signed [15:0] LIMIT_X = 16'(VEC_MAX_X);
  localparam logic signed [15:0] LIMIT_Y = 16'(VEC_MAX_Y);
  localparam int SOURCES = 3;
  localparam int SLOTS = 3;

  function automatic logic is_full(input logic [SOURCES-1:0] full, input logic [1:0] buffer);
    logic result;
    result = 1'b0;
    for (int k = 0; k < SOURCES; k++) begin
      if (buffer == 2'(k)) begin
        result = full[k];
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] index);
    return (index == 2'(SLOTS - 1)) ? 2'd0 : index + 1'b1;
  endfunction

  function automatic logic [1:0] next_source(input logic [1:0] index);
    return (index == 2'(SOURCES - 1)) ? 2'd0 : index + 1'b1;
  endfunction

  function automatic logic [139:0] pick_slot(input logic [139:0] rows [SLOTS], input logic [1:0] slot);
    logic [139:0] result;
    result = rows[0];
    for (int k = 1; k < SLOTS; k++) begin
      if (slot == 2'(k)) begin
        result = rows[k];
      end
    end
    return result;
  endfunction

  function automatic logic [79:0] pick_source(input logic [79:0] rows [SOURCES], input logic [1:0] buffer);
    logic [79:0] result;
    result = rows[0];
    for (int k = 1; k < SOURCES; k++) begin
      if (buffer == 2'(k)) begin
        result = rows[k];
      end
    end
    return result;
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
  logic half_busy, half_pass_end, half_ok, half_start, half_done;
  logic half_rotate, half_stream, rotate_start, stream_start, half_feed;
  logic quarter_busy, quarter_pass_end, quarter_start, quarter_done;
  logic [3:0] quarter_index;

  logic src_open;
  logic [3:0] src_beat;
  logic [1:0] load_buf;
  logic [SOURCES-1:0] src_full;
  logic [9:0] src_row;
  logic [10:0] src_col;
  logic src_take;
  logic src_block_end;

  // Keep the streams within the interface's lead over n_bsrc
  // Each port's skid buffer takes two beats more than refinement, so refinement takes vector
  // j + BW + 7 and the source of block j + BW + 9 at most, where j is the block of the next
  // n_bsrc beat at the port. Blocks are counted from reset across frames, as the leads are.
  logic signed [11:0] vec_lead, src_lead;
  logic vec_room, src_room;

  assign vec_room = (vec_lead <= $signed({1'b0, bw}) + 12'sd7);
  assign src_room = (src_lead <= $signed({1'b0, bw}) + 12'sd9);
  assign vec_ready = vec_open && !vec_full && vec_room;
  assign vec_take = vec_valid && vec_ready;
  assign src_ready = src_open && !is_full(src_full, load_buf) && src_room;
  assign src_take = src_valid && src_ready;
  assign src_block_end = src_take && (src_beat == 4'd15);

  assign in_x = vec_data[15:0];
  assign in_y = vec_data[31:16];

  always_ff @(posedge clk) begin
    if (frame_start) begin
      bw <= cfg_bw;
      bh <= cfg_bh;
      last_strip <= $signed({1'b0, cfg_bh}) - 11'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_lead <= '0;
      src_lead <= '0;
    end else begin
      vec_lead <= vec_lead + 12'(vec_take) - 12'(bsrc_block);
      src_lead <= src_lead + 12'(src_block_end) - 12'(bsrc_block);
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

  // Count source beats into the buffers, each released after its quarter-pel pass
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

  // Hold each block's source from its first beat to the end of its quarter-pel pass, so the
  // source is never more than three blocks ahead of the window reads.
  logic half_fetch, half_fetch_last;
  logic quarter_fetch, quarter_fetch_last;
  logic [1:0] half_fetch_buf, quarter_fetch_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_buf <= '0;
      src_full <= '0;
    end else begin
      if (src_block_end) begin
        load_buf <= next_source(load_buf);
      end
      for (int k = 0; k < SOURCES; k++) begin
        if (src_block_end && load_buf == 2'(k)) begin
          src_full[k] <= 1'b1;
        end else if (quarter_fetch_last && quarter_fetch_buf == 2'(k)) begin
          src_full[k] <= 1'b0;
        end
      end
    end
  end

  logic [39:0] even_beat;
  logic [79:0] source_bottom [SOURCES];
  logic even_clk;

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
  for (genvar buffer = 0; buffer < SOURCES; buffer++) begin : g_source
    logic row_clk;
    logic [79:0] rows [8];

    mctf_clock_gate u_row_gate (
      .clk(clk),
      .enable((src_take && src_beat[0] && load_buf == 2'(buffer)) || (half_fetch && half_fetch_buf == 2'(buffer))
              || (quarter_fetch && quarter_fetch_buf == 2'(buffer))),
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
  logic [10:0] prep_last;
  logic [6:0] prep_sum;

  // Locate the region of the next block from 8c, which is kept as a word count and a phase
  // The 14 samples end in the third word, or in the fourth from offset 5.
  assign prep_sum = 7'(job_phase) + 7'(vec_x + 7'sd45);

  always_ff @(posedge clk) begin
    prep_word <= job_word + 11'(prep_sum / 7'd6);
    prep_offset <= 3'(prep_sum % 7'd6);
    prep_last <= job_word + 11'((prep_sum + 7'd13) / 7'd6);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      job_row <= '0;
      job_strip <= -11'sd1;
      job_col <= '0;
      job_word <= '0;
      job_phase <= '0;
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
    end
  end

  // Block context, from the window reads to the result

  typedef struct packed {
    logic row_end;
    logic frame_end;
    logic signed [6:0] x;
    logic signed [4:0] y;
  } block_t;

  block_t ctx_block [8];
  block_t result_block;
  logic [2:0] ctx_open, ctx_result;
  logic [3:0] ctx_count;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (read_start && ctx_open == 3'(k)) begin
        ctx_block[k] <= '{row_end: job_col == bw - 1'b1, frame_end: (job_col == bw - 1'b1) && (job_row == bh - 1'b1),
                          x: vec_x, y: vec_y};
      end
    end
  end

  assign result_block = ctx_block[ctx_result];

  // Count blocks from their first read to their result. The three region slots, a region started
  // ahead of its slot's release and the two blocks that the quarter-pel engine can hold past their
  // slot keep it at six, below the eight entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_open <= '0;
      ctx_result <= '0;
      ctx_count <= '0;
    end else begin
      if (read_start) begin
        ctx_open <= ctx_open + 1'b1;
      end
      if (quarter_done) begin
        ctx_result <= ctx_result + 1'b1;
      end
      ctx_count <= ctx_count + 4'(read_start) - 4'(quarter_done);
      assert (!(read_start && ctx_count == 4'd8))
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
  logic [2:0] slots_used;
  logic slot_ending;

  assign rd_valid = read_busy;
  assign rd_grant = rd_valid && rd_ready;
  assign read_end = rd_grant && (read_index == 4'd13);

  // Start a region once its own last word is in the window, not the block's col_hi, so that a
  // short vector reads several columns earlier. While every slot is held, start it once the
  // oldest is far enough into its quarter-pel pass. Its first row returns RD_LAT + 2 cycles
  // after the start at the earliest, which is no sooner than the pass takes its last row from
  // that slot.
  assign slot_ending = (slots_used == 3'(SLOTS)) && quarter_busy && (quarter_index >= 4'(13 - RD_LAT - 2));
  assign read_ok = frame_active && prep_valid && strip_active && (strip == job_strip) && (fill_cols > prep_last)
                 && ((slots_used < 3'(SLOTS)) || slot_ending);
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

      slots_used <= slots_used + 3'(read_start) - 3'(quarter_pass_end);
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
  logic [2:0] regions_ready;

  assign region_done = rd_data_valid && (arrive_index == 4'd13);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_index <= '0;
      write_slot <= '0;
    end else if (rd_data_valid) begin
      arrive_index <= region_done ? 4'd0 : arrive_index + 1'b1;
      if (region_done) begin
        write_slot <= next_slot(write_slot);
      end
    end
  end

  // Engine sequencing
  // The half-pel engine follows a region's rows as they arrive when it is free at the first row
  // and the block's source is in. Otherwise the region waits in its slot, and the engine later
  // rotates the slot, one row a cycle. The half-pel best goes to the quarter-pel engine in the
  // cycle it is known. The quarter-pel engine is always free then, because half-pel results are
  // at least one 14-row pass apart.

  logic [1:0] half_slot, half_next_slot;
  logic [1:0] quarter_slot, quarter_next_slot;
  logic [1:0] half_buf;
  logic [15:0] half_sad, quarter_sad;
  logic signed [2:0] half_dx, half_dy, quarter_dx, quarter_dy;
  logic half_free;
  logic [1:0] sources_ready;

  assign half_free = !(half_rotate || half_stream) || half_pass_end;
  assign half_ok = (sources_ready != 2'd0);
  assign rotate_start = half_free && (regions_ready != 3'd0) && half_ok;
  assign stream_start = rd_data_valid && (arrive_index == 4'd0) && !half_rotate && !half_stream
                        && (regions_ready == 3'd0) && half_ok;
  assign half_start = rotate_start || stream_start;
  assign half_feed = half_rotate || (rd_data_valid && (half_stream || stream_start));
  assign quarter_start = half_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_rotate <= 1'b0;
      half_stream <= 1'b0;
    end else begin
      if (rotate_start) begin
        half_rotate <= 1'b1;
      end else if (half_pass_end) begin
        half_rotate <= 1'b0;
      end
      if (stream_start) begin
        half_stream <= 1'b1;
      end else if (half_pass_end) begin
        half_stream <= 1'b0;
      end
    end
  end

  // Count the regions left waiting in their slots, and the sources loaded ahead of the half-pel engine
  // A full buffer may still hold the block three places earlier while its quarter-pel pass runs, so
  // the half-pel engine counts complete sources instead of reading the buffer's flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      sources_ready <= '0;
      regions_ready <= '0;
      half_next_slot <= '0;
      half_buf <= '0;
      quarter_next_slot <= '0;
      half_fetch_buf <= '0;
      quarter_fetch_buf <= '0;
    end else begin
      sources_ready <= sources_ready + 2'(src_block_end) - 2'(half_start);
      regions_ready <= regions_ready + 3'(region_done && !half_stream) - 3'(rotate_start);
      if (half_start) begin
        half_next_slot <= next_slot(half_next_slot);
        half_buf <= next_source(half_buf);
      end
      if (quarter_start) begin
        quarter_next_slot <= next_slot(quarter_next_slot);
      end
      if (half_fetch_last) begin
        half_fetch_buf <= next_source(half_fetch_buf);
      end
      if (quarter_fetch_last) begin
        quarter_fetch_buf <= next_source(quarter_fetch_buf);
      end
      assert (!(quarter_start && quarter_busy && !quarter_pass_end))
        else $error("mctf_refine: half-pel best handed over while the quarter-pel engine is busy");
      assert (!(half_stream && half_pass_end && !region_done))
        else $error("mctf_refine: half-pel pass and region arrival out of step");
    end
  end

  always_ff @(posedge clk) begin
    if (half_start) begin
      half_slot <= half_next_slot;
    end
    if (quarter_start) begin
      quarter_slot <= quarter_next_slot;
    end
  end

  // Region slots

  logic [139:0] slot_bottom [SLOTS];

  // Shift the returned rows in and rotate them through the half-pel pass. The quarter-pel pass
  // takes them out, and in its last row the next region may already shift in behind it. Every
  // other row is stored complemented, as in the source buffers.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;
    logic writing;
    logic half_here, quarter_here;
    logic [139:0] rows [14];

    assign writing = rd_data_valid && (write_slot == 2'(slot));
    assign half_here = half_rotate && (half_slot == 2'(slot));
    assign quarter_here = quarter_busy && (quarter_slot == 2'(slot));

    mctf_clock_gate u_slot_gate (
      .clk(clk),
      .enable(writing || half_here || quarter_here),
      .test_enable(test_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int k = 0; k < 13; k++) begin
        rows[k] <= ~rows[k+1];
      end
      rows[13] <= writing ? rd_data : ~rows[0];
    end

    assign slot_bottom[slot] = ~rows[0];

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(writing && (half_here || (quarter_here && !quarter_pass_end))) && !(half_here && quarter_here))
          else $error("mctf_refine: region slot %0d used by two steps at once", slot);
      end
    end
  end

  // Engines

  mctf_refine_half u_half (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .feed(half_feed),
    .feed_row(half_rotate ? pick_slot(slot_bottom, half_slot) : rd_data),
    .source(pick_source(source_bottom, half_fetch_buf)),
    .busy(half_busy),
    .pass_end(half_pass_end),
    .fetch(half_fetch),
    .fetch_last(half_fetch_last),
    .done(half_done),
    .best_sad(half_sad),
    .best_dx(half_dx),
    .best_dy(half_dy)
  );

  mctf_refine_quarter u_quarter (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .start(quarter_start),
    .start_sad(half_sad),
    .start_dx(half_dx),
    .start_dy(half_dy),
    .feed_row(pick_slot(slot_bottom, quarter_slot)),
    .source(pick_source(source_bottom, quarter_fetch_buf)),
    .busy(quarter_busy),
    .pass_end(quarter_pass_end),
    .pass_index(quarter_index),
    .fetch(quarter_fetch),
    .fetch_last(quarter_fetch_last),
    .done(quarter_done),
    .best_sad(quarter_sad),
    .best_dx(quarter_dx),
    .best_dy(quarter_dy)
  );

  // Result, counted in raster order from the end flags of each block
  // The result leaves in the cycle that the quarter-pel best is known, and the vector store
  // registers it at its banks.
  assign res_valid = quarter_done;
  assign res_data = {quarter_sad, 7'(result_block.y * 4 + quarter_dy), 9'(result_block.x * 4 + quarter_dx)};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_row <= '0;
      res_col <= '0;
    end else if (res_valid) begin
      if (result_block.frame_end) begin
        res_row <= '0;
        res_col <= '0;
      end else if (result_block.row_end) begin
        res_row <= res_row + 1'b1;
        res_col <= '0;
      end else begin
        res_col <= res_col + 1'b1;
      end
    end
  end

endmodule
