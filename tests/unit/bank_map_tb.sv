// Window bank mapping test
module bank_map_tb;
  import mctf_pkg::*;

  localparam int LAST_START = (1 << COL_BITS) - WIN_COLS;
  localparam int NARROWEST = 17;
  localparam int REPORT_EVERY = 256;

  int passed;
  int failed;

  // Bound the offset and turn loops by a variable, so that the simulator
  // compiles them as loops instead of unrolling thousands of window checks
  int ring_cols;

  // Map a window word
  // Define WRONG_BANK_MAP to run the test on bank (u + 5v) mod 16, which
  // collides inside 4 x 4 rectangles. The runner uses it to show that the test
  // can fail.
  function automatic int bank(int u, int v);
`ifdef WRONG_BANK_MAP
    return (u + 5 * v) % BANKS;
`else
    return int'(bank_of(COL_BITS'(u), ROW_BITS'(v)));
`endif
  endfunction

  function automatic int address(int u, int v, int offset);
    return int'(addr_of(COL_BITS'(u), ROW_BITS'(v), 5'(offset)));
  endfunction

  // Ring offset of the strip after one of width cols at offset
  // Define WRONG_RING_OFFSET to start the next strip one slot early, on the
  // current strip's last column. The runner uses it to show that the turn
  // windows can fail.
  function automatic int next_offset(int offset, int cols);
`ifdef WRONG_RING_OFFSET
    return (offset + cols - 1) % WIN_COLS;
`else
    return (offset + cols) % WIN_COLS;
`endif
  endfunction

  // Check one access of width x height words
  task automatic check_region(string kind, int u, int v, int width, int height);
    logic [BANKS-1:0] used;
    int clashes;
    used = '0;
    clashes = 0;
    for (int du = 0; du < width; du++) begin
      for (int dv = 0; dv < height; dv++) begin
        int b;
        b = bank(u + du, v + dv);
        if (used[b]) begin
          clashes++;
        end
        used[b] = 1'b1;
      end
    end
    if (clashes == 0) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s at column %0d row %0d (%0d x %0d): %0d words share a bank", kind, u, v, width, height, clashes);
      end
    end
  endtask

  // Mark the words of columns first to last of one strip, and count the words
  // that land on a bank address already taken
  function automatic int place_columns(ref bit seen [BANKS][BANK_WORDS], input int first, input int last, input int offset);
    int clashes;
    clashes = 0;
    for (int u = first; u <= last; u++) begin
      for (int v = 0; v < WIN_ROWS; v++) begin
        int b;
        int a;
        b = bank(u, v);
        a = address(u, v, offset);
        if (a >= BANK_WORDS || seen[b][a]) begin
          clashes++;
        end else begin
          seen[b][a] = 1'b1;
        end
      end
    end
    return clashes;
  endfunction

  task automatic report_window(string kind, int clashes);
    if (clashes == 0) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %s: %0d words share a bank address", kind, clashes);
      end
    end
  endtask

  // Check the live window that starts at column u0 of a strip at ring offset offset
  task automatic check_window(int u0, int offset);
    bit seen [BANKS][BANK_WORDS];
    report_window($sformatf("window from column %0d at ring offset %0d", u0, offset),
                  place_columns(seen, u0, u0 + WIN_COLS - 1, offset));
  endtask

  // Check the window at a strip turn, with the last columns of a strip of width
  // cols and the first ahead columns of the next strip
  task automatic check_turn(int cols, int offset, int ahead);
    bit seen [BANKS][BANK_WORDS];
    int clashes;
    clashes = place_columns(seen, (cols - WIN_COLS + ahead > 0) ? cols - WIN_COLS + ahead : 0, cols - 1, offset);
    clashes += place_columns(seen, 0, ahead - 1, next_offset(offset, cols));
    report_window($sformatf("turn from a strip of %0d columns at ring offset %0d with %0d columns ahead", cols, offset,
                            ahead), clashes);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    ring_cols = WIN_COLS;
    $display("bank map: start columns 0 to %0d, %0d ring turns, every ring offset", LAST_START, LAST_START / WIN_COLS);

    for (int u0 = 0; u0 <= LAST_START; u0++) begin
      for (int offset = 0; offset < ring_cols; offset++) begin
        check_window(u0, offset);
      end

      // Check fill beats, full and last
      for (int v = 0; v + 5 <= WIN_ROWS; v++) begin
        check_region("fill beat", u0, v, 1, 5);
      end
      for (int v = 0; v + 2 <= WIN_ROWS; v++) begin
        check_region("last fill beat", u0, v, 1, 2);
      end

      // Check reads of one row
      for (int v = 0; v < WIN_ROWS; v++) begin
        check_region("refinement read", u0, v, 4, 1);
        check_region("interpolator read", u0, v, 3, 1);
      end

      // Check rectangles up to 4 x 4
      for (int width = 1; width <= 4; width++) begin
        for (int height = 1; height <= 4; height++) begin
          for (int v = 0; v + height <= WIN_ROWS; v++) begin
            check_region("rectangle", u0, v, width, height);
          end
        end
      end

      if (u0 % REPORT_EVERY == 0) begin
        $display("bank map: start column %0d, %0d passed, %0d failed", u0, passed, failed);
      end
    end

    // Check every strip turn
    // A turn's words depend on the strip width only through its remainder by
    // 24, which keeps both the columns' banks and their ring slots, so widths
    // from the narrowest strip on cover every turn.
    for (int cols = NARROWEST; cols < NARROWEST + ring_cols; cols++) begin
      for (int offset = 0; offset < ring_cols; offset++) begin
        for (int ahead = 1; ahead < ring_cols; ahead++) begin
          check_turn(cols, offset, ahead);
        end
      end
    end
    $display("bank map: strip turns of widths %0d to %0d, %0d passed, %0d failed", NARROWEST, NARROWEST + WIN_COLS - 1,
             passed, failed);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bank map test failed");
    end
    $finish;
  end

endmodule
