// Vector store test
`timescale 1ns / 1ps

module vstore_tb;

  localparam int FRAMES = 6;
  localparam int FRAME_BW [FRAMES] = '{7, 8, 1, 5, 9, 12};
  localparam int FRAME_BH [FRAMES] = '{4, 2, 3, 5, 6, 5};
  localparam int MAX_BLOCKS = 64;
  localparam int CYCLE_LIMIT = 100000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Design under test
  logic [10:0] cfg_bw;
  logic [9:0] cfg_bh;
  logic frame_start;
  logic res_valid;
  logic [9:0] res_row;
  logic [10:0] res_col;
  logic [31:0] res_data;
  logic nb_req_valid, nb_req_ready;
  logic [9:0] nb_req_row;
  logic [10:0] nb_req_col;
  logic nb_valid;
  logic [8:0][15:0] nb_vec;
  logic [15:0] nb_sad;
  logic svec_valid, svec_ready;
  logic [31:0] svec_data;
  logic out_block;

  mctf_vstore dut (
    .clk(clk),
    .rst(rst),
    .test_en(1'b0),
    .cfg_bw(cfg_bw),
    .cfg_bh(cfg_bh),
    .frame_start(frame_start),
    .res_valid(res_valid),
    .res_row(res_row),
    .res_col(res_col),
    .res_data(res_data),
    .nb_req_valid(nb_req_valid),
    .nb_req_ready(nb_req_ready),
    .nb_req_row(nb_req_row),
    .nb_req_col(nb_req_col),
    .nb_valid(nb_valid),
    .nb_vec(nb_vec),
    .nb_sad(nb_sad),
    .out_block(out_block),
    .svec_valid(svec_valid),
    .svec_ready(svec_ready),
    .svec_data(svec_data)
  );

  // Take requests at the wrong time
  // Define SAME_CYCLE_FAULT to let the store take a request while it writes a
  // result, so that the write takes the banks and the read is lost,
  // EARLY_FAULT to take every request without waiting for its neighbour, or
  // LATE_FAULT to hold a request for a cycle after any write. The runner uses
  // them to show that the test fails on each.
  logic res_before;

  always @(posedge clk) begin
    res_before <= res_valid;
  end

`ifdef SAME_CYCLE_FAULT
  always @(negedge clk) begin
    force dut.nb_req_ready = dut.available && (dut.reserved != 3'd4 || dut.vec_ahead != 4'd0);
  end
`endif
`ifdef EARLY_FAULT
  always @(negedge clk) begin
    force dut.nb_req_ready = nb_req_valid && !res_valid && (dut.reserved != 3'd4 || dut.vec_ahead != 4'd0);
  end
`endif
`ifdef LATE_FAULT
  always @(negedge clk) begin
    force dut.nb_req_ready = dut.available && !res_valid && !res_before && (dut.reserved != 3'd4 || dut.vec_ahead != 4'd0);
  end
`endif

  // Define NO_READ_AHEAD to leave s_vec to the neighbour reads, or NO_LEAD_LIMIT
  // to offer s_vec beats without the limit of three ahead of s_out
`ifdef NO_READ_AHEAD
  always @(negedge clk) begin
    force dut.vec_go = 1'b0;
  end
`endif
`ifdef NO_LEAD_LIMIT
  always @(negedge clk) begin
    force dut.push_lead = 3'd0;
  end
`endif

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("vstore_tb: ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Frame state
  int bw, bh;
  logic [31:0] entry [MAX_BLOCKS];
  int written_cycle [MAX_BLOCKS];
  int results;
  int requests;
  int sets;
  int svec_seen;
  bit running = 1'b0;

  // Write the results in raster order, at least two cycles apart. Row r + 2
  // replaces row r - 1 in the banks, so it waits until every set of row r has
  // arrived, as the strip turn makes refinement wait.
  int gap;

  always @(posedge clk) begin
    res_valid <= 1'b0;
    if (rst || !running) begin
      gap <= 0;
    end else if (gap > 0) begin
      gap <= gap - 1;
    end else if (results < bw * bh && (results / bw < 2 || sets >= (results / bw - 1) * bw)) begin
      res_valid <= 1'b1;
      res_row <= 10'(results / bw);
      res_col <= 11'(results % bw);
      res_data <= entry[results];
      written_cycle[results] <= cycle + 1;
      results <= results + 1;
      gap <= chance(30) ? 1 : $urandom_range(40, 1);
    end
  end

  // Ask for the sets in blending order, at most two waiting or held, and free a
  // held set after a random use
  int held;
  int use_left;
  int accept_wait [4];
  logic waited [MAX_BLOCKS];

  // Pause the requests now and then for a long time, as a stalled s_out pauses blending
  int pause_left;

  always @(posedge clk) begin
    if (rst || !running) begin
      pause_left <= 0;
    end else if (pause_left > 0) begin
      pause_left <= pause_left - 1;
    end else if (chance(1)) begin
      pause_left <= $urandom_range(300, 50);
    end
  end

  assign nb_req_valid = running && (pause_left == 0) && (requests < bw * bh) && (held + (requests - sets) < 2);
  assign nb_req_row = 10'(requests / bw);
  assign nb_req_col = 11'(requests % bw);

  function automatic int awaited(input int row, input int col);
    return (row + 1) * bw + ((col + 1 < bw) ? col + 1 : bw - 1);
  endfunction

  always @(posedge clk) begin
    if (rst || !running) begin
      requests <= 0;
      held <= 0;
      use_left <= 0;
    end else begin
      automatic int freed = 0;
      if (held > 0) begin
        if (use_left == 0) begin
          freed = 1;
          use_left <= $urandom_range(30);
        end else begin
          use_left <= use_left - 1;
        end
      end
      held <= held + int'(nb_valid) - freed;

      // Check when each request is taken against the write of its lower right neighbour
      if (nb_req_valid && nb_req_ready) begin
        automatic int row = requests / bw;
        automatic int col = requests % bw;
        if (row + 1 < bh) begin
          automatic int need = awaited(row, col);
          if (need >= results || cycle <= written_cycle[need]) begin
            fail($sformatf("set of block (%0d, %0d) taken before block %0d was written", row, col, need));
          end else if (waited[requests]) begin
            automatic int wait_cycles = cycle - written_cycle[need];
            accept_wait[(wait_cycles < 3) ? wait_cycles : 3]++;
          end
        end
        requests <= requests + 1;
      end

      // Drop the note of a request that a pause holds back
      if (pause_left != 0) begin
        waited[requests] <= 1'b0;
      end

      // Note a request that is waiting when its neighbour is written, with room in the s_vec queue
      if (nb_req_valid && res_valid && nb_req_row + 1 < bh
          && int'(res_row) * bw + int'(res_col) == awaited(int'(nb_req_row), int'(nb_req_col))) begin
        waited[requests] <= (dut.reserved != 3'd4 || dut.vec_ahead != 4'd0);
      end
    end
  end

  // Check every set against the entries written and the frame edges
  always @(posedge clk) begin
    if (rst || !running) begin
      sets <= 0;
    end else if (nb_valid) begin
      automatic int row = sets / bw;
      automatic int col = sets % bw;
      for (int dy = 0; dy < 3; dy++) begin
        for (int dx = 0; dx < 3; dx++) begin
          automatic int r = row + dy - 1;
          automatic int c = col + dx - 1;
          automatic logic [15:0] want;
          want = (r < 0 || r >= bh || c < 0 || c >= bw) ? entry[row * bw + col][15:0] : entry[r * bw + c][15:0];
          if (nb_vec[3 * dy + dx] !== want) begin
            fail($sformatf("set of block (%0d, %0d), neighbour (%0d, %0d): %h, expected %h", row, col, dy - 1, dx - 1,
                           nb_vec[3 * dy + dx], want));
          end
        end
      end
      if (nb_sad !== entry[row * bw + col][31:16]) begin
        fail($sformatf("set of block (%0d, %0d): SAD %h, expected %h", row, col, nb_sad, entry[row * bw + col][31:16]));
      end
      sets <= sets + 1;
    end
  end

  // Take s_vec beats at random and check them in blending order
  int svec_total;
  int out_total;
  int svec_ahead_reads;

  // Stall s_vec now and then, so that the queue fills and requests wait across writes
  int svec_stall_left;

  always @(posedge clk) begin
    if (rst) begin
      svec_stall_left <= 0;
    end else if (svec_stall_left > 0) begin
      svec_stall_left <= svec_stall_left - 1;
    end else if (chance(2)) begin
      svec_stall_left <= $urandom_range(400, 50);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      svec_ready <= 1'b0;
      svec_total <= 0;
    end else begin
      svec_ready <= (svec_stall_left == 0) && chance(70);
    end
    if (rst || !running) begin
      svec_seen <= 0;
    end else if (svec_valid && svec_ready) begin
      if (svec_data !== entry[svec_seen]) begin
        fail($sformatf("s_vec beat %0d: %h, expected %h", svec_seen, svec_data, entry[svec_seen]));
      end
      if (svec_total - out_total >= 3) begin
        fail($sformatf("s_vec beat %0d taken with %0d vectors ahead of s_out", svec_seen, svec_total - out_total));
      end
      if (svec_seen >= requests) begin
        svec_ahead_reads <= svec_ahead_reads + 1;
      end
      svec_seen <= svec_seen + 1;
      svec_total <= svec_total + 1;
    end
  end

  // Start s_out blocks at random, each only after its vector has been taken and its set has arrived
  int sets_total;

  always @(posedge clk) begin
    if (rst) begin
      sets_total <= 0;
    end else if (nb_valid) begin
      sets_total <= sets_total + 1;
    end
  end

  always @(posedge clk) begin
    out_block <= 1'b0;
    if (rst) begin
      out_total <= 0;
    end else if (out_total < svec_total && out_total < sets_total && chance(10)) begin
      out_block <= 1'b1;
      out_total <= out_total + 1;
    end
  end

  // Check that a written vector is offered within a few cycles while the lead allows it
  int starved;

  always @(posedge clk) begin
    if (rst || !running || svec_valid || svec_seen >= results || svec_total - out_total >= 3) begin
      starved <= 0;
    end else begin
      starved <= starved + 1;
      if (starved == 16) begin
        fail($sformatf("s_vec beat %0d written but not offered for 16 cycles, %0d ahead of s_out", svec_seen,
                       svec_total - out_total));
      end
    end
  end

  // Run the frames
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    frame_start = 1'b0;
    res_valid = 1'b0;
    out_block = 1'b0;
    svec_ahead_reads = 0;
    for (int k = 0; k < 4; k++) begin
      accept_wait[k] = 0;
    end
    $display("vstore_tb: seed %0d, %0d frames", seed, FRAMES);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      bw = FRAME_BW[f];
      bh = FRAME_BH[f];
      cfg_bw <= 11'(bw);
      cfg_bh <= 10'(bh);
      for (int k = 0; k < bw * bh; k++) begin
        entry[k] = $urandom();
        waited[k] = 1'b0;
      end
      results = 0;
      repeat (2) @(posedge clk);
      frame_start <= 1'b1;
      @(posedge clk);
      frame_start <= 1'b0;
      running <= 1'b1;
      while ((sets < bw * bh || svec_seen < bw * bh) && cycle < CYCLE_LIMIT) begin
        @(posedge clk);
      end
      running <= 1'b0;
      $display("vstore_tb: frame %0d of %0d x %0d blocks done at cycle %0d, %0d sets", f, bw, bh, cycle, sets);
      if (sets != bw * bh || svec_seen != bw * bh) begin
        fail($sformatf("frame %0d: %0d sets and %0d s_vec beats of %0d blocks", f, sets, svec_seen, bw * bh));
      end
      repeat (3) @(posedge clk);
    end

    // Report and judge
    $display("vstore_tb: requests waiting at their neighbour's write taken 1, 2, 3 or more cycles later: %0d, %0d, %0d",
             accept_wait[1], accept_wait[2], accept_wait[3]);
    $display("vstore_tb: %0d s_vec beats taken ahead of their neighbour reads", svec_ahead_reads);
    if (svec_ahead_reads == 0) begin
      fail("no s_vec beat was offered ahead of its neighbour read");
    end
    if (accept_wait[1] == 0) begin
      fail("no request was taken in the cycle after its neighbour's write");
    end
    if (accept_wait[2] + accept_wait[3] != 0) begin
      fail("a request with room in the s_vec queue waited more than one cycle after its neighbour's write");
    end
    if (errors == 0) begin
      $display("VSTORE PASS seed %0d", seed);
    end else begin
      $display("VSTORE FAIL seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
