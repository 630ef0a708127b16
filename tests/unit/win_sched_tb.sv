// Window bank scheduler test
`timescale 1ns / 1ps

module win_sched_tb;
  import mctf_pkg::*;

  localparam int FULL_STRIP_COLS = 1381;
  localparam int SHORT_STRIPS = 60;
  localparam int FULL_STRIPS = 2;
  localparam int RESETS_WANTED = 48;
  localparam int DATA_LAT = RD_LAT + 1;
  localparam int STALL_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 600000;

  logic clk;
  logic rst;

  logic [3:0] ip_rd_valid;
  logic [3:0] ip_rd_ready;
  logic [3:0][10:0] ip_rd_col;
  logic [3:0][6:0] ip_rd_row;
  logic [3:0][2:0] ip_rd_offset;
  logic [3:0][2:0] ip_rd_mask;
  logic [3:0] ip_rd_data_valid;
  logic [3:0][129:0] ip_rd_data;
  logic fill_wr_valid;
  logic fill_wr_ready;
  logic [10:0] fill_wr_col;
  logic [4:0] fill_wr_slot;
  logic fill_wr_ahead;
  logic [6:0] fill_wr_row;
  logic [2:0] fill_wr_count;
  logic [319:0] fill_wr_data;
  logic rf_rd_valid;
  logic rf_rd_ready;
  logic [10:0] rf_rd_col;
  logic [6:0] rf_rd_row;
  logic [2:0] rf_rd_offset;
  logic [3:0] rf_rd_mask;
  logic rf_rd_data_valid;
  logic [139:0] rf_rd_data;
  logic signed [10:0] strip;
  logic [10:0] fill_cols;
  logic [4:0] ring_offset;
  logic [15:0] bank_ce;
  logic [15:0] bank_we;
  logic [15:0][6:0] bank_addr;
  logic [15:0][63:0] bank_wdata;
  logic [15:0][63:0] bank_rdata;
  logic [15:0] sram_we;

  mctf_win_sched u_sched (
    .clk(clk),
    .rst(rst),
    .ip_rd_valid(ip_rd_valid),
    .ip_rd_ready(ip_rd_ready),
    .ip_rd_col(ip_rd_col),
    .ip_rd_row(ip_rd_row),
    .ip_rd_offset(ip_rd_offset),
    .ip_rd_mask(ip_rd_mask),
    .ip_rd_data_valid(ip_rd_data_valid),
    .ip_rd_data(ip_rd_data),
    .fill_wr_valid(fill_wr_valid),
    .fill_wr_ready(fill_wr_ready),
    .fill_wr_col(fill_wr_col),
    .fill_wr_slot(fill_wr_slot),
    .fill_wr_ahead(fill_wr_ahead),
    .fill_wr_row(fill_wr_row),
    .fill_wr_count(fill_wr_count),
    .fill_wr_data(fill_wr_data),
    .rf_rd_valid(rf_rd_valid),
    .rf_rd_ready(rf_rd_ready),
    .rf_rd_col(rf_rd_col),
    .rf_rd_row(rf_rd_row),
    .rf_rd_offset(rf_rd_offset),
    .rf_rd_mask(rf_rd_mask),
    .rf_rd_data_valid(rf_rd_data_valid),
    .rf_rd_data(rf_rd_data),
    .strip(strip),
    .fill_cols(fill_cols),
    .ring_offset(ring_offset),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  // Drop one parked word on its way to the bank
  // Define DROP_PARKED_WORD to lose the first word written from the park once
  // the strips with resets are done, where no reset can discard its column.
  // The runner uses it to show that the test fails on a lost word.
  logic [15:0] park_write_last;
  logic dropped = 1'b0;

  always_ff @(posedge clk) begin
    park_write_last <= u_sched.park_write;
  end

`ifdef DROP_PARKED_WORD
  logic [15:0] drop_mask;

  always_comb begin
    drop_mask = '0;
    for (int x = 0; x < 16; x++) begin
      if (!dropped && strips_done >= SHORT_STRIPS && park_write_last[x] && bank_we[x] && drop_mask == '0) begin
        drop_mask[x] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_mask != '0) begin
      dropped <= 1'b1;
    end
  end

  assign sram_we = bank_we & ~drop_mask;
`else
  assign sram_we = bank_we;
`endif

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    mctf_sram_128x64 u_sram (
      .clk(clk),
      .test_en(1'b0),
      .ce(bank_ce[bank]),
      .we(sram_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Word content of a generation, column and row
  function automatic logic [63:0] word_value(int generation, int col, int row);
    logic [31:0] low;
    logic [31:0] high;
    low = 32'(generation) * 32'h9E37_79B1 ^ 32'(col) * 32'h85EB_CA6B ^ 32'(row) * 32'hC2B2_AE35;
    low ^= low >> 15;
    low *= 32'h2C1B_3C6D;
    low ^= low >> 13;
    high = low * 32'h297A_2D39 + 32'(row);
    high ^= high >> 16;
    return {high, low};
  endfunction

  function automatic logic [9:0] sample_of(int generation, int col, int row, int index);
    logic [63:0] word;
    word = word_value(generation, col + index / WORD_SAMPLES, row);
    return word[10 * (index % WORD_SAMPLES) +: 10];
  endfunction

  // Expected reads
  // Data is registered RD_LAT edges after the handshake edge and seen by the
  // checker one edge later, hence DATA_LAT.
  typedef struct {
    longint due;
    int generation;
    int col;
    int row;
    int offset;
    int mask;
  } read_t;

  read_t ip_expect [4][$];
  read_t rf_expect [$];

  // Run state
  int unsigned rng;
  longint cycle;
  int generation;
  int errors;
  int strips_done;
  bit running;
  bit heavy;

  // Readers' strip: its content and width
  int read_generation;
  int read_cols;

  // Next strip, fixed when the fill reaches it
  int next_generation;
  int next_cols;
  int next_offset;

  // Fill position in the strip that it writes, which is the readers' strip or,
  // with fill_ahead, the next one
  int fill_generation;
  int fill_width;
  int fill_col;
  int fill_slot;
  int fill_beat;
  bit fill_ahead;
  bit fill_stopped;
  int ahead_cols;
  int ahead_goal;
  bit draining;
  int beats_offered;
  int idle_cycles;
  int reset_left;

  read_t ip_queue [$];
  bit rf_pending;
  int rf_col;

  // Write bookkeeping of the decision cycle, one edge behind the bank ports
  int generation_last;
  int fill_col_last;
  int fill_slot_last;
  int beats_offered_last;
  bit written [longint];
  int complete_col;
  int complete_generation;
  bit complete_check;

  // Counters
  longint beats;
  longint beats_parked;
  longint beats_split;
  longint rf_reads;
  longint rf_split;
  longint ip_reads;
  longint words_written;
  longint samples_checked;
  longint resets;
  longint resets_parked;
  longint resets_half_read;
  longint resets_half_beat;
  longint turns;
  longint turns_ahead;
  longint turns_mid_beat;
  longint ahead_columns;
  logic [WIN_COLS-1:0] offsets_seen;
  bit parked_check;

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("win_sched: ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic longint word_key(int generation_id, int col, int row);
    return (longint'(generation_id) * 4096 + longint'(col)) * 128 + longint'(row);
  endfunction

  // Oldest column that a new read may use while the fill writes fill_col
  // Ahead of the readers' strip, fill_col stands for column read_cols + fill_col.
  // Define FILL_ONE_COLUMN_EARLY to let the fill write a column of the next strip
  // while the column that it replaces may still be read. The runner uses it to
  // show that the scheduler's check fires on a fill that runs one column too far.
  function automatic int oldest_readable();
    int front;
    front = fill_ahead ? read_cols + fill_col : fill_col;
`ifdef FILL_ONE_COLUMN_EARLY
    if (fill_ahead) begin
      return front - WIN_COLS;
    end
`endif
    return (front > 23) ? front - 23 : 0;
  endfunction

  // Queue new interpolator requests and drive the first four
  // The interpolator offers a prefix of its queue and moves up by the count
  // granted, as the scheduler grants a prefix.
  task automatic drive_ip_requests();
    int low;
    int high;
    low = oldest_readable();
    high = int'(fill_cols) - 3;
    while (!draining && ip_queue.size() < 4 && high >= low && next_random() % 100 < (heavy ? 90 : 15)) begin
      ip_queue.push_back('{0, read_generation, pick(low, high), pick(0, WIN_ROWS - 1), pick(0, 7), pick(1, 7)});
    end
    for (int k = 0; k < 4; k++) begin
      ip_rd_valid[k] <= k < ip_queue.size();
      if (k < ip_queue.size()) begin
        ip_rd_col[k] <= 11'(ip_queue[k].col);
        ip_rd_row[k] <= 7'(ip_queue[k].row);
        ip_rd_offset[k] <= 3'(ip_queue[k].offset);
        ip_rd_mask[k] <= 3'(ip_queue[k].mask);
      end
    end
  endtask

  // Offer a new refinement request
  task automatic new_rf_request();
    int low;
    int high;
    low = oldest_readable();
    high = int'(fill_cols) - 4;
    if (draining || high < low || next_random() % 100 >= 70) begin
      rf_pending = 1'b0;
      rf_rd_valid <= 1'b0;
      return;
    end
    rf_pending = 1'b1;
    rf_col = pick(low, high);
    rf_rd_valid <= 1'b1;
    rf_rd_col <= 11'(rf_col);
    rf_rd_row <= 7'(pick(0, WIN_LUMA_ROWS - 1));
    rf_rd_offset <= 3'(pick(0, 7));
    rf_rd_mask <= (next_random() % 4 == 0) ? 4'b0111 : 4'b1111;
  endtask

  // Offer the next fill beat
  // A column may start only when no waiting read still uses the column that
  // it replaces, and at most 24 columns of the next strip are written ahead.
  task automatic offer_beat();
    logic [319:0] data;
    bit blocked;
    int front;
    if (fill_stopped || (fill_ahead && fill_col == WIN_COLS) || next_random() % 100 >= (heavy ? 85 : 60)) begin
      fill_wr_valid <= 1'b0;
      return;
    end
    blocked = 1'b0;
    front = fill_ahead ? read_cols + fill_col : fill_col;
    if (fill_beat == 0 && front >= WIN_COLS) begin
      foreach (ip_queue[i]) begin
        blocked |= ip_queue[i].col < oldest_readable();
      end
      blocked |= rf_pending && rf_col < oldest_readable();
    end
    if (blocked) begin
      fill_wr_valid <= 1'b0;
      return;
    end
    for (int j = 0; j < 5; j++) begin
      data[64 * j +: 64] = (5 * fill_beat + j < WIN_ROWS) ? word_value(fill_generation, fill_col, 5 * fill_beat + j)
                                                           : {next_random(), next_random()};
    end
    fill_wr_valid <= 1'b1;
    fill_wr_col <= 11'(fill_col);
    fill_wr_slot <= 5'(fill_slot);
    fill_wr_ahead <= fill_ahead;
    fill_wr_row <= 7'(5 * fill_beat);
    fill_wr_count <= (fill_beat == BEATS_PER_COL - 1) ? 3'd2 : 3'd5;
    fill_wr_data <= data;
    beats_offered = fill_beat;
  endtask

  // Start the readers and the fill on a new strip after a reset
  task automatic start_strip(int cols, int offset);
    generation++;
    read_generation = generation;
    read_cols = cols;
    fill_generation = generation;
    fill_width = cols;
    fill_col = 0;
    fill_slot = offset;
    fill_beat = 0;
    fill_ahead = 1'b0;
    fill_stopped = 1'b0;
    ahead_cols = 0;
    ahead_goal = pick(0, WIN_COLS);
    draining = 1'b0;
    beats_offered = -1;
    offsets_seen[offset] = 1'b1;
    strip <= -11'sd1;
    fill_cols <= '0;
    ring_offset <= 5'(offset);
    $display("win_sched: strip of %0d columns at ring offset %0d, generation %0d, %0d resets so far", cols, offset,
             generation, resets);
  endtask

  // Width of strip number index of the run
  function automatic int width_of(int index);
    return (index >= SHORT_STRIPS) ? FULL_STRIP_COLS : pick(30, 120);
  endfunction

  // Move the fill on to the next strip once the readers' strip is written
  task automatic fill_next_strip();
    if (strips_done + 1 == SHORT_STRIPS + FULL_STRIPS) begin
      fill_stopped = 1'b1;
      return;
    end
    generation++;
    next_generation = generation;
    next_cols = width_of(strips_done + 1);
    next_offset = fill_slot;
    fill_generation = next_generation;
    fill_width = next_cols;
    fill_col = 0;
    fill_ahead = 1'b1;
    ahead_cols = 0;
  endtask

  // Turn the readers to the next strip
  // The turn may come in the cycle of the last grant, with reads in flight. A
  // beat of the next strip that is offered and not yet taken joins the new strip,
  // and the columns written ahead count as written.
  task automatic turn_strip();
    turns++;
    if (ahead_cols != 0 || fill_col != 0 || fill_beat != 0) begin
      turns_ahead++;
    end
    if (u_sched.park_mask != '0 || (fill_wr_valid && !fill_wr_ready && u_sched.fill_done != '0)) begin
      turns_mid_beat++;
    end
    read_generation = next_generation;
    read_cols = next_cols;
    offsets_seen[next_offset] = 1'b1;
    fill_ahead = 1'b0;
    strip <= strip + 11'sd1;
    fill_cols <= 11'(ahead_cols);
    ring_offset <= 5'(next_offset);
    fill_wr_ahead <= 1'b0;
    ahead_cols = 0;
    ahead_goal = pick(0, WIN_COLS);
    draining = 1'b0;
  endtask

  // Compare a returned read with the window content
  task automatic check_read(string kind, read_t item, logic [139:0] data, int samples, int words);
    int offset;
    offset = (item.offset > 5) ? 5 : item.offset;
    for (int n = 0; n < samples; n++) begin
      int index;
      logic [9:0] expected;
      index = n + offset;
      if (item.mask[index / WORD_SAMPLES]) begin
        expected = sample_of(item.generation, item.col, item.row, index);
        samples_checked++;
        if (data[10 * n +: 10] !== expected) begin
          fail($sformatf("%s read of column %0d row %0d offset %0d: sample %0d is %03h, expected %03h",
                         kind, item.col, item.row, item.offset, n, data[10 * n +: 10], expected));
          return;
        end
      end
    end
  endtask

  // Check every bank write against the beat in progress
  task automatic check_writes();
    for (int x = 0; x < 16; x++) begin
      if (bank_ce[x] && sram_we[x]) begin
        int slot;
        int quad;
        int u;
        int v;
        longint key;
        slot = int'(bank_addr[x]) / 5;
        quad = int'(bank_addr[x]) % 5;
        u = fill_col_last;
        v = 16 * quad + ((x - 4 * u) % 16 + 16) % 16;
        words_written++;
        key = word_key(generation_last, u, v);
        if (u < 0 || slot != fill_slot_last) begin
          fail($sformatf("bank %0d written at address %0d, outside column %0d in ring slot %0d", x, bank_addr[x], u,
                         fill_slot_last));
        end else if (v >= WIN_ROWS || v / 5 > beats_offered_last) begin
          fail($sformatf("bank %0d written at row %0d of column %0d before its beat was offered", x, v, u));
        end else if (written.exists(key)) begin
          fail($sformatf("column %0d row %0d written twice", u, v));
        end else if (bank_wdata[x] !== word_value(generation_last, u, v)) begin
          fail($sformatf("column %0d row %0d written with %016h, expected %016h", u, v, bank_wdata[x],
                         word_value(generation_last, u, v)));
        end else begin
          written[key] = 1'b1;
        end
      end
    end
  endtask

  // Check that a counted column is whole in the banks
  task automatic check_column(int generation_id, int col);
    int missing;
    missing = 0;
    for (int v = 0; v < WIN_ROWS; v++) begin
      longint key;
      key = word_key(generation_id, col, v);
      if (!written.exists(key)) begin
        missing++;
      end else begin
        written.delete(key);
      end
    end
    if (missing != 0) begin
      fail($sformatf("column %0d counted with %0d of its words not written", col, missing));
    end
  endtask

  // Reset the scheduler for 1 to 4 cycles
  // Reads that would return after the reset edge are dropped, and the fill
  // starts its strip again with new content.
  task automatic start_reset();
    rst <= 1'b1;
    reset_left = pick(1, 4);
    ip_rd_valid <= '0;
    rf_rd_valid <= 1'b0;
    fill_wr_valid <= 1'b0;
    ip_queue.delete();
    for (int k = 0; k < 4; k++) begin
      while (ip_expect[k].size() > 0 && ip_expect[k][$].due > cycle + 1) begin
        void'(ip_expect[k].pop_back());
      end
    end
    rf_pending = 1'b0;
    while (rf_expect.size() > 0 && rf_expect[$].due > cycle + 1) begin
      void'(rf_expect.pop_back());
    end
  endtask

  // Main loop
  always @(posedge clk) begin : main
    read_t item;
    bit want_reset;

    cycle++;

    // Check the writes at the bank ports
    check_writes();
    if (complete_check) begin
      check_column(complete_generation, complete_col);
      complete_check = 1'b0;
    end

    // Check returned reads
    for (int k = 0; k < 4; k++) begin
      if (ip_rd_data_valid[k]) begin
        if (ip_expect[k].size() == 0 || ip_expect[k][0].due != cycle) begin
          fail($sformatf("interpolator read %0d returned data that no grant asked for", k));
        end else begin
          item = ip_expect[k].pop_front();
          check_read("interpolator", item, {10'd0, ip_rd_data[k]}, 13, 3);
        end
      end
      if (ip_expect[k].size() > 0 && ip_expect[k][0].due < cycle) begin
        fail($sformatf("interpolator read %0d did not return", k));
        void'(ip_expect[k].pop_front());
      end
    end
    if (rf_rd_data_valid) begin
      if (rf_expect.size() == 0 || rf_expect[0].due != cycle) begin
        fail("refinement returned data that no grant asked for");
      end else begin
        item = rf_expect.pop_front();
        check_read("refinement", item, rf_rd_data, 14, 4);
      end
    end
    if (rf_expect.size() > 0 && rf_expect[0].due < cycle) begin
      fail("refinement read did not return");
      void'(rf_expect.pop_front());
    end

    // Count resets and what they caught in flight
    if (rst) begin
      if (u_sched.park_mask != '0) begin
        resets_parked++;
      end
      if (u_sched.rf_done != '0) begin
        resets_half_read++;
      end
      if (u_sched.fill_done != '0) begin
        resets_half_beat++;
      end
    end

    // Count parked beats one cycle after their handshake
    if (parked_check && !rst && u_sched.park_mask != '0) begin
      beats_parked++;
    end
    parked_check = 1'b0;

    generation_last = fill_generation;
    fill_col_last = fill_col;
    fill_slot_last = fill_slot;
    beats_offered_last = beats_offered;

    if (rst) begin
      reset_left--;
      if (reset_left == 0) begin
        rst <= 1'b0;
        start_strip(pick(30, 120), int'((resets * 7) % WIN_COLS));
      end
    end else if (running) begin
      // Take interpolator grants
      for (int k = 0; k < 4; k++) begin
        if (ip_rd_valid[k] && ip_rd_ready[k]) begin
          ip_reads++;
          ip_expect[k].push_back('{cycle + DATA_LAT, read_generation, int'(ip_rd_col[k]), int'(ip_rd_row[k]),
                                   int'(ip_rd_offset[k]), int'(ip_rd_mask[k])});
          void'(ip_queue.pop_front());
        end
      end

      // Take the refinement grant
      if (rf_rd_valid && rf_rd_ready) begin
        rf_reads++;
        if (u_sched.rf_done != '0) begin
          rf_split++;
        end
        rf_expect.push_back('{cycle + DATA_LAT, read_generation, int'(rf_rd_col), int'(rf_rd_row), int'(rf_rd_offset),
                              int'(rf_rd_mask)});
        rf_pending = 1'b0;
      end

      // Take the fill handshake
      if (fill_wr_valid && fill_wr_ready) begin
        beats++;
        parked_check = 1'b1;
        if (u_sched.fill_done != '0) begin
          beats_split++;
        end
        if (fill_beat == BEATS_PER_COL - 1) begin
          complete_check = 1'b1;
          complete_col = fill_col;
          complete_generation = fill_generation;
          fill_beat = 0;
          fill_col++;
          fill_slot = (fill_slot + 1) % WIN_COLS;
          beats_offered = -1;
          if (fill_ahead) begin
            ahead_cols++;
            ahead_columns++;
          end else begin
            fill_cols <= 11'(fill_col);
            if (fill_col == fill_width) begin
              fill_next_strip();
            end
          end
        end else begin
          fill_beat++;
        end
        idle_cycles = 0;
      end else begin
        idle_cycles++;
        if (idle_cycles > STALL_LIMIT) begin
          fail($sformatf("no fill beat taken for %0d cycles at column %0d beat %0d", STALL_LIMIT, fill_col, fill_beat));
          $fatal(1, "win_sched: scheduler stalled");
        end
      end

      // Change traffic now and then
      if (next_random() % 512 == 0) begin
        heavy = !heavy;
      end

      // Place resets while the park holds words or a row is half read
      want_reset = 1'b0;
      if (strips_done < SHORT_STRIPS && resets < RESETS_WANTED) begin
        want_reset = (u_sched.park_mask != '0 || u_sched.rf_done != '0) && next_random() % 8 == 0;
      end

      if (want_reset) begin
        resets++;
        start_reset();
      end else if (draining && !rf_pending && ip_queue.size() == 0) begin
        strips_done++;
        if (strips_done == SHORT_STRIPS + FULL_STRIPS) begin
          running = 1'b0;
          fill_wr_valid <= 1'b0;
        end else begin
          turn_strip();
          if (!fill_wr_valid || fill_wr_ready) begin
            offer_beat();
          end
        end
        ip_rd_valid <= '0;
        rf_rd_valid <= 1'b0;
      end else begin
        // Stop new reads of the strip once the fill has gone far enough ahead
        // The fill goes on writing the next strip while the reads drain.
        draining = fill_stopped || (fill_ahead && fill_col >= ahead_goal);

        // Offer new requests where the old ones were taken
        drive_ip_requests();
        if (!rf_pending) begin
          new_rf_request();
        end
        if (!fill_wr_valid || fill_wr_ready) begin
          offer_beat();
        end
      end
    end

    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "win_sched: run longer than %0d cycles", CYCLE_LIMIT);
    end
    if (cycle % 50000 == 0) begin
      $display("win_sched: cycle %0d, %0d beats (%0d parked), %0d refinement reads (%0d split), %0d resets",
               cycle, beats, beats_parked, rf_reads, rf_split, resets);
    end
  end

  initial begin
    rng = 32'h1357_9BDF;
    cycle = 0;
    generation = 0;
    errors = 0;
    strips_done = 0;
    running = 1'b0;
    heavy = 1'b1;
    idle_cycles = 0;
    parked_check = 1'b0;
    complete_check = 1'b0;
    beats = 0;
    beats_parked = 0;
    beats_split = 0;
    rf_reads = 0;
    rf_split = 0;
    ip_reads = 0;
    words_written = 0;
    samples_checked = 0;
    resets = 0;
    resets_parked = 0;
    resets_half_read = 0;
    resets_half_beat = 0;
    generation_last = 0;
    fill_col_last = 0;
    fill_slot_last = 0;
    turns = 0;
    turns_ahead = 0;
    turns_mid_beat = 0;
    ahead_columns = 0;
    offsets_seen = '0;
    beats_offered_last = -1;
    rf_pending = 1'b0;
    rf_col = 0;
    ip_rd_valid = '0;
    ip_rd_col = '0;
    ip_rd_row = '0;
    ip_rd_offset = '0;
    ip_rd_mask = '0;
    rf_rd_valid = 1'b0;
    rf_rd_col = '0;
    rf_rd_row = '0;
    rf_rd_offset = '0;
    rf_rd_mask = '0;
    fill_wr_valid = 1'b0;
    fill_wr_col = '0;
    fill_wr_slot = '0;
    fill_wr_ahead = 1'b0;
    fill_wr_row = '0;
    fill_wr_count = '0;
    fill_wr_data = '0;
    fill_cols = '0;
    strip = -11'sd1;
    ring_offset = '0;

    // Reset, then run the strips
    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    start_strip(pick(30, 120), 0);
    running = 1'b1;
    wait (!running);
    repeat (2 * DATA_LAT) @(posedge clk);

    $display("win_sched: %0d beats, %0d parked, %0d written over several cycles", beats, beats_parked, beats_split);
    $display("win_sched: %0d refinement reads, %0d split; %0d interpolator reads", rf_reads, rf_split, ip_reads);
    $display("win_sched: %0d words written, %0d samples read back", words_written, samples_checked);
    $display("win_sched: %0d resets, %0d with words parked, %0d with a row half read, %0d with a beat half written",
             resets, resets_parked, resets_half_read, resets_half_beat);
    $display("win_sched: %0d strip turns, %0d with columns written ahead, %0d with a beat of the next strip half written; %0d columns ahead; ring offsets seen %b",
             turns, turns_ahead, turns_mid_beat, ahead_columns, offsets_seen);

    // Fail a case that never happened
    if (beats_parked == 0) fail("no beat was parked");
    if (beats_split == 0) fail("no beat was written over several cycles");
    if (rf_split == 0) fail("no refinement read was split");
    if (ip_reads == 0) fail("no interpolator read was granted");
    if (resets_parked == 0) fail("no reset came while the park held words");
    if (resets_half_read == 0) fail("no reset came with a refinement row half read");
    if (resets_half_beat == 0) fail("no reset came with a beat half written");
    if (samples_checked == 0) fail("no read was checked");
    if (turns_ahead == 0) fail("no strip turned with columns written ahead");
    if (turns_mid_beat == 0) fail("no strip turned with a beat of the next strip half written");
    if (offsets_seen != '1) fail($sformatf("ring offsets %b were not all used", offsets_seen));
    if (errors != 0) begin
      $fatal(1, "win_sched: %0d errors", errors);
    end
    $display("WIN_SCHED PASS");
    $finish;
  end

endmodule
