// Interpolator test
`timescale 1ns / 1ps

module interp_tb;
  import mctf_pkg::*;

  localparam int LANES = 4;
  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int STRIP = 1;
  localparam int MAX_BLOCKS = 128;
  localparam int DATA_LAT = RD_LAT + 1;
  localparam int PRED_LAT = 10;
  localparam int OUTPUT_STAGES = 5;
  localparam int LATENCY_LIMIT = 15;
  localparam int CYCLE_LIMIT = 20000;

  logic clk;
  logic rst;

  logic [10:0]           cfg_bw;
  logic [10:0]           fill_cols;
  logic [10:0]           next_col;
  logic                  row_done;
  logic [3:0]            ip_rd_valid;
  logic [3:0]            ip_rd_ready;
  logic [3:0][10:0]      ip_rd_col;
  logic [3:0][6:0]       ip_rd_row;
  logic [3:0][2:0]       ip_rd_offset;
  logic [3:0][2:0]       ip_rd_mask;
  logic [3:0]            ip_rd_data_valid;
  logic [3:0][129:0]     ip_rd_data;
  logic                  nb_req_valid;
  logic                  nb_req_ready;
  logic [9:0]            nb_req_row;
  logic [10:0]           nb_req_col;
  logic                  nb_valid;
  logic [8:0][15:0]      nb_vec;
  logic                  src_ok;
  logic                  room_ok;
  logic                  row_claim;
  logic                  blk_start;
  logic [15:0]           blk_sad;
  logic                  blk_parity;
  logic                  pr_valid;
  logic [1:0]            pr_group;
  logic [3:0]            pr_index;
  logic                  pr_parity;
  logic [4:0]            pr_stamp;
  logic [LANES-1:0][3:0][9:0] pr_pred;
  logic [4:0]            cycle5;

  mctf_interp #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
    .cfg_bw           (cfg_bw),
    .strip            (11'sd1),
    .strip_active     (1'b1),
    .fill_cols        (fill_cols),
    .next_col         (next_col),
    .row_done         (row_done),
    .ip_rd_valid      (ip_rd_valid),
    .ip_rd_ready      (ip_rd_ready),
    .ip_rd_col        (ip_rd_col),
    .ip_rd_row        (ip_rd_row),
    .ip_rd_offset     (ip_rd_offset),
    .ip_rd_mask       (ip_rd_mask),
    .ip_rd_data_valid (ip_rd_data_valid),
    .ip_rd_data       (ip_rd_data),
    .nb_req_valid     (nb_req_valid),
    .nb_req_ready     (nb_req_ready),
    .nb_req_row       (nb_req_row),
    .nb_req_col       (nb_req_col),
    .nb_valid         (nb_valid),
    .nb_vec           (nb_vec),
    .nb_sad           (16'd0),
    .src_ok           (src_ok),
    .room_ok          (room_ok),
    .row_claim        (row_claim),
    .blk_start        (blk_start),
    .blk_sad          (blk_sad),
    .blk_parity       (blk_parity),
    .pr_valid         (pr_valid),
    .pr_group         (pr_group),
    .pr_index         (pr_index),
    .pr_parity        (pr_parity),
    .pr_stamp         (pr_stamp),
    .pr_pred          (pr_pred),
    .cycle            (cycle5)
  );

  // Run options
  string case_dir;
  int blocks;
  int seed;
  int stall_percent;
  int fill_period;
  bit cadence;
  int cycle;
  int errors;

  logic [15:0] vectors [MAX_BLOCKS * 9];
  logic [9:0]  expected [MAX_BLOCKS * 12 * 8 * 4];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/unit/interp/smooth";
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 12;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("fill=%d", fill_period)) fill_period = 0;
    cadence = $test$plusargs("cadence");
    void'($urandom(seed));
    $readmemh({case_dir, "/vec.hex"}, vectors);
    $readmemh({case_dir, "/pred.hex"}, expected);
    $display("[interp] case %s, %0d blocks, stalls %0d%%, fill period %0d, row spacing %s",
             case_dir, blocks, stall_percent, fill_period, cadence ? "checked" : "reported");
  end

  // Clock and reset
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    rst = 1'b1;
    cycle = 0;
    errors = 0;
    cfg_bw = 11'(blocks);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("[interp] ERROR: no progress, %0d rows checked by cycle %0d", rows_checked, cycle);
      $display("INTERP FAIL");
      $finish;
    end
  end

  // Compute a reference sample, as the case generator does
  function automatic logic [9:0] sample(input int plane, input int x, input int y);
    logic [31:0] h;
    h = 32'(x) * 32'h9E3779B1 + 32'(y) * 32'h85EBCA77 + 32'(plane) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    case (h[13:10])
      4'd0: return 10'd0;
      4'd1: return 10'd1023;
      default: return h[9:0];
    endcase
  endfunction

  // Sample i of word column u, window row v of the strip
  function automatic logic [9:0] window_sample(input int u, input int v, input int i);
    if (v < WIN_LUMA_ROWS) begin
      return sample(0, 6 * u - 48 + i, 8 * STRIP - 16 + v);
    end
    return sample((i % 2 == 0) ? 1 : 2, 3 * u - 24 + i / 2, 4 * STRIP - 8 + (v - WIN_LUMA_ROWS));
  endfunction

  // Model the fill
  // A column is written only while the interpolator's next block no longer
  // needs the column that it replaces, as the window fill does.
  logic [10:0] strip_columns;

  assign strip_columns = strip_cols(cfg_bw);

  always @(posedge clk) begin
    if (rst) begin
      fill_cols <= (fill_period == 0) ? strip_columns : 11'd18;
    end else if (fill_period != 0 && cycle % fill_period == 0 && fill_cols < strip_columns) begin
      if (row_done || (int'(fill_cols) - WIN_COLS < int'(col_lo(next_col)))) begin
        fill_cols <= fill_cols + 11'd1;
      end
    end
  end

  // Serve the neighbour sets in order, one to three cycles after the request
  int nb_next;
  int nb_due [$];

  assign nb_req_ready = 1'b1;

  always @(posedge clk) begin
    if (rst) begin
      nb_valid <= 1'b0;
      nb_next <= 0;
      nb_due.delete();
    end else begin
      nb_valid <= 1'b0;
      if (nb_req_valid && nb_req_ready) begin
        if (nb_req_row != 10'(STRIP)) begin
          $display("[interp] ERROR: neighbour set of row %0d requested", nb_req_row);
          errors++;
        end
        nb_due.push_back(cycle + 1 + $urandom_range(0, 2));
      end
      if (nb_due.size() != 0 && cycle >= nb_due[0]) begin
        void'(nb_due.pop_front());
        nb_valid <= 1'b1;
        for (int n = 0; n < 9; n++) begin
          nb_vec[n] <= vectors[9 * nb_next + n];
        end
        nb_next <= nb_next + 1;
      end
    end
  end

  // Gate the rows on the source and output FIFOs
  always @(posedge clk) begin
    src_ok <= ($urandom_range(0, 99) >= stall_percent);
    room_ok <= ($urandom_range(0, 99) >= stall_percent);
  end

  // Grant the read slots
  // A prefix is granted: a read stops it when it needs a bank that an earlier
  // read of the cycle takes, as in the scheduler.
  always_comb begin
    logic [15:0] taken;
    logic        open;
    taken = '0;
    open = 1'b1;
    for (int k = 0; k < 4; k++) begin
      logic [15:0] use_mask;
      use_mask = '0;
      for (int i = 0; i < 3; i++) begin
        if (ip_rd_mask[k][i]) begin
          use_mask[4'(bank_of(ip_rd_col[k], ip_rd_row[k]) + 4 * i)] = 1'b1;
        end
      end
      if ((use_mask & taken) != 0) begin
        open = 1'b0;
      end
      open = open & ip_rd_valid[k];
      ip_rd_ready[k] = open;
      taken = taken | use_mask;
    end
  end

  // Return each granted read RD_LAT edges after its handshake
  logic [DATA_LAT-1:0][3:0]        data_valid_pipe;
  logic [DATA_LAT-1:0][3:0][129:0] data_pipe;

  always @(posedge clk) begin
    logic [3:0][129:0] words;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 13; n++) begin
        int position;
        position = int'(ip_rd_offset[k]) + n;
        words[k][10 * n +: 10] = window_sample(int'(ip_rd_col[k]) + position / 6, int'(ip_rd_row[k]), position % 6);
      end
    end
`ifdef SWAP_SLOT_DATA
    // Hand each own read the data of the read behind it, which breaks the row
    // order of the own buffer.
    if (ip_rd_ready[0] && ip_rd_ready[1] && dut.u_rdseq.plan_own) begin
      logic [129:0] held;
      held = words[0];
      words[0] = words[1];
      words[1] = held;
    end
`endif
    if (rst) begin
      data_valid_pipe <= '0;
    end else begin
      data_valid_pipe <= {data_valid_pipe[DATA_LAT-2:0], ip_rd_valid & ip_rd_ready};
    end
    data_pipe <= {data_pipe[DATA_LAT-2:0], words};
  end

  assign ip_rd_data_valid = data_valid_pipe[DATA_LAT-1];
  assign ip_rd_data = data_pipe[DATA_LAT-1];

  // Print the granted reads
  always @(posedge clk) begin
    if (!rst && $test$plusargs("trace")) begin
      for (int k = 0; k < 4; k++) begin
        if (ip_rd_valid[k] && ip_rd_ready[k]) begin
          $display("[interp] cycle %0d slot %0d: %s buffer %0d copies %b chroma %0d row %0d column %0d offset %0d",
                   cycle, k, (dut.rd_tag[k][10:9] == 2'd0) ? "shift" : (dut.rd_tag[k][10:9] == 2'd1) ? "own" : "prime",
                   dut.rd_tag[k][2:0], dut.rd_tag[k][8:4], dut.rd_tag[k][3], ip_rd_row[k], ip_rd_col[k], ip_rd_offset[k]);
        end
      end
    end
  end

  // Check every granted read against the filled columns
  always @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (ip_rd_valid[k] && ip_rd_ready[k] && ip_rd_mask[k][i]) begin
            int column;
            column = int'(ip_rd_col[k]) + i;
            if (column >= int'(fill_cols) || (fill_period != 0 && column + WIN_COLS <= int'(fill_cols) - 1)) begin
              $display("[interp] ERROR at cycle %0d: read of column %0d with %0d columns filled", cycle, column, fill_cols);
              errors++;
            end
          end
        end
      end
    end
  end

  // Record the own read that stamps each row
  // The row is stamped with the interpolator's own cycle count, which starts
  // at reset.
  int stamps [$];
  logic [4:0] stamp_counts [$];

  always @(posedge clk) begin
    if (!rst && ip_rd_valid[0] && ip_rd_ready[0] && dut.u_rdseq.plan_own) begin
      stamps.push_back(cycle);
      stamp_counts.push_back(cycle5);
    end
  end

  // Check each output row against the model
  int rows_checked;
  int row_cycle [MAX_BLOCKS * 12];
  int stamp_cycle;
  logic [4:0] stamp_count;

  always @(posedge clk) begin
    if (rst) begin
      rows_checked <= 0;
    end else if (pr_valid) begin
      int block;
      int index;
      block = rows_checked / 12;
      index = rows_checked % 12;
      if (pr_group == 2'd0) begin
        row_cycle[rows_checked] = cycle;
        stamp_cycle = (stamps.size() != 0) ? stamps.pop_front() : -1;
        stamp_count = (stamp_counts.size() != 0) ? stamp_counts.pop_front() : 5'd0;
      end
      if (pr_index != 4'(index)) begin
        $display("[interp] ERROR at cycle %0d: row %0d of block %0d came as row %0d", cycle, index, block, pr_index);
        errors++;
      end
      if (stamp_cycle < 0 || stamp_count != pr_stamp) begin
        $display("[interp] ERROR at cycle %0d: block %0d row %0d stamped %0d, own read in cycle %0d", cycle, block, index,
                 pr_stamp, stamp_count);
        errors++;
      end
      // Count from the cycle after the grant, when the bank address register
      // holds the read, to the output register, five stages after the
      // prediction.
      if (cycle - stamp_cycle - 1 + OUTPUT_STAGES > LATENCY_LIMIT || cycle - stamp_cycle != PRED_LAT + int'(pr_group)) begin
        $display("[interp] ERROR at cycle %0d: block %0d row %0d group %0d reaches the output register %0d cycles after its last read",
                 cycle, block, index, pr_group, cycle - stamp_cycle - 1 + OUTPUT_STAGES);
        errors++;
      end
      for (int l = 0; l < LANES; l++) begin
        int x;
        x = int'(pr_group) * LANES + l;
        if (x < 8) begin
          for (int p = 0; p < 4; p++) begin
            logic [9:0] want;
            want = expected[((block * 12 + index) * 8 + x) * 4 + p];
            if (pr_pred[l][p] !== want) begin
              if (errors < 20) begin
                $display("[interp] ERROR at cycle %0d: block %0d row %0d sample %0d prediction %0d: got %0d, expected %0d",
                         cycle, block, index, x, p, pr_pred[l][p], want);
              end
              errors++;
            end
          end
        end
      end
      if (pr_group == 2'(GROUPS - 1)) begin
        rows_checked <= rows_checked + 1;
        if (rows_checked + 1 == 12 * blocks) begin
          finish_run();
        end
      end
    end
  end

  // Report the row spacing and end the run
  task automatic finish_run();
    int late;
    int span;
    late = 0;
    for (int r = 1; r < 12 * blocks; r++) begin
      if (row_cycle[r] - row_cycle[r - 1] != GROUPS) begin
        late++;
        if (cadence && late <= 10) begin
          $display("[interp] ERROR: block %0d row %0d left %0d cycles after the row before", r / 12, r % 12,
                   row_cycle[r] - row_cycle[r - 1]);
        end
      end
    end
    span = row_cycle[12 * blocks - 1] - row_cycle[0] + GROUPS;
    $display("[interp] %0d rows in %0d cycles, %0.2f cycles a block, %0d rows later than %0d cycles after the row before",
             12 * blocks, span, real'(span) / real'(blocks), late, GROUPS);
    if (cadence) begin
      errors += late;
    end
    if (!row_done) begin
      $display("[interp] ERROR: the row is not reported done after its last block");
      errors++;
    end
    $display("[interp] %0d errors", errors);
    if (errors == 0) begin
      $display("INTERP PASS");
    end else begin
      $display("INTERP FAIL");
    end
    $finish;
  endtask

endmodule
