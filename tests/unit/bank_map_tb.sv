// Window bank mapping test
module bank_map_tb;
  import mctf_pkg::*;

  localparam int LAST_START = (1 << COL_BITS) - WIN_COLS;
  localparam int REPORT_EVERY = 256;

  int passed;
  int failed;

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

  function automatic int address(int u, int v);
    return int'(addr_of(COL_BITS'(u), ROW_BITS'(v)));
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

  // Check the live window that starts at column u0
  task automatic check_window(int u0);
    bit seen [BANKS][BANK_WORDS];
    int clashes;
    clashes = 0;
    for (int u = u0; u < u0 + WIN_COLS; u++) begin
      for (int v = 0; v < WIN_ROWS; v++) begin
        int b;
        int a;
        b = bank(u, v);
        a = address(u, v);
        if (a >= BANK_WORDS || seen[b][a]) begin
          clashes++;
        end else begin
          seen[b][a] = 1'b1;
        end
      end
    end
    if (clashes == 0) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL window from column %0d: %0d words share a bank address", u0, clashes);
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    $display("bank map: start columns 0 to %0d, %0d ring turns", LAST_START, LAST_START / WIN_COLS);

    for (int u0 = 0; u0 <= LAST_START; u0++) begin
      check_window(u0);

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

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bank map test failed");
    end
    $finish;
  end

endmodule
