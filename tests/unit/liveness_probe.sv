// Interpolator liveness probe

// Check next_col and row_done at the interpolator's ports
// The probe is bound into mctf_interp beside the interpolator test. next_col
// is the oldest block column with reads still to come, so within a strip it
// never falls, it lies between the blocks finished and the blocks started,
// and no presented read lies left of its first column. row_done rises only
// after every block has started and no read is presented, and it holds until
// the strip changes.
module liveness_probe #(
  parameter int GROUPS = 2
) (
  input logic               clk,
  input logic               rst,
  input logic [10:0]        cfg_bw,
  input logic signed [10:0] strip,
  input logic [10:0]        next_col,
  input logic               row_done,
  input logic [3:0]         ip_rd_valid,
  input logic [3:0][10:0]   ip_rd_col,
  input logic               blk_start,
  input logic               pr_valid,
  input logic [1:0]         pr_group,
  input logic [3:0]         pr_index
);

  localparam int LAST_ROW = 11;

  int cycle;
  int errors;
  int started;
  int finished;
  int checked_reads;
  int done_cycles;
  logic signed [10:0] last_strip;
  logic [10:0] last_col;
  logic was_done;

  initial begin
    cycle = 0;
    errors = 0;
    checked_reads = 0;
    done_cycles = 0;
  end

  function automatic int first_column(input int block);
    return (8 * block + 4) / 6;
  endfunction

  task automatic fail(input string text);
    if (errors < 12) begin
      $display("[liveness] ERROR at cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // Count the blocks started and finished
  // A block has no read left once its last row has left the interpolator.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst || strip != last_strip) begin
      started <= 0;
      finished <= 0;
    end else begin
      started <= started + int'(blk_start);
      if (pr_valid && int'(pr_group) == GROUPS - 1 && int'(pr_index) == LAST_ROW) begin
        finished <= finished + 1;
      end
    end
  end

  // Check next_col
  always @(posedge clk) begin
    if (!rst && strip == last_strip) begin
      if (next_col < last_col) begin
        fail($sformatf("next_col fell from %0d to %0d within strip %0d", last_col, next_col, strip));
      end
      if (int'(next_col) < finished || int'(next_col) > started) begin
        fail($sformatf("next_col %0d with blocks 0 to %0d finished and %0d started", next_col, finished - 1, started));
      end
      for (int k = 0; k < 4; k++) begin
        if (ip_rd_valid[k]) begin
          checked_reads++;
          if (int'(ip_rd_col[k]) < first_column(int'(next_col))) begin
            fail($sformatf("read of word column %0d presented while next_col %0d frees the columns before %0d",
                           ip_rd_col[k], next_col, first_column(int'(next_col))));
          end
        end
      end
    end
    last_col <= next_col;
    last_strip <= strip;
  end

  // Check row_done
  always @(posedge clk) begin
    if (!rst && strip == last_strip && !strip[10]) begin
      if (row_done && ip_rd_valid != 4'd0) begin
        fail($sformatf("row_done while reads %b are presented", ip_rd_valid));
      end
      if (row_done && !was_done && started != int'(cfg_bw)) begin
        fail($sformatf("row_done with %0d of %0d blocks started", started, cfg_bw));
      end
      if (was_done && !row_done) begin
        fail($sformatf("row_done fell within strip %0d", strip));
      end
      done_cycles += int'(row_done);
    end
    was_done <= row_done && !rst && strip == last_strip;
  end

  final begin
    $display("[liveness] %0d reads checked against next_col, %0d cycles with row_done, %0d errors",
             checked_reads, done_cycles, errors);
    if (errors == 0 && checked_reads != 0) begin
      $display("LIVENESS PASS");
    end else begin
      $display("LIVENESS FAIL");
    end
  end

endmodule

bind mctf_interp liveness_probe #(.GROUPS(GROUPS)) u_liveness (
  .clk         (clk),
  .rst         (rst),
  .cfg_bw      (cfg_bw),
  .strip       (strip),
  .next_col    (next_col),
  .row_done    (row_done),
  .ip_rd_valid (ip_rd_valid),
  .ip_rd_col   (ip_rd_col),
  .blk_start   (blk_start),
  .pr_valid    (pr_valid),
  .pr_group    (pr_group),
  .pr_index    (pr_index)
);
