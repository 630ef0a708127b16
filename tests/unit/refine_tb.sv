// Refinement test
`timescale 1ns / 1ps

module refine_tb;
  import mctf_pkg::*;

  localparam int MAX_BLOCKS = 256;
  localparam int MAX_SAMPLES = 16384;
  localparam int DATA_LAT = RD_LAT + 1;
  localparam int CYCLE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Test modes
  //   full:   every stream at full rate, every read granted, one window column a cycle
  //   stalls: random gaps on the streams and the read port, the fill at the port rate
  //   window: the fill at a quarter of the port rate, so the reads wait for columns
  //   blend:  streams at full rate, reads granted in 65% of cycles as in a strip that also blends
  //   lead:   as blend, with a stand-in for blending that takes n_bsrc blocks at random
  string mode;
  int seed;
  string cases;

  // Case data
  logic [31:0] meta [3];
  logic [31:0] vec_beats [MAX_BLOCKS];
  logic [39:0] rsrc_beats [16 * MAX_BLOCKS];
  logic [9:0] ref_samples [MAX_SAMPLES];
  logic [31:0] expected [MAX_BLOCKS];
  int bw, bh, frames, width, height;

  // Design under test
  logic vec_valid, vec_ready;
  logic [31:0] vec_data;
  logic src_valid, src_ready;
  logic [39:0] src_data;
  logic [10:0] cfg_bw;
  logic [9:0] cfg_bh;
  logic frame_start;
  logic signed [10:0] strip;
  logic strip_active;
  logic [10:0] fill_cols;
  logic bsrc_block;
  logic rd_valid, rd_ready;
  logic [10:0] rd_col;
  logic [6:0] rd_row;
  logic [2:0] rd_offset;
  logic [3:0] rd_mask;
  logic rd_data_valid;
  logic [139:0] rd_data;
  logic res_valid;
  logic [9:0] res_row;
  logic [10:0] res_col;
  logic [31:0] res_data;
  logic [10:0] next_col;
  logic row_done;
  logic clamped;

  mctf_refine dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .cfg_bw(cfg_bw),
    .cfg_bh(cfg_bh),
    .frame_start(frame_start),
    .strip(strip),
    .strip_active(strip_active),
    .fill_cols(fill_cols),
    .bsrc_block(bsrc_block),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_col(rd_col),
    .rd_row(rd_row),
    .rd_offset(rd_offset),
    .rd_mask(rd_mask),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_col(res_col),
    .res_data(res_data),
    .next_col(next_col),
    .row_done(row_done),
    .clamped(clamped)
  );

  // Break the tie order, the handover, the half-pel engine's row tap or the lead limit
  // Define TIE_FAULT to let both running bests take a later candidate of equal
  // SAD, HANDOVER_FAULT to hand the half-pel best over with dx and dy swapped,
  // STREAM_TAP_FAULT to tap the integer row as if rows never came with a gap,
  // or LEAD_FAULT to ignore the lead over n_bsrc. The runner uses them to
  // show that the test fails on each. The
  // forces are made again at every falling edge from settled values, because a
  // standing force of an expression was seen to act a cycle off in the
  // simulator, which failed the test even with the correct compare.
`ifdef TIE_FAULT
  always @(negedge clk) begin
    if (dut.u_half.u_best.next_valid && dut.u_half.u_best.next_sad <= dut.u_half.u_best.best_sad) begin
      force dut.u_half.u_best.replace = 1'b1;
    end else begin
      force dut.u_half.u_best.replace = 1'b0;
    end
    if (dut.u_quarter.u_best.next_valid && dut.u_quarter.u_best.next_sad <= dut.u_quarter.u_best.best_sad) begin
      force dut.u_quarter.u_best.replace = 1'b1;
    end else begin
      force dut.u_quarter.u_best.replace = 1'b0;
    end
  end
`endif
`ifdef STREAM_TAP_FAULT
  always @(negedge clk) begin
    force dut.u_half.u_array.tap_int_row = 1'b1;
  end
`endif
`ifdef LEAD_FAULT
  always @(negedge clk) begin
    force dut.vec_room = 1'b1;
    force dut.src_room = 1'b1;
  end
`endif
`ifdef HANDOVER_FAULT
  always @(negedge clk) begin
    force dut.u_quarter.start_dx = dut.u_half.best_dy;
    force dut.u_quarter.start_dy = dut.u_half.best_dx;
  end
`endif

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("refine_tb: ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Vector and source streams, offered frame after frame
  int vec_index = 0;
  int src_index = 0;
  int blocks_total;

  always @(posedge clk) begin
    if (rst) begin
      vec_valid <= 1'b0;
      src_valid <= 1'b0;
    end else begin
      automatic int next_vec = vec_index + int'(vec_valid && vec_ready);
      automatic int next_src = src_index + int'(src_valid && src_ready);
      vec_index <= next_vec;
      src_index <= next_src;
      if (!(vec_valid && !vec_ready)) begin
        vec_valid <= (next_vec < blocks_total) && (mode != "stalls" || chance(70));
        vec_data <= vec_beats[next_vec];
      end
      if (!(src_valid && !src_ready)) begin
        src_valid <= (next_src < 16 * blocks_total) && (mode != "stalls" || chance(85));
        src_data <= rsrc_beats[next_src];
      end
    end
  end

  // Window fill and strips
  // A column takes 15 beats. Its first beat may be taken only while 3u <= 4c + 71
  // for the refinement's next_col c, as the fill does, and from then on column
  // u - 24 is gone from the ring.
  int frame = -1;
  int strip_cols_now;
  int in_col;
  int in_beat;
  logic started;
  logic permit;
  logic [10:0] next_col_seen;
  logic row_done_seen;
  logic frame_running = 1'b0;
  logic frame_finished = 1'b0;
  int fill_gap;

  assign permit = row_done_seen || (3 * in_col <= 4 * int'(next_col_seen) + 71);
  assign strip_active = frame_running;

  always @(posedge clk) begin
    next_col_seen <= next_col;
    row_done_seen <= row_done;
    frame_finished <= 1'b0;
    if (rst || !frame_running) begin
      strip <= -11'sd1;
      fill_cols <= '0;
      in_col <= 0;
      in_beat <= 0;
      started <= 1'b0;
    end else begin
      automatic bit beat = (in_col < strip_cols_now) && permit;
      if (mode == "stalls") begin
        beat = beat && chance(85);
      end else if (mode == "window") begin
        beat = beat && chance(25);
      end
      if (beat) begin
        automatic int last = (mode == "full" || mode == "blend" || mode == "lead") ? 0 : 14;
        started <= 1'b1;
        if (in_beat == last) begin
          in_beat <= 0;
          in_col <= in_col + 1;
          started <= 1'b0;
          fill_cols <= fill_cols + 1'b1;
        end else begin
          in_beat <= in_beat + 1;
        end
      end
      if (int'(fill_cols) == strip_cols_now && row_done) begin
        fill_cols <= '0;
        in_col <= 0;
        in_beat <= 0;
        started <= 1'b0;
        if (strip == 11'(bh - 1)) begin
          frame_finished <= 1'b1;
        end else begin
          strip <= strip + 1'b1;
        end
      end
    end
  end

  // Read port, with the window checked on every granted word
  logic [DATA_LAT-1:0] data_pipe;
  logic [139:0] data_hold [DATA_LAT];

  function automatic logic [9:0] reference_sample(input int row, input int column);
    row = (row < 0) ? 0 : (row >= height) ? height - 1 : row;
    column = (column < 0) ? 0 : (column >= width) ? width - 1 : column;
    return ref_samples[frame * width * height + row * width + column];
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      rd_ready <= 1'b0;
      data_pipe <= '0;
    end else begin
      rd_ready <= (mode == "stalls") ? chance(60) : (mode == "blend" || mode == "lead") ? chance(65) : 1'b1;
      data_pipe <= {data_pipe[DATA_LAT-2:0], rd_valid && rd_ready};
      for (int k = DATA_LAT - 1; k > 0; k--) begin
        data_hold[k] <= data_hold[k-1];
      end
      if (rd_valid && rd_ready) begin
        automatic logic [139:0] samples;
        automatic int lowest = in_col - 24 + int'(started);
        for (int i = 0; i < 14; i++) begin
          samples[10*i +: 10] = reference_sample(8 * int'(strip) - 16 + int'(rd_row),
                                                 6 * int'(rd_col) + int'(rd_offset) - 48 + i);
        end
        data_hold[0] <= samples;
        for (int w = 0; w < 4; w++) begin
          if (rd_mask[w] && !(int'(rd_col) + w < int'(fill_cols) && int'(rd_col) + w >= lowest)) begin
            fail($sformatf("read of word column %0d in strip %0d, window holds %0d to %0d", int'(rd_col) + w,
                           strip, lowest, int'(fill_cols) - 1));
          end
        end
      end
    end
  end

  assign rd_data_valid = data_pipe[DATA_LAT-1];
  assign rd_data = data_hold[DATA_LAT-1];

  // Results in block order, and their spacing from the third block of a row on
  int results = 0;
  int frame_results = 0;
  int last_result;
  int gaps = 0;
  int gap_sum = 0;
  int gap_min = 1 << 30;
  int gap_max = 0;
  int gap_count [64];

  always @(posedge clk) begin
    if (!rst && res_valid) begin
      automatic int row = frame_results / bw;
      automatic int column = frame_results % bw;
      if (int'(res_row) != row || int'(res_col) != column) begin
        fail($sformatf("result for block (%0d, %0d) where (%0d, %0d) was due", res_row, res_col, row, column));
      end
      if (res_data !== expected[results]) begin
        fail($sformatf("frame %0d block (%0d, %0d): vector (%0d, %0d) SAD %0d, expected (%0d, %0d) SAD %0d", frame,
                       row, column, $signed(res_data[8:0]), $signed(res_data[15:9]), res_data[31:16],
                       $signed(expected[results][8:0]), $signed(expected[results][15:9]), expected[results][31:16]));
      end
      if (column > 1) begin
        automatic int gap = cycle - last_result;
        gaps++;
        gap_sum += gap;
        gap_min = (gap < gap_min) ? gap : gap_min;
        gap_max = (gap > gap_max) ? gap : gap_max;
        gap_count[(gap < 63) ? gap : 63]++;
      end
      last_result <= cycle;
      results <= results + 1;
      frame_results <= frame_results + 1;
    end
  end

  // Stand in for blending. In the lead mode it takes an n_bsrc block at random once the block's
  // lower right neighbour is refined, and in the others it keeps up with the vectors, so that the
  // lead never holds refinement back. Blocks count from the start of the run, and every vector
  // and source beat is checked against the lead.
  int bsrc_taken = 0;
  int at_limit = 0;

  always @(posedge clk) begin
    bsrc_block <= 1'b0;
    if (!rst) begin
      automatic int frame_end = (bsrc_taken / (bw * bh) + 1) * bw * bh;
      automatic int needed = (bsrc_taken + bw + 2 < frame_end) ? bsrc_taken + bw + 2 : frame_end;
      if (!bsrc_block && (mode == "lead" ? (results >= needed && chance(3)) : (bsrc_taken < vec_index))) begin
        bsrc_block <= 1'b1;
        bsrc_taken <= bsrc_taken + 1;
      end
      if (vec_valid && vec_ready) begin
        if (vec_index - bsrc_taken > bw + 7) begin
          fail($sformatf("vector %0d taken with n_bsrc at block %0d", vec_index, bsrc_taken));
        end
        at_limit <= at_limit + int'(vec_index - bsrc_taken == bw + 7);
      end
      if (src_valid && src_ready && src_index / 16 - bsrc_taken > bw + 9) begin
        fail($sformatf("source beat %0d taken with n_bsrc at block %0d", src_index, bsrc_taken));
      end
    end
  end

  // Cycles from a block's first read request to its result
  int read_cycles [$];
  int latency_min = 1 << 30;
  int latency_max = 0;

  always @(posedge clk) begin
    if (!rst && dut.read_start) begin
      read_cycles.push_back(cycle);
    end
    if (!rst && res_valid && read_cycles.size() > 0) begin
      automatic int latency = cycle - read_cycles.pop_front();
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
    end
  end

  // Half-pel passes that follow the reads, with and without gaps between rows, and passes over a
  // region left in its slot
  int streamed = 0;
  int streamed_gaps = 0;
  int rotated = 0;
  logic gap_seen;

  always @(posedge clk) begin
    if (rst) begin
      gap_seen <= 1'b0;
    end else begin
      if (dut.rotate_start) begin
        rotated <= rotated + 1;
      end
      if (dut.half_stream && !dut.half_feed) begin
        gap_seen <= 1'b1;
      end
      if (dut.half_stream && dut.half_pass_end) begin
        streamed <= streamed + 1;
        streamed_gaps <= streamed_gaps + int'(gap_seen);
        gap_seen <= 1'b0;
      end
    end
  end

  // Handovers while the next block's half-pel pass runs, and ties met by each running best
  int handovers = 0;
  int overlapped = 0;
  int half_ties = 0;
  int quarter_ties = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_quarter.start) begin
        handovers <= handovers + 1;
        if (dut.u_half.busy) begin
          overlapped <= overlapped + 1;
        end
      end
      if (dut.u_half.u_best.next_valid && dut.u_half.u_best.next_sad == dut.u_half.u_best.best_sad) begin
        half_ties <= half_ties + 1;
      end
      if (dut.u_quarter.u_best.next_valid && dut.u_quarter.u_best.next_sad == dut.u_quarter.u_best.best_sad) begin
        quarter_ties <= quarter_ties + 1;
      end
    end
  end

  // Run the frames
  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "full";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "refine_tb: give the case folder with +cases=");
    end
    void'($urandom(seed));
    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/vec.hex"}, vec_beats);
    $readmemh({cases, "/rsrc.hex"}, rsrc_beats);
    $readmemh({cases, "/ref.hex"}, ref_samples);
    $readmemh({cases, "/expect.hex"}, expected);
    bw = int'(meta[0]);
    bh = int'(meta[1]);
    frames = int'(meta[2]);
    width = 8 * bw;
    height = 8 * bh;
    blocks_total = bw * bh * frames;
    cfg_bw = 11'(bw);
    cfg_bh = 10'(bh);
    strip_cols_now = int'(strip_cols(cfg_bw));
    frame_start = 1'b0;
    $display("refine_tb: mode %s, seed %0d, %0d frames of %0d x %0d blocks", mode, seed, frames, bw, bh);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    for (int f = 0; f < frames; f++) begin
      frame <= f;
      frame_results <= 0;
      frame_start <= 1'b1;
      frame_running <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      while (!frame_finished && cycle < CYCLE_LIMIT) begin
        @(posedge clk);
      end
      frame_running <= 1'b0;

      // Start the next frame only after this one's last result, as blending does
      while (frame_results < bw * bh && cycle < CYCLE_LIMIT) begin
        @(posedge clk);
      end
      $display("refine_tb: frame %0d done at cycle %0d, %0d results so far", f, cycle, results);
      repeat (10) @(posedge clk);
    end

    // Report and judge
    $display("refine_tb: %0d results, %0d errors", results, errors);
    $display("refine_tb: %0d handovers, %0d of them while the next block's half-pel pass ran", handovers, overlapped);
    $display("refine_tb: %0d equal-SAD candidates met by the half-pel best, %0d by the quarter-pel best", half_ties,
             quarter_ties);
    $display("refine_tb: %0d to %0d cycles from a block's first read request to its result", latency_min,
             latency_max);
    $display("refine_tb: %0d half-pel passes followed the reads, %0d of them with gaps between rows, %0d rotated a slot",
             streamed, streamed_gaps, rotated);
    if (gaps > 0) begin
      $display("refine_tb: results inside a block row %0d to %0d cycles apart, %0.2f on average over %0d", gap_min,
               gap_max, real'(gap_sum) / gaps, gaps);
      for (int g = 0; g < 64; g++) begin
        if (gap_count[g] != 0) begin
          $display("refine_tb:   %0d cycles apart: %0d", g, gap_count[g]);
        end
      end
    end
    if (results != blocks_total) begin
      fail($sformatf("%0d results of %0d blocks", results, blocks_total));
    end
    if (half_ties == 0 || quarter_ties == 0) begin
      fail("no tie in one of the engines");
    end
    if (mode != "window" && overlapped == 0) begin
      fail("no handover while the next block's half-pel pass ran");
    end
    if (mode == "lead") begin
      $display("refine_tb: %0d vectors taken at the lead limit over n_bsrc", at_limit);
      if (at_limit == 0) begin
        fail("no vector taken at the lead limit over n_bsrc");
      end
    end
    if (streamed == 0) begin
      fail("no half-pel pass followed the reads");
    end
    if (mode != "window" && rotated == 0) begin
      fail("no half-pel pass rotated a slot");
    end
    if ((mode == "blend" || mode == "stalls") && streamed_gaps == 0) begin
      fail("no half-pel pass met a gap between its rows");
    end
    // With every read granted the three source buffers set the pace. A buffer is refilled only
    // after its block's quarter-pel pass, about 21 cycles a block.
    if (mode == "full" && real'(gap_sum) / gaps > 22.0) begin
      fail("results leave more than 22 cycles apart on average with every read granted");
    end
    // The interpolator takes a block every 24 cycles, and refinement must keep ahead of it
    if (mode == "blend" && real'(gap_sum) / gaps > 24.0) begin
      fail("results leave more than 24 cycles apart on average with reads granted as in a strip that blends");
    end
    if (errors == 0) begin
      $display("REFINE PASS %s", mode);
    end else begin
      $display("REFINE FAIL %s: %0d errors", mode, errors);
    end
    $finish;
  end

endmodule
