// Interpolator
module mctf_interp
  import mctf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_en,
  input  logic [10:0]                   cfg_bw,

  input  logic signed [10:0]            strip,
  input  logic                          strip_active,
  input  logic [10:0]                   fill_cols,
  output logic [10:0]                   next_col,
  output logic                          row_done,

  output logic [3:0]                    ip_rd_valid,
  input  logic [3:0]                    ip_rd_ready,
  output logic [3:0][10:0]              ip_rd_col,
  output logic [3:0][6:0]               ip_rd_row,
  output logic [3:0][2:0]               ip_rd_offset,
  output logic [3:0][2:0]               ip_rd_mask,
  input  logic [3:0]                    ip_rd_data_valid,
  input  logic [3:0][129:0]             ip_rd_data,

  output logic                          nb_req_valid,
  input  logic                          nb_req_ready,
  output logic [9:0]                    nb_req_row,
  output logic [10:0]                   nb_req_col,
  input  logic                          nb_valid,
  input  logic [8:0][15:0]              nb_vec,
  input  logic [15:0]                   nb_sad,

  input  logic                          src_ok,
  input  logic                          room_ok,
  output logic                          row_claim,
  output logic                          blk_start,
  output logic [15:0]                   blk_sad,
  output logic                          blk_parity,

  output logic                          pr_valid,
  output logic [1:0]                    pr_group,
  output logic [3:0]                    pr_index,
  output logic [1:0]                    pr_next_group,
  output logic [3:0]                    pr_next_index,
  output logic                          pr_parity,
  output logic [4:0]                    pr_stamp,
  output logic [LANES-1:0][3:0][9:0]    pr_pred,
  output logic [4:0]                    cycle
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int FILTER_STAGES = (GROUPS > 2) ? 2 : 3;

  // Track the strip being blended
  logic signed [10:0] cur_strip;
  logic new_strip;
  logic blending;

  assign new_strip = (strip != cur_strip);
  assign blending = strip_active & ~strip[10] & ~new_strip;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_strip <= -11'sd1;
    end else begin
      cur_strip <= strip;
    end
  end

  // Request neighbour sets and queue the answers
  logic [10:0]         req_col;
  logic [1:0]          nb_pending;
  logic [1:0][8:0][15:0] queue_vec;
  logic [1:0][15:0]    queue_sad;
  logic                queue_write;
  logic                queue_read;
  logic [1:0]          queue_count;
  logic                request;
  logic                setup_done;

  assign nb_req_valid = blending && (req_col < cfg_bw) && (3'(queue_count) + 3'(nb_pending) < 3'd2);
  assign nb_req_row = strip[9:0];
  assign nb_req_col = req_col;
  assign request = nb_req_valid & nb_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_col <= '0;
      nb_pending <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (new_strip) begin
        req_col <= '0;
      end else if (request) begin
        req_col <= req_col + 11'd1;
      end
      nb_pending <= nb_pending + 2'(request) - 2'(nb_valid);
      queue_count <= queue_count + 2'(nb_valid) - 2'(setup_done);
      if (nb_valid) begin
        queue_write <= ~queue_write;
      end
      if (setup_done) begin
        queue_read <= ~queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nb_valid) begin
      queue_vec[queue_write] <= nb_vec;
      queue_sad[queue_write] <= nb_sad;
    end
  end

  // Start blocks and track their word positions
  // The word position of block c is kept as 8c + 46 = 6q + r for luma and
  // 4c + 24 = 3q + r for chroma, so no divider is needed.
  logic [10:0] blk_col;
  logic [10:0] luma_quot;
  logic [2:0]  luma_rem;
  logic [10:0] chroma_quot;
  logic [1:0]  chroma_rem;
  logic [10:0] col_high;
  logic        blk_loaded;
  logic [10:0] setup_col;
  logic        setup_parity;
  logic [10:0] setup_luma_quot;
  logic [2:0]  setup_luma_rem;
  logic [10:0] setup_chroma_quot;
  logic [1:0]  setup_chroma_rem;
  logic        parity;
  logic        pending;
  logic [10:0] pending_col;

  logic        start_ok;
  logic        ahead_ready;

  assign col_high = luma_quot + 11'd8 + 11'(luma_rem != 3'd0);
  assign blk_start = blending && !blk_loaded && (queue_count != 2'd0) && (fill_cols > col_high) && start_ok;

  // Offer the next block to the prime reads before it starts
  // Its neighbour set is the queue entry behind the loaded block, and the block
  // counters already hold its position.
  assign ahead_ready = blending && (blk_col < cfg_bw) && (queue_count > 2'(blk_loaded)) && (fill_cols > col_high);
  assign blk_sad = queue_sad[queue_read];
  assign blk_parity = parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_col <= '0;
      luma_quot <= 11'd7;
      luma_rem <= 3'd4;
      chroma_quot <= 11'd8;
      chroma_rem <= 2'd0;
      blk_loaded <= 1'b0;
      parity <= 1'b0;
    end else begin
      if (new_strip) begin
        blk_col <= '0;
        luma_quot <= 11'd7;
        luma_rem <= 3'd4;
        chroma_quot <= 11'd8;
        chroma_rem <= 2'd0;
      end else if (blk_start) begin
        blk_col <= blk_col + 11'd1;
        if (luma_rem >= 3'd4) begin
          luma_quot <= luma_quot + 11'd2;
          luma_rem <= luma_rem - 3'd4;
        end else begin
          luma_quot <= luma_quot + 11'd1;
          luma_rem <= luma_rem + 3'd2;
        end
        if (chroma_rem == 2'd2) begin
          chroma_quot <= chroma_quot + 11'd2;
          chroma_rem <= 2'd0;
        end else begin
          chroma_quot <= chroma_quot + 11'd1;
          chroma_rem <= chroma_rem + 2'd1;
        end
      end
      if (blk_start) begin
        blk_loaded <= 1'b1;
        parity <= ~parity;
      end else if (setup_done) begin
        blk_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_start) begin
      setup_col <= blk_col;
      setup_parity <= parity;
      setup_luma_quot <= luma_quot;
      setup_luma_rem <= luma_rem;
      setup_chroma_quot <= chroma_quot;
      setup_chroma_rem <= chroma_rem;
    end
  end

  assign row_done = strip[10] | (~new_strip & (blk_col == cfg_bw) & ~pending);
  assign next_col = new_strip ? 11'd0 : pending ? pending_col : blk_col;

  // Sequence the window reads
  logic [3:0][10:0] rd_tag;
  logic [5:0]      rd_commit;
  logic [4:0]      rd_take;
  logic [1:0]      rd_take_side;
  logic            row_issued;
  logic [5:0][5:0] row_frac;
  logic [3:0]      row_index;
  logic            row_parity;

  mctf_rdseq #(.GROUPS(GROUPS)) u_rdseq (
    .clk               (clk),
    .rst               (rst),
    .new_strip         (new_strip),
    .blk_loaded        (blk_loaded),
    .queue_vec         (queue_vec),
    .queue_read        (queue_read),
    .blk_col           (setup_col),
    .blk_parity        (setup_parity),
    .blk_luma_quot     (setup_luma_quot),
    .blk_luma_rem      (setup_luma_rem),
    .blk_chroma_quot   (setup_chroma_quot),
    .blk_chroma_rem    (setup_chroma_rem),
    .setup_done        (setup_done),
    .ahead_ready       (ahead_ready),
    .ahead_col         (blk_col),
    .ahead_parity      (parity),
    .ahead_luma_quot   (luma_quot),
    .ahead_luma_rem    (luma_rem),
    .ahead_chroma_quot (chroma_quot),
    .ahead_chroma_rem  (chroma_rem),
    .blk_start         (blk_start),
    .start_ok          (start_ok),
    .ip_rd_valid       (ip_rd_valid),
    .ip_rd_ready       (ip_rd_ready),
    .ip_rd_col         (ip_rd_col),
    .ip_rd_row         (ip_rd_row),
    .ip_rd_offset      (ip_rd_offset),
    .ip_rd_mask        (ip_rd_mask),
    .rd_tag            (rd_tag),
    .rd_commit         (rd_commit),
    .rd_take           (rd_take),
    .rd_take_side      (rd_take_side),
    .row_ok            (src_ok & room_ok),
    .row_claim         (row_claim),
    .row_issued        (row_issued),
    .row_frac          (row_frac),
    .row_index         (row_index),
    .row_parity        (row_parity),
    .pending           (pending),
    .pending_col       (pending_col)
  );

  // Carry each slot's tag over the read latency
  // Only slot 0 carries an own read, so only its commit and take masks are
  // kept.
  logic [RD_LAT:0][3:0][10:0] tag_pipe;
  logic [RD_LAT:0][12:0]      commit_pipe;
  logic [5:0]                 hf_commit;
  logic [4:0]                 hf_take;
  logic [1:0]                 hf_take_side;

  always_ff @(posedge clk) begin
    tag_pipe[0] <= rd_tag;
    commit_pipe[0] <= {rd_take_side, rd_take, rd_commit};
    for (int s = 1; s <= RD_LAT; s++) begin
      tag_pipe[s] <= tag_pipe[s - 1];
      commit_pipe[s] <= commit_pipe[s - 1];
    end
    {hf_take_side, hf_take, hf_commit} <= commit_pipe[RD_LAT];
  end

  // Filter each slot's read horizontally
  logic [3:0]             hf_valid;
  logic [3:0][10:0]       hf_tag;
  logic [3:0][9:0][9:0]   hf_ints;
  logic [3:0][7:0][15:0]  hf_taps;

  for (genvar k = 0; k < 4; k++) begin : g_hfilt
    mctf_hfilt u_hfilt (
      .clk        (clk),
      .rst        (rst),
      .data_valid (ip_rd_data_valid[k]),
      .data       (ip_rd_data[k]),
      .tag        (tag_pipe[RD_LAT][k]),
      .row_valid  (hf_valid[k]),
      .row_tag    (hf_tag[k]),
      .row_ints   (hf_ints[k]),
      .row_taps   (hf_taps[k])
    );
  end

  // Route filtered rows to the buffers
  // A read of another buffer waits in that buffer's holding register, a prime
  // read fills the next primed row of its buffer and of the buffers that copy
  // it, and the own read steps every buffer. A narrow buffer on the right takes
  // columns 4 on of a read that starts at the block's first column.
  localparam logic [1:0] SHIFT = 2'd0;
  localparam logic [1:0] ROW = 2'd1;
  localparam logic [1:0] PRIME = 2'd2;

  logic [3:0][3:0][5:0][9:0]   view_ints;
  logic [3:0][3:0][3:0][15:0]  view_taps;
  logic [4:0]                  stage_load;
  logic [5:0]                  luma_load;
  logic [5:0]                  chroma_load;
  logic [3:0][5:0][9:0]        narrow_stage_ints;
  logic [3:0][3:0][15:0]       narrow_stage_taps;
  logic [9:0][9:0]             vertical_stage_ints;
  logic [7:0][15:0]            vertical_stage_taps;
  logic [3:0][4:0][9:0]        narrow_luma_ints;
  logic [3:0][3:0][15:0]       narrow_luma_taps;
  logic [3:0][5:0][9:0]        narrow_chroma_ints;
  logic [1:0][8:0][9:0]        wide_luma_ints;
  logic [1:0][7:0][15:0]       wide_luma_taps;
  logic [1:0][9:0][9:0]        wide_chroma_ints;
  logic                        row_step;

  assign row_step = hf_valid[0] && (hf_tag[0][10:9] == ROW);

  always_comb begin
    stage_load = '0;
    luma_load = '0;
    chroma_load = '0;
    narrow_stage_ints = '0;
    narrow_stage_taps = '0;
    vertical_stage_ints = '0;
    vertical_stage_taps = '0;
    narrow_luma_ints = '0;
    narrow_luma_taps = '0;
    narrow_chroma_ints = '0;
    wide_luma_ints = '0;
    wide_luma_taps = '0;
    wide_chroma_ints = '0;
    for (int k = 0; k < 4; k++) begin
      logic       copy_upper;
      logic [1:0] mode;
      logic [2:0] buffer;
      logic       chroma;
      copy_upper = (hf_tag[k][2:0] != 3'd1) && (hf_tag[k][2:0] != 3'd3);
      mode = hf_tag[k][10:9];
      buffer = hf_tag[k][2:0];
      chroma = hf_tag[k][3];
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 6; p++) begin
          view_ints[k][b][p] = (copy_upper && (b == 1 || b == 3)) ? hf_ints[k][p + 4] : hf_ints[k][p];
        end
        for (int p = 0; p < 4; p++) begin
          view_taps[k][b][p] = (copy_upper && (b == 1 || b == 3)) ? hf_taps[k][p + 4] : hf_taps[k][p];
        end
      end
      for (int b = 0; b < 6; b++) begin
        logic stage_match;
        logic prime_match;
        logic luma_match;
        logic chroma_match;
        stage_match = hf_valid[k] && (mode == SHIFT) && ((buffer == 3'(b)) || ((b < 4) && hf_tag[k][4 + b % 4]));
        prime_match = hf_valid[k] && (mode == PRIME) && ((buffer == 3'(b)) || ((b < 5) && hf_tag[k][4 + b % 5]));
        luma_match = prime_match && !chroma;
        chroma_match = prime_match && chroma;
        luma_load[b] = luma_load[b] | luma_match;
        chroma_load[b] = chroma_load[b] | chroma_match;
        if (b < 4) begin
          stage_load[b] = stage_load[b] | stage_match;
          narrow_stage_ints[b] = narrow_stage_ints[b] | ({60{stage_match}} & view_ints[k][b]);
          narrow_stage_taps[b] = narrow_stage_taps[b] | ({64{stage_match}} & view_taps[k][b]);
          narrow_luma_ints[b] = narrow_luma_ints[b] | ({50{luma_match}} & view_ints[k][b][4:0]);
          narrow_luma_taps[b] = narrow_luma_taps[b] | ({64{luma_match}} & view_taps[k][b]);
          narrow_chroma_ints[b] = narrow_chroma_ints[b] | ({60{chroma_match}} & view_ints[k][b]);
        end else begin
          if (b == 4) begin
            stage_load[b] = stage_load[b] | stage_match;
            vertical_stage_ints = vertical_stage_ints | ({100{stage_match}} & hf_ints[k]);
            vertical_stage_taps = vertical_stage_taps | ({128{stage_match}} & hf_taps[k]);
          end
          wide_luma_ints[b - 4] = wide_luma_ints[b - 4] | ({90{luma_match}} & hf_ints[k][8:0]);
          wide_luma_taps[b - 4] = wide_luma_taps[b - 4] | ({128{luma_match}} & hf_taps[k]);
          wide_chroma_ints[b - 4] = wide_chroma_ints[b - 4] | ({100{chroma_match}} & hf_ints[k]);
        end
      end
    end
  end

  // Keep six rows for each buffer and the primed rows of its next switch:
  // left, right, two diagonals, vertical, own
  logic [1:0][5:0][8:0][9:0]   wide_ints;
  logic [1:0][1:0][9:0]        wide_edge;
  logic [1:0][5:0][7:0][15:0]  wide_taps;
  logic [3:0][5:0][4:0][9:0]   narrow_ints;
  logic [3:0][1:0][9:0]        narrow_edge;
  logic [3:0][5:0][3:0][15:0]  narrow_taps;

  // View the own buffer's rows, or a side buffer's, for the buffers that take
  // them
  logic [3:0][3:0][4:0][9:0]   take_ints;
  logic [3:0][3:0][3:0][15:0]  take_taps;
  logic [3:0][5:0][9:0]        take_high_ints;
  logic [3:0][3:0][15:0]       take_high_taps;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      int first;
      first = (b == 1 || b == 3) ? 4 : 0;
      for (int r = 0; r < 4; r++) begin
        for (int p = 0; p < 5; p++) begin
          take_ints[b][r][p] = wide_ints[1][r + 1][first + p];
        end
        for (int p = 0; p < 4; p++) begin
          take_taps[b][r][p] = wide_taps[1][r + 1][first + p];
        end
      end
      for (int p = 0; p < 6; p++) begin
        take_high_ints[b][p] = (first + p < 9) ? wide_ints[1][5][first + p] : wide_edge[1][1];
      end
      for (int p = 0; p < 4; p++) begin
        take_high_taps[b][p] = wide_taps[1][5][first + p];
      end
      if (b >= 2 && hf_take_side[b - 2]) begin
        for (int r = 0; r < 4; r++) begin
          take_ints[b][r] = narrow_ints[b - 2][r + 1];
          take_taps[b][r] = narrow_taps[b - 2][r + 1];
        end
        take_high_ints[b] = {narrow_edge[b - 2][1], narrow_ints[b - 2][5]};
        take_high_taps[b] = narrow_taps[b - 2][5];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_narrow
    logic [3:0][4:0][9:0]  prime_ints;
    logic [3:0][3:0][15:0] prime_taps;
    logic [4:0][9:0]       prime_luma_ints;
    logic [3:0][15:0]      prime_luma_taps;
    logic [5:0][9:0]       prime_chroma_ints;

    mctf_primebuf #(.INTS(6), .TAPS(4)) u_primebuf (
      .clk             (clk),
      .rst             (rst),
      .test_en         (test_en),
      .luma_load       (luma_load[b]),
      .chroma_load     (chroma_load[b]),
      .luma_new_ints   (narrow_luma_ints[b]),
      .luma_new_taps   (narrow_luma_taps[b]),
      .chroma_new_ints (narrow_chroma_ints[b]),
      .ints            (prime_ints),
      .taps            (prime_taps),
      .luma_ints       (prime_luma_ints),
      .luma_taps       (prime_luma_taps),
      .chroma_ints     (prime_chroma_ints)
    );

    // Only the diagonal buffers change their vector at the middle row, so
    // only they take another buffer's rows.
    mctf_rowbuf #(.INTS(6), .TAPS(4), .STAGED(1'b1), .TAKES(b >= 2)) u_rowbuf (
      .clk               (clk),
      .test_en           (test_en),
      .stage_load        (stage_load[b]),
      .stage_ints        (narrow_stage_ints[b]),
      .stage_taps        (narrow_stage_taps[b]),
      .step              (row_step),
      .commit            (hf_commit[b]),
      .chroma            (hf_tag[0][3]),
      .use_own           (hf_tag[0][4 + b]),
      .take              (hf_take[b] || ((b >= 2) && hf_take_side[b % 2])),
      .take_ints         (take_ints[b]),
      .take_taps         (take_taps[b]),
      .take_high_ints    (take_high_ints[b]),
      .take_high_taps    (take_high_taps[b]),
      .own_ints          (view_ints[0][b]),
      .own_taps          (view_taps[0][b]),
      .prime_ints        (prime_ints),
      .prime_taps        (prime_taps),
      .prime_luma_ints   (prime_luma_ints),
      .prime_luma_taps   (prime_luma_taps),
      .prime_chroma_ints (prime_chroma_ints),
      .ints              (narrow_ints[b]),
      .edge_ints         (narrow_edge[b]),
      .taps              (narrow_taps[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_wide
    logic [3:0][8:0][9:0]  prime_ints;
    logic [3:0][7:0][15:0] prime_taps;
    logic [8:0][9:0]       prime_luma_ints;
    logic [7:0][15:0]      prime_luma_taps;
    logic [9:0][9:0]       prime_chroma_ints;

    mctf_primebuf #(.INTS(10), .TAPS(8)) u_primebuf (
      .clk             (clk),
      .rst             (rst),
      .test_en         (test_en),
      .luma_load       (luma_load[4 + b]),
      .chroma_load     (chroma_load[4 + b]),
      .luma_new_ints   (wide_luma_ints[b]),
      .luma_new_taps   (wide_luma_taps[b]),
      .chroma_new_ints (wide_chroma_ints[b]),
      .ints            (prime_ints),
      .taps            (prime_taps),
      .luma_ints       (prime_luma_ints),
      .luma_taps       (prime_luma_taps),
      .chroma_ints     (prime_chroma_ints)
    );

    // The vertical buffer holds its own reads like a narrow one. The own
    // buffer's read is the one that steps the rows, so it needs no holding.
    mctf_rowbuf #(.INTS(10), .TAPS(8), .STAGED(b == 0), .TAKES(b == 0)) u_rowbuf (
      .clk               (clk),
      .test_en           (test_en),
      .stage_load        ((b == 0) && stage_load[4]),
      .stage_ints        (vertical_stage_ints),
      .stage_taps        (vertical_stage_taps),
      .step              (row_step),
      .commit            (hf_commit[4 + b]),
      .chroma            (hf_tag[0][3]),
      .use_own           ((b == 1) || hf_tag[0][8]),
      .take              ((b == 0) && hf_take[4]),
      .take_ints         ({wide_ints[1][4], wide_ints[1][3:1]}),
      .take_taps         (wide_taps[1][4:1]),
      .take_high_ints    ({wide_edge[1][1], wide_ints[1][5]}),
      .take_high_taps    (wide_taps[1][5]),
      .own_ints          (hf_ints[0]),
      .own_taps          (hf_taps[0]),
      .prime_ints        (prime_ints),
      .prime_taps        (prime_taps),
      .prime_luma_ints   (prime_luma_ints),
      .prime_luma_taps   (prime_luma_taps),
      .prime_chroma_ints (prime_chroma_ints),
      .ints              (wide_ints[b]),
      .edge_ints         (wide_edge[b]),
      .taps              (wide_taps[b])
    );
  end

  // Check that only slot 0 carries own reads
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 1; k < 4; k++) begin
        assert (!(hf_valid[k] && hf_tag[k][10:9] == ROW))
          else $error("own read of a row in slot %0d", k);
      end
    end
  end

  // Queue each issued row until its data is in the buffers
  // The row carries the cycle of its last grant for the latency check. Rows
  // are issued at least two cycles apart and leave six cycles after issue, so
  // three entries hold them; an entry is written again in the cycle that it is
  // read.
  localparam int ROW_ENTRIES = 3;

  logic [4:0] cycle_count;
  logic [ROW_ENTRIES-1:0][45:0] row_queue;
  logic [1:0] row_write;
  logic [1:0] row_read;
  logic [2:0] row_count;
  logic [5:0] start_pipe;

  assign cycle = cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      row_write <= '0;
      row_read <= '0;
      start_pipe <= '0;
    end else begin
      cycle_count <= cycle_count + 5'd1;
      start_pipe <= {start_pipe[4:0], row_issued};
      if (row_issued) begin
        row_write <= (row_write == 2'(ROW_ENTRIES - 1)) ? 2'd0 : row_write + 2'd1;
      end
      if (start_pipe[5]) begin
        row_read <= (row_read == 2'(ROW_ENTRIES - 1)) ? 2'd0 : row_read + 2'd1;
      end
    end
  end

  // Check that the queue never holds more rows than entries
  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
    end else begin
      row_count <= row_count + 3'(row_issued) - 3'(start_pipe[5]);
      assert (row_count + 3'(row_issued) - 3'(start_pipe[5]) <= 3'(ROW_ENTRIES))
        else $error("%0d rows issued and not yet in the buffers", row_count + 3'(row_issued) - 3'(start_pipe[5]));
    end
  end

  always_ff @(posedge clk) begin
    if (row_issued) begin
      row_queue[row_write] <= {row_frac, row_index, row_parity, cycle_count};
    end
  end

  // Step through the lane groups of a row
  logic       c0_valid;
  logic [1:0] c0_group;
  logic [5:0][5:0] c0_frac;
  logic [3:0] c0_index;
  logic       c0_parity;
  logic [4:0] c0_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c0_group <= '0;
    end else begin
      if (start_pipe[5]) begin
        c0_valid <= 1'b1;
        c0_group <= '0;
      end else if (c0_valid && c0_group != 2'(GROUPS - 1)) begin
        c0_group <= c0_group + 2'd1;
      end else begin
        c0_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pipe[5]) begin
      {c0_frac, c0_index, c0_parity, c0_stamp} <= row_queue[row_read];
    end
  end

  // Decode each lane's group, column step and chroma flag a cycle early
  // Every prediction gets its own select flops, because one shared group count
  // would drive several thousand multiplexer inputs on the filters' first stage.
  // The chroma flag selects the operands of the filters' inner sums, so it is
  // kept the same way.
  logic [LANES-1:0][3:0][GROUPS-1:0] pick;
  logic [LANES-1:0][3:0][GROUPS-1:0] pick_even;
  logic [LANES-1:0][3:0][GROUPS-1:0] pick_odd;
  logic [LANES-1:0][3:0]             pick_chroma;

  function automatic int buffer_of(input int p, input int x);
    case (p)
      0: return 5;
      1: return (x < 4) ? 0 : 1;
      2: return 4;
      default: return (x < 4) ? 2 : 3;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    logic [1:0]      next_group;
    logic [5:0][5:0] next_frac;
    logic            next_chroma;
    if (start_pipe[5]) begin
      next_group = '0;
      next_frac = row_queue[row_read][45:10];
      next_chroma = row_queue[row_read][9];
    end else begin
      next_group = (c0_valid && c0_group != 2'(GROUPS - 1)) ? c0_group + 2'd1 : c0_group;
      next_frac = c0_frac;
      next_chroma = c0_index[3];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 4; p++) begin
        pick_chroma[l][p] <= next_chroma;
        for (int g = 0; g < GROUPS; g++) begin
          int   x;
          logic [5:0] frac;
          logic step;
          x = (g * LANES + l > 7) ? 7 : g * LANES + l;
          frac = next_frac[buffer_of(p, x)];
          step = !next_chroma && (frac[1:0] == 2'd3);
          pick[l][p][g] <= (next_group == 2'(g));
          pick_even[l][p][g] <= (next_group == 2'(g)) && !step;
          pick_odd[l][p][g] <= (next_group == 2'(g)) && step;
        end
      end
    end
  end

  // Find the lanes whose chroma neighbour is another lane's own column
  // A chroma sample's right-hand neighbour lies two columns on. Where that
  // column is filtered by lane l + 2 from the same buffer in every group, the
  // lane takes it from there instead of muxing it again.
  function automatic bit right_shared(input int l, input int p);
    if (l + 2 >= LANES) begin
      return 1'b0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      int x;
      int x2;
      x = (g * LANES + l > 7) ? 7 : g * LANES + l;
      x2 = (g * LANES + l + 2 > 7) ? 7 : g * LANES + l + 2;
      if (x2 != x + 2 || buffer_of(p, x) != buffer_of(p, x2)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Select each lane's columns from the buffers
  // The loop over the groups keeps every buffer index constant, so each lane
  // only muxes the few columns that it can reach.
  logic [LANES-1:0][3:0]             lane_chroma;
  logic [LANES-1:0][3:0][2:0]        lane_fx;
  logic [LANES-1:0][3:0][2:0]        lane_fy;
  logic [LANES-1:0][3:0][5:0][9:0]   lane_ints;
  logic [LANES-1:0][3:0][5:0][15:0]  lane_taps;
  logic [LANES-1:0][3:0][1:0][9:0]   lane_right;

  always_comb begin
    logic chroma;
    chroma = c0_index[3];
    lane_fx = '0;
    lane_fy = '0;
    lane_ints = '0;
    lane_taps = '0;
    lane_right = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 4; p++) begin
        lane_chroma[l][p] = pick_chroma[l][p];
        for (int g = 0; g < GROUPS; g++) begin
          int  x;
          int  column;
          int  buffer;
          logic [5:0] frac;
          x = (g * LANES + l > 7) ? 7 : g * LANES + l;
          buffer = buffer_of(p, x);
          column = (buffer >= 4) ? x : x % 4;
          frac = c0_frac[buffer];
          if (pick[l][p][g]) begin
            lane_fx[l][p] = lane_fx[l][p] | (chroma ? frac[2:0] : {1'b0, frac[1:0]});
            lane_fy[l][p] = lane_fy[l][p] | (chroma ? frac[5:3] : {1'b0, frac[4:3]});
          end
          for (int r = 0; r < 6; r++) begin
            if (buffer >= 4) begin
              lane_ints[l][p][r] = lane_ints[l][p][r] | ({10{pick_even[l][p][g]}} & wide_ints[buffer - 4][r][column])
                                   | ({10{pick_odd[l][p][g]}} & wide_ints[buffer - 4][r][column + 1]);
              lane_taps[l][p][r] = lane_taps[l][p][r] | ({16{pick[l][p][g]}} & wide_taps[buffer - 4][r][column]);
            end else begin
              lane_ints[l][p][r] = lane_ints[l][p][r] | ({10{pick_even[l][p][g]}} & narrow_ints[buffer][r][column])
                                   | ({10{pick_odd[l][p][g]}} & narrow_ints[buffer][r][column + 1]);
              lane_taps[l][p][r] = lane_taps[l][p][r] | ({16{pick[l][p][g]}} & narrow_taps[buffer][r][column]);
            end
          end
          for (int r = 0; r < 2; r++) begin
            if (right_shared(l, p)) begin
              continue;
            end
            if (buffer >= 4) begin
              lane_right[l][p][r] = lane_right[l][p][r] | ({10{pick[l][p][g]}} &
                                    ((column == 7) ? wide_edge[buffer - 4][r] : wide_ints[buffer - 4][4 + r][column + 2]));
            end else begin
              lane_right[l][p][r] = lane_right[l][p][r] | ({10{pick[l][p][g]}} &
                                    ((column == 3) ? narrow_edge[buffer][r] : narrow_ints[buffer][4 + r][column + 2]));
            end
          end
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 4; p++) begin
        if (right_shared(l, p)) begin
          lane_right[l][p] = {lane_ints[l + 2][p][5], lane_ints[l + 2][p][4]};
        end
      end
    end
  end

  // Filter four predictions a lane vertically
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar p = 0; p < 4; p++) begin : g_pred
      mctf_vfilt #(.EARLY_AVERAGE(FILTER_STAGES == 2)) u_vfilt (
        .clk     (clk),
        .chroma  (lane_chroma[l][p]),
        .fx      (lane_fx[l][p]),
        .fy      (lane_fy[l][p]),
        .ints    (lane_ints[l][p]),
        .taps    (lane_taps[l][p]),
        .right   (lane_right[l][p]),
        .sample  (pr_pred[l][p])
      );
    end
  end

  // Follow the groups through the filter stages
  logic [FILTER_STAGES-1:0]       stage_valid;
  logic [FILTER_STAGES-1:0][1:0]  stage_group;
  logic [FILTER_STAGES-1:0][3:0]  stage_index;
  logic [FILTER_STAGES-1:0]       stage_parity;
  logic [FILTER_STAGES-1:0][4:0]  stage_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[FILTER_STAGES-2:0], c0_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_group <= {stage_group[FILTER_STAGES-2:0], c0_group};
    stage_index <= {stage_index[FILTER_STAGES-2:0], c0_index};
    stage_parity <= {stage_parity[FILTER_STAGES-2:0], c0_parity};
    stage_stamp <= {stage_stamp[FILTER_STAGES-2:0], c0_stamp};
  end

  assign pr_valid = stage_valid[FILTER_STAGES-1];
  assign pr_group = stage_group[FILTER_STAGES-1];
  assign pr_index = stage_index[FILTER_STAGES-1];
  assign pr_next_group = stage_group[FILTER_STAGES-2];
  assign pr_next_index = stage_index[FILTER_STAGES-2];
  assign pr_parity = stage_parity[FILTER_STAGES-1];
  assign pr_stamp = stage_stamp[FILTER_STAGES-1];

endmodule
