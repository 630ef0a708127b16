// Window fill test
`timescale 1ns / 1ps

module fill_tb;
  import mctf_pkg::WIN_COLS;

  localparam int COLUMN_BEATS = 15;
  localparam int BEAT_ROWS = 5;
  localparam int MAX_AHEAD = 8;
  localparam int LONG_HOLD = 150;
  localparam int CYCLE_LIMIT = 400000;

  logic clk;
  logic rst;

  logic ref_valid;
  logic ref_ready;
  logic [319:0] ref_data;
  logic [10:0] cfg_bw;
  logic [9:0] cfg_bh;
  logic cfg_pending;
  logic frame_idle;
  logic frame_start;
  logic frame_done;
  logic signed [10:0] strip;
  logic strip_active;
  logic [10:0] fill_cols;
  logic [10:0] strip_cols;
  logic [4:0] ring_offset;
  logic [10:0] rf_next_col;
  logic rf_row_done;
  logic [10:0] ip_next_col;
  logic ip_row_done;
  logic fill_wr_valid;
  logic fill_wr_ready;
  logic [10:0] fill_wr_col;
  logic [4:0] fill_wr_slot;
  logic fill_wr_ahead;
  logic [6:0] fill_wr_row;
  logic [2:0] fill_wr_count;
  logic [319:0] fill_wr_data;

  mctf_win_fill dut (
    .clk(clk),
    .rst(rst),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .cfg_bw(cfg_bw),
    .cfg_bh(cfg_bh),
    .cfg_valid(1'b1),
    .cfg_pending(cfg_pending),
    .frame_idle(frame_idle),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .strip(strip),
    .strip_active(strip_active),
    .fill_cols(fill_cols),
    .strip_cols(strip_cols),
    .ring_offset(ring_offset),
    .rf_next_col(rf_next_col),
    .rf_row_done(rf_row_done),
    .ip_next_col(ip_next_col),
    .ip_row_done(ip_row_done),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_ready(fill_wr_ready),
    .fill_wr_col(fill_wr_col),
    .fill_wr_slot(fill_wr_slot),
    .fill_wr_ahead(fill_wr_ahead),
    .fill_wr_row(fill_wr_row),
    .fill_wr_count(fill_wr_count),
    .fill_wr_data(fill_wr_data)
  );

  int cycle;
  int errors;
  int seed;
  int bw;
  int bh;
  int nwc;

  // Window geometry
  function automatic int strip_columns(input int blocks);
    return (8 * blocks + 43) / 6 + 9;
  endfunction

  function automatic int first_column(input int block);
    return (8 * block + 4) / 6;
  endfunction

  function automatic int last_column(input int block);
    return (8 * block + 99) / 6;
  endfunction

  function automatic logic [319:0] beat_pattern(input int beat);
    return {10{32'(beat) * 32'h9E3779B1}};
  endfunction

  // Report an error
  // Only the first few are printed, so a broken limit does not flood the log.
  task automatic fail(input string text);
    if (errors < 12) begin
      $display("[fill] ERROR at cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // Clock and watchdog
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("[fill] ERROR: no end by cycle %0d, strip %0d, %0d columns filled", cycle, strip, fill_cols);
      $display("FILL FAIL");
      $finish;
    end
  end

  // Model the two readers
  // Each reader walks its row one block at a time. A block may be read once
  // its last column is filled, and it is held for a random time after that,
  // sometimes long enough for the fill to reach its limit. Refinement has a
  // row in every strip but the last, blending in every strip but strip -1.
  typedef struct {
    int strip;
    int block;
    int wait_cycles;
  } reader_t;

  reader_t refine;
  reader_t blend;

  function automatic bit has_row(input bit is_refine, input int s);
    return is_refine ? (s < bh - 1) : (s >= 0);
  endfunction

  function automatic bit reader_done(input reader_t reader, input bit is_refine);
    if (reader.strip != int'(strip)) begin
      return !has_row(is_refine, int'(strip));
    end
    return !has_row(is_refine, reader.strip) || reader.block >= bw;
  endfunction

  function automatic int reader_col(input reader_t reader);
    return (reader.strip != int'(strip)) ? 0 : reader.block;
  endfunction

  function automatic int pick_hold();
    return ($urandom_range(0, 3) == 0) ? LONG_HOLD : $urandom_range(0, 20);
  endfunction

  task automatic step_reader(inout reader_t reader, input bit is_refine);
    if (reader.strip != int'(strip)) begin
      reader.strip = int'(strip);
      reader.block = 0;
      reader.wait_cycles = pick_hold();
    end else if (!reader_done(reader, is_refine) && !frame_idle && int'(fill_cols) > last_column(reader.block)) begin
      if (reader.wait_cycles == 0) begin
        reader.block++;
        reader.wait_cycles = pick_hold();
      end else begin
        reader.wait_cycles--;
      end
    end
  endtask

  assign rf_next_col = 11'(reader_col(refine));
  assign rf_row_done = reader_done(refine, 1'b1);
  assign ip_next_col = 11'(reader_col(blend));
  assign ip_row_done = reader_done(blend, 1'b0);

  always @(posedge clk) begin
    reader_t next_refine;
    reader_t next_blend;
    next_refine = refine;
    next_blend = blend;
    if (rst) begin
      next_refine = '{strip: -1, block: 0, wait_cycles: 0};
      next_blend = '{strip: -1, block: 0, wait_cycles: 0};
    end else begin
      step_reader(next_refine, 1'b1);
      step_reader(next_blend, 1'b0);
    end
    refine <= next_refine;
    blend <= next_blend;
  end

  // Offer the reference and take the written beats
  // Beats are counted from the frame's first one, so column k of the frame
  // is column k - (s + 1) NWC of strip s, and ring slot k mod 24.
  int taken;
  int written;
  logic [10:0] last_rf_col;
  logic [10:0] last_ip_col;
  logic last_rf_done;
  logic last_ip_done;
  logic signed [10:0] last_strip;
  int ahead_most;
  int limit_stops;
  int turns;

  assign ref_data = beat_pattern(taken);

  always @(posedge clk) begin
    if (rst) begin
      ref_valid <= 1'b0;
      fill_wr_ready <= 1'b0;
    end else begin
      if (!ref_valid || ref_ready) begin
        ref_valid <= ($urandom_range(0, 9) != 0);
      end
      fill_wr_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  // Check each taken beat against the readers' columns
  // A column may enter only when every reader that is not done has left the
  // column that it replaces.
  always @(posedge clk) begin
    if (!rst && !frame_idle) begin
      int column;
      int held;
      bit allowed;
      bit expected;
      column = taken / COLUMN_BEATS - (int'(strip) + 1) * nwc;
      held = taken - written;
      allowed = 1'b1;
      if (!rf_row_done && column - WIN_COLS >= first_column(int'(rf_next_col))) begin
        allowed = 1'b0;
        if (ref_valid && ref_ready) begin
          fail($sformatf("column %0d of strip %0d taken beyond the limit of refinement at block %0d",
                         column, strip, rf_next_col));
        end
      end
      if (!ip_row_done && column - WIN_COLS >= first_column(int'(ip_next_col))) begin
        allowed = 1'b0;
        if (ref_valid && ref_ready) begin
          fail($sformatf("column %0d of strip %0d taken beyond the limit of blending at block %0d",
                         column, strip, ip_next_col));
        end
      end
      if (ref_valid && ref_ready && column - nwc >= MAX_AHEAD) begin
        fail($sformatf("column %0d of the next strip taken ahead of the turn", column - nwc));
      end
      if (ref_valid && ref_ready && column >= nwc && int'(strip) == bh - 1) begin
        fail($sformatf("column %0d taken after the last strip of the frame", column));
      end
      if (ref_valid && ref_ready && column >= nwc) begin
        ahead_most = (column - nwc + 1 > ahead_most) ? column - nwc + 1 : ahead_most;
      end

      // Check that the fill stops only at a limit
      // Only cycles whose reader columns were already seen a cycle before are
      // judged, so a limit may take a cycle to follow its reader.
      expected = allowed && held < 2 && !(int'(strip) == bh - 1 && column >= nwc);
      if (rf_next_col == last_rf_col && ip_next_col == last_ip_col && rf_row_done == last_rf_done
          && ip_row_done == last_ip_done && strip == last_strip) begin
        if (ref_ready != expected) begin
          fail($sformatf("ready %0d, expected %0d, for column %0d of strip %0d (refinement at block %0d, done %0d, blending at block %0d, done %0d, %0d beats held)",
                         ref_ready, expected, column, strip, rf_next_col, rf_row_done, ip_next_col, ip_row_done, held));
        end
        if (!allowed && held < 2) begin
          limit_stops++;
        end
      end
    end
    last_rf_col <= rf_next_col;
    last_ip_col <= ip_next_col;
    last_rf_done <= rf_row_done;
    last_ip_done <= ip_row_done;
    last_strip <= strip;
  end

  // Check each written beat
  always @(posedge clk) begin
    if (!rst && fill_wr_valid && fill_wr_ready) begin
      int column;
      int beat;
      int own;
      column = written / COLUMN_BEATS - (int'(strip) + 1) * nwc;
      beat = written % COLUMN_BEATS;
      own = (column >= nwc) ? column - nwc : column;
      if (int'(fill_wr_col) != own || fill_wr_ahead != (column >= nwc) || int'(fill_wr_slot) != (written / COLUMN_BEATS) % WIN_COLS
          || int'(fill_wr_row) != BEAT_ROWS * beat || int'(fill_wr_count) != ((beat == COLUMN_BEATS - 1) ? 2 : BEAT_ROWS)) begin
        fail($sformatf("beat %0d of column %0d written as column %0d%s, slot %0d, row %0d, %0d rows",
                       beat, column, fill_wr_col, fill_wr_ahead ? " ahead" : "", fill_wr_slot, fill_wr_row, fill_wr_count));
      end
      if (fill_wr_data != beat_pattern(written)) begin
        fail($sformatf("beat %0d of column %0d written with the data of another beat", beat, column));
      end
    end
  end

  // Count the beats and check the window state
  logic turn_due;

  always @(posedge clk) begin
    if (rst || frame_idle) begin
      taken <= 0;
      written <= 0;
    end else begin
      taken <= taken + int'(ref_valid && ref_ready);
      written <= written + int'(fill_wr_valid && fill_wr_ready);
    end
    if (!rst && !frame_idle) begin
      int done;
      done = written / COLUMN_BEATS - (int'(strip) + 1) * nwc;
      if (int'(fill_cols) != ((done > nwc) ? nwc : done)) begin
        fail($sformatf("%0d columns filled in strip %0d, expected %0d", fill_cols, strip, (done > nwc) ? nwc : done));
      end
      if (int'(ring_offset) != ((int'(strip) + 1) * nwc) % WIN_COLS) begin
        fail($sformatf("ring offset %0d in strip %0d", ring_offset, strip));
      end
    end
  end

  // Check that a strip ends exactly when its columns are filled and both readers are done
  always @(posedge clk) begin
    turn_due <= !rst && !frame_idle && int'(fill_cols) == nwc && rf_row_done && ip_row_done;
    if (!rst && turn_due && !frame_done && strip != last_strip + 11'sd1) begin
      fail($sformatf("strip %0d did not end with every column filled and both readers done", last_strip));
    end
    if (!rst && strip != last_strip && !turn_due) begin
      fail($sformatf("strip %0d ended early", last_strip));
    end
    if (!rst && turn_due && !frame_done) begin
      turns++;
    end
  end

  // Run frames of several sizes
  // The configuration changes only while the fill is idle and a set is held
  // pending, as the ring does.
  task automatic run_frame(input int blocks, input int rows);
    int frame_cycles;
    cfg_pending <= 1'b1;
    @(posedge clk);
    cfg_bw <= 11'(blocks);
    cfg_bh <= 10'(rows);
    bw = blocks;
    bh = rows;
    nwc = strip_columns(blocks);
    repeat (5) @(posedge clk);
    if (int'(strip_cols) != nwc) begin
      fail($sformatf("%0d columns a strip for %0d blocks, expected %0d", strip_cols, blocks, nwc));
    end
    ahead_most = 0;
    limit_stops = 0;
    turns = 0;
    frame_cycles = cycle;
    cfg_pending <= 1'b0;
    @(posedge clk iff frame_start);
    cfg_pending <= 1'b1;
    @(posedge clk iff frame_done);
    $display("[fill] %0d x %0d blocks, %0d columns a strip: %0d strip turns, %0d cycles, up to %0d columns ahead, %0d cycles stopped at a limit",
             blocks, rows, nwc, turns, cycle - frame_cycles, ahead_most, limit_stops);
    if (turns != rows) begin
      fail($sformatf("%0d strip turns in a frame of %0d rows", turns, rows));
    end
    if (written != (rows + 1) * nwc * COLUMN_BEATS) begin
      fail($sformatf("%0d beats written in the frame, expected %0d", written, (rows + 1) * nwc * COLUMN_BEATS));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    rst = 1'b1;
    cfg_pending = 1'b1;
    cfg_bw = 11'd1;
    cfg_bh = 10'd1;
    bw = 1;
    bh = 1;
    nwc = strip_columns(1);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    run_frame(70, 3);
    run_frame(23, 2);
    run_frame(4, 2);
    run_frame(40, 1);
    $display("[fill] %0d errors", errors);
    if (errors == 0) begin
      $display("FILL PASS");
    end else begin
      $display("FILL FAIL");
    end
    $finish;
  end

endmodule
