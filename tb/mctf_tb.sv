// mctf top-level testbench
`timescale 1ns / 1ps

module mctf_tb;
  import mctf_case_pkg::*;

  localparam int NODE_ID = 5;
  localparam int MAX_JOBS = 512;
  localparam int MAX_BLOCKS = 4096;
  localparam int WATCHDOG_IDLE = 30000;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h02;
  localparam logic [7:0] REG_NOISE = 8'h03;
  localparam logic [7:0] REG_WEIGHTS = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_FRAMES = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h4D435446;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0002_0002;
  localparam logic [31:0] NOISE_RESET = 32'h0000_0100;
  localparam logic [31:0] WEIGHTS_RESET = 32'h2040_80C0;

  // defined fields of each register
  localparam logic [31:0] CTRL_MASK = 32'h0000_0003;
  localparam logic [31:0] FRAME_SIZE_MASK = 32'h03FF_07FF;
  localparam logic [31:0] NOISE_MASK = 32'h0000_FFFF;
  localparam logic [31:0] WEIGHTS_MASK = 32'hFFFF_FFFF;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0007;
  localparam logic [31:0] FRAMES_MASK = 32'h0000_FFFF;

  localparam logic [31:0] FILTER_EN = 32'h1;
  localparam logic [31:0] CHROMA_BYPASS = 32'h2;

  localparam logic [31:0] VEC_CLAMPED = 32'h1;
  localparam logic [31:0] SIZE_ERR = 32'h2;
  localparam logic [31:0] CORE_RESET = 32'h4;

  // ports
  logic clk;
  logic rst_n;
  logic n_vec_valid;
  logic n_vec_ready;
  logic [31:0] n_vec_data;
  logic n_rsrc_valid;
  logic n_rsrc_ready;
  logic [39:0] n_rsrc_data;
  logic n_bsrc_valid;
  logic n_bsrc_ready;
  logic [39:0] n_bsrc_data;
  logic s_out_valid;
  logic s_out_ready;
  logic [39:0] s_out_data;
  logic s_vec_valid;
  logic s_vec_ready;
  logic [31:0] s_vec_data;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic w_ref_valid;
  logic w_ref_ready;
  logic [319:0] w_ref_data;
  logic ring_clk;
  logic ring_rst_n;
  logic e_ring_in_valid;
  logic e_ring_in_ready;
  logic [31:0] e_ring_in_data;
  logic e_ring_out_valid;
  logic e_ring_out_ready;
  logic [31:0] e_ring_out_data;

  mctf dut (
    .clk(clk),
    .rst_n(rst_n),
    .n_vec_valid(n_vec_valid),
    .n_vec_ready(n_vec_ready),
    .n_vec_data(n_vec_data),
    .n_rsrc_valid(n_rsrc_valid),
    .n_rsrc_ready(n_rsrc_ready),
    .n_rsrc_data(n_rsrc_data),
    .n_bsrc_valid(n_bsrc_valid),
    .n_bsrc_ready(n_bsrc_ready),
    .n_bsrc_data(n_bsrc_data),
    .s_out_valid(s_out_valid),
    .s_out_ready(s_out_ready),
    .s_out_data(s_out_data),
    .s_vec_valid(s_vec_valid),
    .s_vec_ready(s_vec_ready),
    .s_vec_data(s_vec_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .w_ref_valid(w_ref_valid),
    .w_ref_ready(w_ref_ready),
    .w_ref_data(w_ref_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .e_ring_in_valid(e_ring_in_valid),
    .e_ring_in_ready(e_ring_in_ready),
    .e_ring_in_data(e_ring_in_data),
    .e_ring_out_valid(e_ring_out_valid),
    .e_ring_out_ready(e_ring_out_ready),
    .e_ring_out_data(e_ring_out_data)
  );

  // run state
  string test_name;
  int seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  bit clocks_on;
  longint cycle;
  longint cycle_limit;
  int errors;
  int reports;
  int max_reports;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clocks_on = 1'b0;
    cycle = 0;
    cycle_limit = 60000;
    errors = 0;
    reports = 0;
  end

  // Drive the scan inputs at random with scan_en low
  // Nothing in the design may take them in functional mode, so every output
  // must still match on a netlist whose chains start at these pins.
  always @(posedge clk) begin
    scan_in <= $urandom;
  end

  // Report helpers
  function automatic void fail(string message, bit always_print = 1'b0);
    errors++;
    if (reports < max_reports || always_print)
      $display("[tb] ERROR at cycle %0d: %s", cycle, message);
    else if (reports == max_reports)
      $display("[tb] further errors are counted but not printed");
    reports++;
  endfunction

  task automatic fatal(string message);
    $display("[tb] ERROR at cycle %0d: %s", cycle, message);
    $display("[tb] %0d errors before the stop", errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Start the ring clock off the core clock's grid
  initial begin
    wait (clocks_on);
    #1.37;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Frame jobs, walked in order by every stream
  int job_slot [MAX_JOBS];
  int job_frame [MAX_JOBS];
  int job_alt [MAX_JOBS];
  int job_block_base [MAX_JOBS];
  bit job_took_alt [MAX_JOBS];
  int job_tail_match [MAX_JOBS];
  realtime job_bsrc_end_ns [MAX_JOBS];
  int num_jobs;
  int restart_job;

  initial begin
    num_jobs = 0;
    restart_job = 0;
    job_block_base[0] = 0;
  end

  // Append a frame, with an optional second slot whose output is also accepted
  function automatic int add_job(int slot, int frame, int alt = -1);
    int index;

    index = num_jobs;
    if (index + 1 >= MAX_JOBS) begin
      fail("job list full");
      return index;
    end
    job_slot[index] = slot;
    job_frame[index] = frame;
    job_alt[index] = alt;
    job_took_alt[index] = 1'b0;
    job_tail_match[index] = 0;
    job_bsrc_end_ns[index] = 0.0;
    job_block_base[index + 1] = job_block_base[index] + vec_per_frame(slot);
    cycle_limit += 4 * ref_beats_per_frame(slot) + 4000;
    num_jobs = index + 1;
    return index;
  endfunction

  function automatic string job_text(int job);
    return $sformatf("frame %0d of %s (job %0d)", job_frame[job], cases[job_slot[job]].name, job);
  endfunction

  // Stall generator, one xorshift state per stream
  localparam int S_VEC = 0;
  localparam int S_RSRC = 1;
  localparam int S_BSRC = 2;
  localparam int S_REF = 3;
  localparam int S_OUT = 4;
  localparam int S_SVEC = 5;
  localparam int S_RING = 6;
  localparam int S_ENCODER = 7;

  int unsigned rng_state [8];
  int stall_left [8];
  int stall_long [8];
  bit stall_on;
  bit pairing_on;
  bit free_search;
  bit lead_encoder_on;
  bit ring_stall_on;
  int bsrc_hold_at;
  int out_hold_at;

  initial begin
    stall_on = 1'b0;
    pairing_on = 1'b0;
    free_search = 1'b0;
    lead_encoder_on = 1'b0;
    bsrc_hold_at = -1;
    out_hold_at = -1;
    ring_stall_on = 1'b0;
    foreach (rng_state[i]) begin
      rng_state[i] = 32'h9E37_79B9 * (i + 1);
      stall_left[i] = 0;
      stall_long[i] = 96;
    end
    stall_long[S_REF] = 500;
    stall_long[S_OUT] = 200;
  end

  function automatic int unsigned next_random(int id);
    int unsigned x;

    x = rng_state[id];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[id] = x;
    return x;
  endfunction

  // Mostly short gaps, now and then a long one
  function automatic bit stalled(int id, bit enable);
    int unsigned r;

    if (!enable)
      return 1'b0;
    if (stall_left[id] > 0) begin
      stall_left[id]--;
      return 1'b1;
    end
    r = next_random(id);
    if (r % 1000 < 2) begin
      stall_left[id] = stall_long[id] / 2 + int'((r >> 10) % (stall_long[id] / 2));
      return 1'b1;
    end
    if (r % 100 < 30) begin
      stall_left[id] = int'((r >> 12) % 6);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Beat on offer, or next, on each stream
  int vec_job;
  int vec_pos;
  int rsrc_job;
  int rsrc_pos;
  int bsrc_job;
  int bsrc_pos;
  int ref_job;
  int ref_strip;
  int ref_col;
  int ref_pos;

  initial begin
    n_vec_valid = 1'b0;
    n_vec_data = '0;
    n_rsrc_valid = 1'b0;
    n_rsrc_data = '0;
    n_bsrc_valid = 1'b0;
    n_bsrc_data = '0;
    w_ref_valid = 1'b0;
    w_ref_data = '0;
    vec_job = 0;
    vec_pos = 0;
    rsrc_job = 0;
    rsrc_pos = 0;
    bsrc_job = 0;
    bsrc_pos = 0;
    ref_job = 0;
    ref_strip = -1;
    ref_col = 0;
    ref_pos = 0;
  end

  // A search block at the smallest lead it may keep offers refinement data
  // for block k only while n_bsrc is at block k - (BW + 3) or later.
  function automatic bit lead_allows(int job, int block);
    int bsrc_block;

    if (!(pairing_on || lead_encoder_on) || free_search)
      return 1'b1;
    bsrc_block = job_block_base[bsrc_job] + bsrc_pos / 24;
    return job_block_base[job] + block <= bsrc_block + cases[job_slot[job]].bw + 3;
  endfunction

  // Vector source
  always @(posedge clk) begin : vec_source
    int job;
    int pos;
    bit offer;
    bit gap;

    gap = stalled(S_VEC, stall_on);
    if (!rst_n) begin
      job = restart_job;
      pos = 0;
      offer = job < num_jobs;
    end else begin
      job = vec_job;
      pos = vec_pos;
      if (n_vec_valid && n_vec_ready) begin
        pos++;
        if (pos == vec_per_frame(job_slot[job])) begin
          pos = 0;
          job++;
        end
      end
      if (n_vec_valid && !n_vec_ready)
        offer = 1'b1;
      else
        offer = job < num_jobs && !gap && lead_allows(job, pos);
    end
    n_vec_valid <= offer;
    if (offer)
      n_vec_data <= vec_beat(job_slot[job], job_frame[job], pos);
    vec_job <= job;
    vec_pos <= pos;
  end

  // Refinement source
  always @(posedge clk) begin : rsrc_source
    int job;
    int pos;
    bit offer;
    bit gap;

    gap = stalled(S_RSRC, stall_on);
    if (!rst_n) begin
      job = restart_job;
      pos = 0;
      offer = job < num_jobs;
    end else begin
      job = rsrc_job;
      pos = rsrc_pos;
      if (n_rsrc_valid && n_rsrc_ready) begin
        pos++;
        if (pos == rsrc_per_frame(job_slot[job])) begin
          pos = 0;
          job++;
        end
      end
      if (n_rsrc_valid && !n_rsrc_ready)
        offer = 1'b1;
      else
        offer = job < num_jobs && !gap && lead_allows(job, pos / 16);
    end
    n_rsrc_valid <= offer;
    if (offer)
      n_rsrc_data <= rsrc_beat(job_slot[job], job_frame[job], pos);
    rsrc_job <= job;
    rsrc_pos <= pos;
  end

  // Blending source
  always @(posedge clk) begin : bsrc_source
    int job;
    int pos;
    bit offer;
    bit gap;

    gap = stalled(S_BSRC, stall_on);
    if (!rst_n) begin
      job = restart_job;
      pos = 0;
      offer = job < num_jobs;
    end else begin
      job = bsrc_job;
      pos = bsrc_pos;
      if (n_bsrc_valid && n_bsrc_ready) begin
        pos++;
        if (pos == bsrc_per_frame(job_slot[job])) begin
          job_bsrc_end_ns[job] = $realtime;
          pos = 0;
          job++;
        end
      end
      if (n_bsrc_valid && !n_bsrc_ready)
        offer = 1'b1;
      else
        offer = job < num_jobs && !gap && (bsrc_hold_at < 0 || 24 * job_block_base[job] + pos < bsrc_hold_at);
    end
    n_bsrc_valid <= offer;
    if (offer)
      n_bsrc_data <= bsrc_beat(job_slot[job], job_frame[job], pos);
    bsrc_job <= job;
    bsrc_pos <= pos;
  end

  // Frame-store fabric, strip by strip and column by column
  always @(posedge clk) begin : ref_source
    int job;
    int strip;
    int col;
    int pos;
    bit offer;
    bit gap;

    gap = stalled(S_REF, stall_on);
    if (!rst_n) begin
      job = restart_job;
      strip = -1;
      col = 0;
      pos = 0;
      offer = job < num_jobs;
    end else begin
      job = ref_job;
      strip = ref_strip;
      col = ref_col;
      pos = ref_pos;
      if (w_ref_valid && w_ref_ready) begin
        pos++;
        if (pos == 15) begin
          pos = 0;
          col++;
          if (col == strip_cols(job_slot[job])) begin
            col = 0;
            strip++;
            if (strip == cases[job_slot[job]].bh) begin
              strip = -1;
              job++;
            end
          end
        end
      end
      if (w_ref_valid && !w_ref_ready)
        offer = 1'b1;
      else
        offer = job < num_jobs && !gap;
    end
    w_ref_valid <= offer;
    if (offer && (!w_ref_valid || w_ref_ready || !rst_n))
      w_ref_data <= ref_beat(job_slot[job], job_frame[job], strip, col, pos);
    ref_job <= job;
    ref_strip <= strip;
    ref_col <= col;
    ref_pos <= pos;
  end

  // South readies
  logic out_ready_base;
  logic svec_ready_base;
  int out_job;
  int out_pos;
  int svec_job;
  int svec_pos;

  initial begin
    out_ready_base = 1'b1;
    svec_ready_base = 1'b1;
    out_job = 0;
    out_pos = 0;
    svec_job = 0;
    svec_pos = 0;
  end

  always @(posedge clk) begin
    out_ready_base <= !stalled(S_OUT, stall_on);
    svec_ready_base <= !stalled(S_SVEC, stall_on);
  end

  // Encoder of the vec_lead run
  // It holds s_vec_ready at 1 and takes the first s_out beat of block k only
  // once the vector of block k + 2 has been offered, except in the last two
  // blocks of a frame. The block must therefore reach the lead of three while
  // s_out waits.
  localparam int LEAD_AHEAD = 2;
  localparam int LEAD_HOLD_BLOCK_1 = 2000;
  localparam int LEAD_HOLD_ROW_END = 1500;
  localparam int LEAD_ROW_END_BEAT = 11;
  localparam int LEAD_STALL_MIN = 200;
  localparam int LEAD_STALL_MAX = 2000;
  localparam int LEAD_WATCHDOG = 2000;

  int encoder_stall;
  int encoder_long_stalls;
  int lead_offered;
  logic lead_gate_open;

  initial begin
    encoder_stall = 0;
    encoder_long_stalls = 0;
  end

  // Find the vector that the next s_out beat waits for
  always_comb begin : lead_gate
    int block;
    int lead_needed;

    lead_offered = job_block_base[svec_job] + svec_pos + int'(s_vec_valid);
    lead_needed = -1;
    if (out_job < num_jobs && out_pos % 24 == 0) begin
      block = out_pos / 24;
      if (block + LEAD_AHEAD < vec_per_frame(job_slot[out_job]))
        lead_needed = job_block_base[out_job] + block + LEAD_AHEAD;
    end
    lead_gate_open = lead_needed < 0 || lead_offered > lead_needed;
  end

  // Draw the wait before an s_out beat
  // Besides the random stalls, s_out waits at the first beat of block 1 and
  // from beat 11 of the last block of row 0 in the first frame.
  function automatic int encoder_stall_for(int job, int pos);
    int unsigned r;

    if (job >= num_jobs)
      return 0;
    if (job == 0 && pos == 24)
      return LEAD_HOLD_BLOCK_1;
    if (job == 0 && pos == 24 * (cases[job_slot[job]].bw - 1) + LEAD_ROW_END_BEAT)
      return LEAD_HOLD_ROW_END;
    r = next_random(S_ENCODER);
    if (r % 1000 < 8)
      return LEAD_STALL_MIN + int'((r >> 10) % (LEAD_STALL_MAX - LEAD_STALL_MIN + 1));
    if (r % 100 < 30)
      return int'((r >> 12) % 6);
    return 0;
  endfunction

  always @(posedge clk) begin : encoder_stalls
    int job;
    int pos;
    int stall;

    if (lead_encoder_on && s_out_valid && s_out_ready && out_job < num_jobs) begin
      job = out_job;
      pos = out_pos + 1;
      if (pos == bsrc_per_frame(job_slot[job])) begin
        pos = 0;
        job++;
      end
      stall = encoder_stall_for(job, pos);
      if (stall >= LEAD_STALL_MIN) begin
        encoder_long_stalls <= encoder_long_stalls + 1;
        cycle_limit += stall;
        $display("[tb] encoder waits %0d cycles before block %0d beat %0d of %s", stall, pos / 24, pos % 24,
                 job_text(job));
      end
      encoder_stall <= stall;
    end else if (encoder_stall > 0) begin
      encoder_stall <= encoder_stall - 1;
    end
  end

  // An encoder that pairs each vector with its block's first sample beat
  logic out_holding;
  bit svec_hold;

  initial
    svec_hold = 1'b0;

  always_comb begin
    out_holding = out_hold_at >= 0 && out_job < num_jobs && 24 * job_block_base[out_job] + out_pos >= out_hold_at;
    if (pairing_on) begin
      s_vec_ready = out_ready_base && !out_holding && s_out_valid && out_pos % 24 == 0;
      s_out_ready = out_ready_base && !out_holding && (out_pos % 24 != 0 || s_vec_valid);
    end else if (lead_encoder_on) begin
      s_vec_ready = 1'b1;
      s_out_ready = encoder_stall == 0 && lead_gate_open;
    end else begin
      s_vec_ready = svec_ready_base && !svec_hold;
      s_out_ready = out_ready_base && !out_holding;
    end
  end

  // Output checkers
  bit out_bad_main;
  bit out_bad_alt;
  bit svec_bad_main;
  bit svec_bad_alt;
  bit svec_late_reported;
  longint first_out_cycle;
  longint last_out_cycle;
  longint out_beats_total;
  realtime first_out_ns;
  realtime last_out_ns;
  longint block_start [MAX_BLOCKS];
  int mismatches;

  initial begin
    out_bad_main = 1'b0;
    out_bad_alt = 1'b0;
    svec_bad_main = 1'b0;
    svec_bad_alt = 1'b0;
    svec_late_reported = 1'b0;
    first_out_cycle = -1;
    last_out_cycle = -1;
    out_beats_total = 0;
    first_out_ns = 0.0;
    last_out_ns = 0.0;
    mismatches = 0;
  end

  // Judge a frame that may match either of two expected outputs
  function automatic void close_alt_frame(string stream, int job, bit bad_main, bit bad_alt);
    if (job_alt[job] < 0)
      return;
    if (bad_main && bad_alt)
      fail($sformatf("%s of %s matches neither %s nor %s", stream, job_text(job),
                     cases[job_slot[job]].name, cases[job_alt[job]].name));
    else if (bad_main)
      $display("[tb] %s of %s matches %s", stream, job_text(job), cases[job_alt[job]].name);
    if (stream == "s_out")
      job_took_alt[job] = bad_main && !bad_alt;
  endfunction

  always @(posedge clk) begin : out_check
    int job;
    int pos;
    int block;
    logic [39:0] expected;
    logic [39:0] other;

    if (!rst_n) begin
      out_job <= restart_job;
      out_pos <= 0;
      out_bad_main <= 1'b0;
      out_bad_alt <= 1'b0;
    end else if (s_out_valid && s_out_ready) begin
      job = out_job;
      pos = out_pos;
      out_beats_total <= out_beats_total + 1;
      if (first_out_cycle < 0) begin
        first_out_cycle <= cycle;
        first_out_ns <= $realtime;
      end
      last_out_cycle <= cycle;
      last_out_ns <= $realtime;
      if (job >= num_jobs) begin
        fail($sformatf("s_out beat %010h after the last expected frame", s_out_data));
      end else begin
        block = pos / 24;
        if (job == 0 && pos % 24 == 0 && block < MAX_BLOCKS)
          block_start[block] <= cycle;
        expected = out_beat(job_slot[job], job_frame[job], pos);
        if (job_alt[job] < 0) begin
          if (s_out_data !== expected) begin
            mismatches++;
            fail($sformatf("s_out %s block %0d beat %0d: got %010h, expected %010h", job_text(job),
                           block, pos % 24, s_out_data, expected));
          end else if (pos >= bsrc_per_frame(job_slot[job]) - 24) begin
            job_tail_match[job]++;
          end
        end else begin
          other = out_beat(job_alt[job], job_frame[job], pos);
          if (s_out_data !== expected)
            out_bad_main <= 1'b1;
          if (s_out_data !== other)
            out_bad_alt <= 1'b1;
        end
        pos++;
        if (pos == bsrc_per_frame(job_slot[job])) begin
          close_alt_frame("s_out", job, out_bad_main || s_out_data !== expected,
                          out_bad_alt || s_out_data !== other);
          $display("[tb] s_out of %s complete at cycle %0d", job_text(job), cycle);
          out_bad_main <= 1'b0;
          out_bad_alt <= 1'b0;
          pos = 0;
          job++;
        end
        out_job <= job;
        out_pos <= pos;
      end
    end
  end

  always @(posedge clk) begin : svec_check
    int job;
    int pos;
    logic [31:0] expected;
    logic [31:0] other;

    if (!rst_n) begin
      svec_job <= restart_job;
      svec_pos <= 0;
      svec_bad_main <= 1'b0;
      svec_bad_alt <= 1'b0;
    end else if (s_vec_valid && s_vec_ready) begin
      job = svec_job;
      pos = svec_pos;
      if (job >= num_jobs) begin
        fail($sformatf("s_vec beat %08h after the last expected frame", s_vec_data));
      end else begin
        expected = svec_beat(job_slot[job], job_frame[job], pos);
        if (job_alt[job] < 0) begin
          if (s_vec_data !== expected) begin
            mismatches++;
            fail($sformatf("s_vec %s block %0d: got %08h, expected %08h", job_text(job), pos,
                           s_vec_data, expected));
          end
        end else begin
          other = svec_beat(job_alt[job], job_frame[job], pos);
          if (s_vec_data !== expected)
            svec_bad_main <= 1'b1;
          if (s_vec_data !== other)
            svec_bad_alt <= 1'b1;
        end
        pos++;
        if (pos == vec_per_frame(job_slot[job])) begin
          close_alt_frame("s_vec", job, svec_bad_main || s_vec_data !== expected,
                          svec_bad_alt || s_vec_data !== other);
          svec_bad_main <= 1'b0;
          svec_bad_alt <= 1'b0;
          pos = 0;
          job++;
        end
        svec_job <= job;
        svec_pos <= pos;
      end
    end
  end

  // Check the vector comes no later than its block's first sample beat
  always @(posedge clk) begin : svec_order_check
    int block;
    bit on_time;

    if (rst_n && s_out_valid && out_job < num_jobs && out_pos % 24 == 0) begin
      block = out_pos / 24;
      on_time = svec_job > out_job || (svec_job == out_job && svec_pos > block)
                || (svec_job == out_job && svec_pos == block && s_vec_valid);
      if (!on_time && !svec_late_reported) begin
        fail($sformatf("first s_out beat of %s block %0d offered before its s_vec beat",
                       job_text(out_job), block));
        svec_late_reported <= 1'b1;
      end
    end
  end

  // Check the lead of s_vec over s_out
  // A vector counts from the first cycle it is offered and a block from its
  // first beat taken, because the interface bounds the vectors offered, not
  // only those taken.
  localparam int SVEC_LEAD_MAX = 3;

  int svec_lead_max;
  int svec_taken_lead_max;
  int svec_lead_now;
  bit svec_lead_reported;

  initial begin
    svec_lead_max = 0;
    svec_taken_lead_max = 0;
    svec_lead_now = 0;
    svec_lead_reported = 1'b0;
  end

  always @(posedge clk) begin : svec_lead_check
    int started;
    int offered;
    int taken;

    if (rst_n && svec_job <= num_jobs && out_job <= num_jobs) begin
      started = job_block_base[out_job] + (out_pos + 23) / 24 + int'(s_out_valid && s_out_ready && out_pos % 24 == 0);
      offered = job_block_base[svec_job] + svec_pos + int'(s_vec_valid);
      taken = job_block_base[svec_job] + svec_pos + int'(s_vec_valid && s_vec_ready);
      svec_lead_now <= offered - started;
      if (offered - started > svec_lead_max)
        svec_lead_max <= offered - started;
      if (taken - started > svec_taken_lead_max)
        svec_taken_lead_max <= taken - started;
      if (offered - started > SVEC_LEAD_MAX && !svec_lead_reported) begin
        fail($sformatf("s_vec offers vector %0d of the run with %0d blocks started on s_out, a lead of %0d",
                       offered - 1, started, offered - started));
        svec_lead_reported <= 1'b1;
      end
    end else begin
      svec_lead_now <= 0;
    end
  end

  // Check outputs hold valid and data until taken
  logic out_held;
  logic [39:0] out_held_data;
  logic svec_held;
  logic [31:0] svec_held_data;
  logic ring_out_held;
  logic [31:0] ring_out_held_data;

  initial begin
    out_held = 1'b0;
    out_held_data = '0;
    svec_held = 1'b0;
    svec_held_data = '0;
    ring_out_held = 1'b0;
    ring_out_held_data = '0;
  end

  always @(posedge clk) begin : south_hold_check
    if (rst_n && out_held && (!s_out_valid || s_out_data !== out_held_data))
      fail("s_out dropped or changed a beat that was not taken");
    if (rst_n && svec_held && (!s_vec_valid || s_vec_data !== svec_held_data))
      fail("s_vec dropped or changed a beat that was not taken");
    out_held <= rst_n && s_out_valid && !s_out_ready;
    out_held_data <= s_out_data;
    svec_held <= rst_n && s_vec_valid && !s_vec_ready;
    svec_held_data <= s_vec_data;
  end

  // The refinement streams may run into the next frame only as far as the
  // two-entry skid buffers at the ports, until every n_bsrc beat of the
  // frame before has been taken.
  localparam int SKID_DEPTH = 2;

  int early_vec;
  int early_rsrc;

  initial begin
    early_vec = 0;
    early_rsrc = 0;
  end

  always @(posedge clk) begin : boundary_check
    if (rst_n && n_vec_valid && n_vec_ready && vec_job > bsrc_job) begin
      early_vec <= early_vec + 1;
      if (vec_pos >= SKID_DEPTH || vec_job > bsrc_job + 1)
        fail($sformatf("n_vec beat %0d of %s taken before the frame ahead had all its n_bsrc beats", vec_pos,
                       job_text(vec_job)));
    end
    if (rst_n && n_rsrc_valid && n_rsrc_ready && rsrc_job > bsrc_job) begin
      early_rsrc <= early_rsrc + 1;
      if (rsrc_pos >= SKID_DEPTH || rsrc_job > bsrc_job + 1)
        fail($sformatf("n_rsrc beat %0d of %s taken before the frame ahead had all its n_bsrc beats", rsrc_pos,
                       job_text(rsrc_job)));
    end
  end

  // Check the lead of the refinement streams over n_bsrc
  // With the next n_bsrc beat in block j, n_vec may be taken up to block
  // j + BW + 9 and n_rsrc up to the second beat of block j + BW + 10, which
  // waits in the port's skid buffer.
  localparam int LEAD_VEC_MAX = 9;
  localparam int LEAD_RSRC_MAX = 10;
  localparam int LEAD_RSRC_MAX_BEATS = 2;

  int lead_vec_max;
  int lead_rsrc_max;
  int refine_quiet;

  initial begin
    lead_vec_max = -1000;
    lead_rsrc_max = -1000;
    refine_quiet = 0;
  end

  always @(posedge clk) begin : lead_check
    int bsrc_block;
    int bw;
    int lead;

    if ((n_vec_valid && n_vec_ready) || (n_rsrc_valid && n_rsrc_ready))
      refine_quiet <= 0;
    else
      refine_quiet <= refine_quiet + 1;
    if (rst_n && bsrc_job < num_jobs) begin
      bsrc_block = job_block_base[bsrc_job] + bsrc_pos / 24;
      bw = cases[job_slot[bsrc_job]].bw;
      if (n_vec_valid && n_vec_ready && vec_job < num_jobs) begin
        lead = job_block_base[vec_job] + vec_pos - bsrc_block - bw;
        if (lead > lead_vec_max)
          lead_vec_max <= lead;
        if (lead > LEAD_VEC_MAX)
          fail($sformatf("n_vec beat of block %0d taken with n_bsrc at block %0d, a lead of one row and %0d blocks",
                         vec_pos, bsrc_pos / 24, lead));
      end
      if (n_rsrc_valid && n_rsrc_ready && rsrc_job < num_jobs) begin
        lead = job_block_base[rsrc_job] + rsrc_pos / 16 - bsrc_block - bw;
        if (lead > lead_rsrc_max)
          lead_rsrc_max <= lead;
        if (lead > LEAD_RSRC_MAX || (lead == LEAD_RSRC_MAX && rsrc_pos % 16 >= LEAD_RSRC_MAX_BEATS))
          fail($sformatf("n_rsrc beat %0d taken with n_bsrc at block %0d, a lead of one row and %0d blocks",
                         rsrc_pos, bsrc_pos / 24, lead));
      end
    end
  end

  // Check the window keeps every column that blending may still read
  localparam int WINDOW_COLS = 24;

  // Word column u of a strip goes into the place of column u - 24, which block
  // c may read from floor((8c + 4) / 6) on. A block reads its last row only
  // after both source beats of that row are held, so column u may enter the
  // window only once every n_bsrc beat of the strip's blocks up to the last
  // such c has been taken. The port runs up to two beats ahead of the window
  // because of its skid buffer.
  always @(posedge clk) begin : window_check
    int bw;
    int column;
    int last;
    int first_beat;
    int needed;
    int taken;

    column = (15 * ref_col + ref_pos - SKID_DEPTH) / 15;
    if (rst_n && w_ref_valid && w_ref_ready && ref_job < num_jobs && ref_strip >= 0 && column >= WINDOW_COLS) begin
      bw = cases[job_slot[ref_job]].bw;
      last = -1;
      for (int c = 0; c < bw; c++)
        if ((8 * c + 4) / 6 <= column - WINDOW_COLS)
          last = c;
      if (last >= 0) begin
        first_beat = 24 * (job_block_base[ref_job] + ref_strip * bw);
        needed = first_beat + 24 * (last + 1);
        taken = 24 * job_block_base[bsrc_job] + bsrc_pos + int'(n_bsrc_valid && n_bsrc_ready);
        if (taken < needed)
          fail($sformatf("w_ref strip %0d column %0d beat %0d taken with %0d of the %0d n_bsrc beats that blocks 0 to %0d of row %0d need",
                         ref_strip, ref_col, ref_pos, taken - first_beat, needed - first_beat, last, ref_strip));
      end
    end
  end

  // Reset windows
  // A beat taken before the port registers clear is in flight and may be
  // dropped. From the fourth edge that samples a reset low, every ready and
  // output valid of that domain must be 0. After rst_n rises the core keeps
  // its four input readies at 0 until they return together, within T of the
  // later of the two resets rising, and it can offer no output before then
  // because the reset dropped every block. The ring ports stay quiet until
  // three edges after ring_rst_n rises. At power-up the window opens later
  // because the synchronizers start from an unknown state.
  localparam int CROSSING_CYCLES = 24;

  int core_low;
  int core_release;
  bit core_prev;
  bit core_waiting;
  bit core_late_reported;
  realtime core_fall_ns;
  realtime core_rise_ns;
  realtime ring_rise_ns;
  real core_return_min_ns;
  real core_return_max_ns;
  int ring_low;
  int ring_release;
  bit ring_prev;
  int quiet_reports;

  initial begin
    core_return_min_ns = 1.0e9;
    core_return_max_ns = 0.0;
    core_low = 0;
    core_release = 0;
    core_prev = 1'b0;
    core_waiting = 1'b0;
    core_late_reported = 1'b0;
    core_fall_ns = 0.0;
    core_rise_ns = 0.0;
    ring_rise_ns = -1.0;
    ring_low = 0;
    ring_release = 0;
    ring_prev = 1'b0;
    quiet_reports = 0;
  end

  int ring_cycle;

  initial
    ring_cycle = 0;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Note when the reset pins change
  always @(negedge rst_n)
    core_fall_ns = $realtime;

  always @(posedge rst_n)
    core_rise_ns = $realtime;

  always @(posedge ring_rst_n)
    ring_rise_ns = $realtime;

  always @(posedge clk) begin : core_quiet_check
    int low;
    int release_edges;
    int readies;
    bit waiting;
    bit late_reported;
    real start_ns;
    real crossing_ns;
    string busy;
    string active;

    readies = int'(n_vec_ready) + int'(n_rsrc_ready) + int'(n_bsrc_ready) + int'(w_ref_ready);
    busy = "";
    if (n_vec_ready)
      busy = {busy, " n_vec_ready"};
    if (n_rsrc_ready)
      busy = {busy, " n_rsrc_ready"};
    if (n_bsrc_ready)
      busy = {busy, " n_bsrc_ready"};
    if (w_ref_ready)
      busy = {busy, " w_ref_ready"};
    if (!rst_n) begin
      low = core_prev ? 1 : core_low + 1;
      release_edges = 0;
      waiting = core_waiting || low >= (cycle < 8 ? 6 : 4);
      late_reported = 1'b0;
    end else begin
      low = core_low;
      release_edges = core_release < 1000 ? core_release + 1 : core_release;
      waiting = core_waiting;
      late_reported = core_late_reported;
    end

    // Check the ports stay quiet until the readies return
    active = "";
    if (!rst_n)
      active = busy;
    if (s_out_valid)
      active = {active, " s_out_valid"};
    if (s_vec_valid)
      active = {active, " s_vec_valid"};
    if (waiting && active != "" && quiet_reports < 4) begin
      fail($sformatf("core port active in reset or before the input readies returned:%s (rst_n low %0d edges, high %0d edges)",
                     active, low, release_edges));
      quiet_reports++;
    end

    // Check the input readies return on one edge, within T
    start_ns = core_rise_ns;
    if (ring_rise_ns > core_fall_ns && ring_rise_ns > start_ns)
      start_ns = ring_rise_ns;
    crossing_ns = CROSSING_CYCLES * (period_ns > 10.0 ? period_ns : 10.0);
    if (waiting && rst_n && ring_rst_n && !late_reported) begin
      if ($realtime - start_ns > crossing_ns) begin
        fail($sformatf("input readies still 0 %0.1f ns after the end of the core reset, beyond T of %0.1f ns",
                       $realtime - start_ns, crossing_ns));
        late_reported = 1'b1;
      end
    end
    if (waiting && rst_n && readies > 0) begin
      if (readies < 4 && quiet_reports < 4) begin
        fail($sformatf("only%s of the four input readies returned on the first edge after the core reset", busy));
        quiet_reports++;
      end
      if ($realtime - start_ns < core_return_min_ns)
        core_return_min_ns <= $realtime - start_ns;
      if ($realtime - start_ns > core_return_max_ns)
        core_return_max_ns <= $realtime - start_ns;
      waiting = 1'b0;
    end

    core_low <= low;
    core_release <= release_edges;
    core_prev <= rst_n;
    core_waiting <= waiting;
    core_late_reported <= late_reported;
  end

  always @(posedge ring_clk) begin : ring_quiet_check
    int low;
    int release_edges;
    bit quiet;

    if (!ring_rst_n) begin
      low = ring_prev ? 1 : ring_low + 1;
      release_edges = 0;
      quiet = low >= (ring_cycle < 6 ? 5 : 4);
    end else begin
      low = ring_low;
      release_edges = ring_release < 1000 ? ring_release + 1 : ring_release;
      quiet = low >= 4 && release_edges <= 3;
    end
    if (quiet && (e_ring_in_ready || e_ring_out_valid) && quiet_reports < 4) begin
      fail("ring port active while the ring logic is in reset");
      quiet_reports++;
    end
    ring_low <= low;
    ring_release <= release_edges;
    ring_prev <= ring_rst_n;
  end

  // Watchdog
  int idle_cycles;

  initial
    idle_cycles = 0;

  always @(posedge clk) begin
    if ((s_out_valid && s_out_ready) || (w_ref_valid && w_ref_ready) || (n_bsrc_valid && n_bsrc_ready)
        || (n_rsrc_valid && n_rsrc_ready) || out_job >= num_jobs)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (idle_cycles > WATCHDOG_IDLE)
      fatal($sformatf("watchdog: no transfer for %0d cycles, s_out at %s beat %0d, w_ref at strip %0d column %0d",
                      WATCHDOG_IDLE, job_text(out_job), out_pos, ref_strip, ref_col));
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // Stop a vec_lead run as soon as no stream moves with the encoder ready
  int lead_idle;

  initial
    lead_idle = 0;

  function automatic string lead_hang_text();
    int block;
    int waited;
    int bw;
    int started;
    int taken;
    string text;

    block = out_pos / 24;
    bw = cases[job_slot[out_job]].bw;
    waited = -1;
    if (out_pos % 24 == 0 && lead_offered <= job_block_base[out_job] + block)
      waited = block;
    else if (!lead_gate_open)
      waited = block + LEAD_AHEAD;
    started = job_block_base[out_job] + (out_pos + 23) / 24;
    taken = job_block_base[svec_job] + svec_pos;
    text = $sformatf("vec_lead: no stream moved for %0d cycles with the encoder ready. s_out is at block %0d beat %0d of %s with s_out_valid %0d",
                     LEAD_WATCHDOG, block, out_pos % 24, job_text(out_job), s_out_valid);
    if (waited >= 0)
      text = {text, $sformatf(" and waits for the vector of block %0d (row %0d, column %0d), which was never offered", waited,
                              waited / bw, waited % bw)};
    if (lead_offered == 0)
      text = {text, ". No vector offered"};
    else
      text = {text, $sformatf(". Vectors 0 to %0d of the run offered", lead_offered - 1)};
    return {text, $sformatf(" and %0d taken, %0d blocks started on s_out, %0d s_out beats taken", taken, started,
                            out_beats_total)};
  endfunction

  always @(posedge clk) begin : lead_watchdog
    bit moved;

    moved = (n_vec_valid && n_vec_ready) || (n_rsrc_valid && n_rsrc_ready) || (n_bsrc_valid && n_bsrc_ready)
            || (w_ref_valid && w_ref_ready) || (s_out_valid && s_out_ready) || (s_vec_valid && s_vec_ready);
    if (!lead_encoder_on || !rst_n || moved || encoder_stall > 0 || out_job >= num_jobs)
      lead_idle <= 0;
    else
      lead_idle <= lead_idle + 1;
    if (lead_idle == LEAD_WATCHDOG)
      fatal(lead_hang_text());
  end

  // Ring agent standing in for the rest of the ring
  typedef struct {
    bit forward;
    logic [31:0] header;
    logic [31:0] data;
  } ring_expect_t;

  logic [31:0] ring_tx_q [$];
  ring_expect_t ring_expect_q [$];
  logic [31:0] ring_response [int];
  int ring_tag;
  int ring_pushed;
  int ring_sent;
  bit ring_have_header;
  logic [31:0] ring_header;

  initial begin
    e_ring_in_valid = 1'b0;
    e_ring_in_data = '0;
    e_ring_out_ready = 1'b1;
    ring_tag = 1;
    ring_pushed = 0;
    ring_sent = 0;
    ring_have_header = 1'b0;
    ring_header = '0;
  end

  always @(posedge ring_clk) begin : ring_sender
    bit send;

    if (e_ring_in_valid && e_ring_in_ready)
      ring_sent <= ring_sent + 1;
    if (!e_ring_in_valid || e_ring_in_ready) begin
      send = ring_tx_q.size() > 0;
      e_ring_in_valid <= send;
      if (send)
        e_ring_in_data <= ring_tx_q.pop_front();
    end
  end

  always @(posedge ring_clk) begin : ring_receiver
    ring_expect_t expect_item;

    e_ring_out_ready <= !stalled(S_RING, ring_stall_on);
    if (!ring_rst_n) begin
      ring_have_header <= 1'b0;
    end else if (e_ring_out_valid && e_ring_out_ready) begin
      if (!ring_have_header) begin
        ring_header <= e_ring_out_data;
        ring_have_header <= 1'b1;
      end else begin
        ring_have_header <= 1'b0;
        if (ring_expect_q.size() == 0) begin
          fail($sformatf("ring: unexpected transaction %08h %08h", ring_header, e_ring_out_data));
        end else begin
          expect_item = ring_expect_q.pop_front();
          if (expect_item.forward) begin
            if (ring_header !== expect_item.header || e_ring_out_data !== expect_item.data)
              fail($sformatf("ring: forwarded %08h %08h, expected %08h %08h in this place", ring_header,
                             e_ring_out_data, expect_item.header, expect_item.data));
          end else begin
            if (ring_header !== expect_item.header)
              fail($sformatf("ring: response header %08h, expected %08h", ring_header, expect_item.header));
            ring_response[int'(expect_item.header[15:0])] = e_ring_out_data;
          end
        end
      end
    end
  end

  always @(posedge ring_clk) begin : ring_hold_check
    if (ring_rst_n && ring_out_held && (!e_ring_out_valid || e_ring_out_data !== ring_out_held_data))
      fail("e_ring_out dropped or changed a beat that was not taken");
    ring_out_held <= ring_rst_n && e_ring_out_valid && !e_ring_out_ready;
    ring_out_held_data <= e_ring_out_data;
  end

  // Queue a transaction and what should come back
  task automatic ring_post(input logic [1:0] kind, input logic [5:0] node, input logic [7:0] address,
                           input logic [31:0] data, output int tag);
    logic [31:0] header;
    ring_expect_t expect_item;

    tag = ring_tag % 65536;
    ring_tag++;
    header = {kind, node, address, tag[15:0]};
    expect_item.forward = !(node == 6'(NODE_ID) && (kind == 2'd1 || kind == 2'd2));
    expect_item.header = expect_item.forward ? header : {2'd3, node, address, tag[15:0]};
    expect_item.data = data;
    ring_expect_q.push_back(expect_item);
    ring_tx_q.push_back(header);
    ring_tx_q.push_back(data);
    ring_pushed += 2;
  endtask

  task automatic ring_wait(input int tag, output logic [31:0] value);
    int waited;

    waited = 0;
    while (!ring_response.exists(tag)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400)
        fatal($sformatf("ring: no response to tag %0d", tag));
    end
    value = ring_response[tag];
    ring_response.delete(tag);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    int tag;

    ring_post(2'd2, 6'(NODE_ID), address, 32'h0, tag);
    ring_wait(tag, value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int tag;

    ring_post(2'd1, 6'(NODE_ID), address, data, tag);
    ring_wait(tag, value);
  endtask

  // Read a register and compare its defined fields
  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;

    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("ring: register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // Write a register and compare the response with the value it should hold
  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                              input logic [31:0] mask);
    logic [31:0] value;

    ring_write(address, data, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("ring: write %08h to %02h returns %08h, expected %08h", data, address, value, expected));
  endtask

  task automatic ring_idle();
    while (ring_tx_q.size() > 0 || ring_expect_q.size() > 0 || e_ring_in_valid)
      @(posedge ring_clk);
  endtask

  // Program one case
  task automatic program_case(int slot);
    expect_write(REG_FRAME_SIZE, {6'd0, 10'(cases[slot].bh), 5'd0, 11'(cases[slot].bw)},
                 {6'd0, 10'(cases[slot].bh), 5'd0, 11'(cases[slot].bw)}, FRAME_SIZE_MASK);
    expect_write(REG_NOISE, cases[slot].noise, cases[slot].noise, NOISE_MASK);
    expect_write(REG_WEIGHTS, cases[slot].weights, cases[slot].weights, WEIGHTS_MASK);
    expect_write(REG_CTRL, cases[slot].ctrl, cases[slot].ctrl, CTRL_MASK);
  endtask

  function automatic bit uses_reset_values(int slot);
    return cases[slot].ctrl == CTRL_RESET && cases[slot].noise == NOISE_RESET
           && cases[slot].weights == WEIGHTS_RESET && cases[slot].bw == 2 && cases[slot].bh == 2;
  endfunction

  // Resets at their minimum length, asserted between clock edges
  // A configuration transfer ends about 46 clk cycles after the write's data
  // beat, and a status transfer starts about 16 clk cycles before a frame's
  // last s_out beat and takes about 49. The sweeps start at the write's data
  // beat and at the first beat of the frame's last block.
  localparam int CFG_SWEEP = 64;
  localparam int STATUS_SWEEP = 80;

  task automatic core_reset(int target_job);
    @(posedge clk);
    #(period_ns * 0.3);
    restart_job = target_job;
    rst_n = 1'b0;
    #(period_ns * 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    #2.7;
    ring_rst_n = 1'b0;
    #40.0;
    ring_rst_n = 1'b1;
  endtask

  // Assert ring_rst_n between two clk edges, k clk cycles on
  task automatic ring_reset_after(int k);
    repeat (k) @(posedge clk);
    #(period_ns * 0.3);
    ring_rst_n = 1'b0;
    #40.0;
    ring_rst_n = 1'b1;
  endtask

  // Forget ring transactions that a ring reset may have dropped
  task automatic ring_forget();
    ring_expect_q.delete();
    ring_response.delete();
  endtask

  task automatic both_resets(int target_job);
    @(posedge clk);
    #(period_ns * 0.3);
    restart_job = target_job;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(period_ns * 4.0);
    rst_n = 1'b1;
    #(40.0 - period_ns * 4.0);
    ring_rst_n = 1'b1;
  endtask

  // Bring up the ring and program it while the core is held in reset
  task automatic bring_up(int slot, bit read_reset_values = 1'b0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    if (read_reset_values) begin
      expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
      expect_read(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF);
      expect_read(REG_NOISE, NOISE_RESET, 32'hFFFF_FFFF);
      expect_read(REG_WEIGHTS, WEIGHTS_RESET, 32'hFFFF_FFFF);
      $display("[tb] registers read at their reset values after the power-up ring reset");
    end
    program_case(slot);
    $display("[tb] %s programmed over the ring", cases[slot].name);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic wait_jobs(int count);
    while (out_job < count || svec_job < count)
      @(posedge clk);
  endtask

  task automatic wait_out_beat(int job, int beat);
    while (out_job < job || (out_job == job && out_pos < beat))
      @(posedge clk);
  endtask

  task automatic load(int slot, string name);
    string message;

    message = load_case(slot, name);
    if (message != "")
      fatal(message);
    $display("[tb] case %s: %0d x %0d blocks, %0d frames, NOISE %0h, WEIGHTS %08h, CTRL %0h", name,
             cases[slot].bw, cases[slot].bh, cases[slot].frames, cases[slot].noise, cases[slot].weights,
             cases[slot].ctrl);
  endtask

  // Check the expected output of a case against the CTRL of each frame
  // A frame with FILTER_EN at 0 must equal its source, and a frame with
  // CHROMA_BYPASS set must carry the source Cb and Cr.
  task automatic check_ctrl_outputs(int slot);
    logic [31:0] ctrl_value;
    int wrong;

    for (int f = 0; f < cases[slot].frames; f++) begin
      ctrl_value = frame_ctrl(slot, f);
      wrong = 0;
      for (int b = 0; b < bsrc_per_frame(slot); b++)
        if ((!ctrl_value[0] || (ctrl_value[1] && b % 24 >= 16)) && out_beat(slot, f, b) !== bsrc_beat(slot, f, b))
          wrong++;
      if (wrong > 0)
        fatal($sformatf("frame %0d of %s has %0d expected s_out beats that are not the source its CTRL %0h asks for",
                        f, cases[slot].name, wrong, ctrl_value));
    end
  endtask

  // Check and clear STATUS after a clean run
  task automatic check_status(int slot, int frames);
    logic [31:0] value;

    repeat (30) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    $display("[tb] STATUS %08h", value);
    if (value[0] !== has_clamped_vector(slot))
      fail($sformatf("STATUS.VEC_CLAMPED is %0d, the case %s clamped vectors", value[0],
                     has_clamped_vector(slot) ? "has" : "has no"));
    if (value[1] !== 1'b0)
      fail("STATUS.SIZE_ERR set for a legal frame size");
    expect_write(REG_STATUS, STATUS_MASK, 32'h0, STATUS_MASK);
    expect_read(REG_FRAMES, frames, FRAMES_MASK);
  endtask

  // Runs
  task automatic run_case(string name);
    load(0, name);
    for (int f = 0; f < cases[0].frames; f++)
      void'(add_job(0, f));
    bring_up(0);
    wait_jobs(num_jobs);
  endtask

  task automatic test_workload();
    real msps;
    longint window;

    run_case("workload");
    window = last_out_cycle - first_out_cycle + 1;
    msps = 4.0 * real'(out_beats_total) / (real'(window) * period_ns) * 1000.0;
    $display("[tb] %0d s_out beats in %0d cycles of output window", out_beats_total, window);
    check_status(0, num_jobs);
    $display("FIGURE output_msps %0.1f", msps);
    $display("FIGURE output_start_ns %0.1f", first_out_ns);
    $display("FIGURE output_end_ns %0.1f", last_out_ns);
  endtask

  task automatic test_unrelated();
    longint total;
    int count;
    int bw;

    run_case("unrelated");
    bw = cases[0].bw;
    total = 0;
    count = 0;
    for (int b = 0; b < vec_per_frame(0); b++) begin
      if (b % bw != 0) begin
        total += block_start[b] - block_start[b - 1];
        count++;
      end
    end
    $display("[tb] whole frame: %0d cycles of output window for %0d blocks", last_out_cycle - first_out_cycle + 1,
             vec_per_frame(0));
    check_status(0, num_jobs);
    $display("FIGURE cycles_per_block %0.1f", real'(total) / real'(count));
  endtask

  task automatic test_plain(string name);
    run_case(name);
    check_status(0, num_jobs);
  endtask

  task automatic test_edges();
    logic [31:0] value;

    run_case("edges");
    repeat (30) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    $display("[tb] STATUS %08h after the edges case", value);
    if (value[0] !== 1'b1)
      fail("STATUS.VEC_CLAMPED not set after vectors beyond the range");
    expect_write(REG_STATUS, VEC_CLAMPED, value & ~VEC_CLAMPED, VEC_CLAMPED);
    expect_read(REG_STATUS, 32'h0, VEC_CLAMPED);
    expect_read(REG_FRAMES, num_jobs, FRAMES_MASK);
  endtask

  // Run the small case once for each seed from +seed on
  task automatic test_stalls();
    int seeds;

    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 1;
    stall_on = 1'b1;
    for (int s = seed; s < seed + seeds; s++) begin
      // restart every stall generator from the seed
      foreach (rng_state[i]) begin
        rng_state[i] = (32'h9E37_79B9 * (i + 1)) ^ (32'h85EB_CA6B * (s + 1));
        stall_left[i] = 0;
      end
      $display("[tb] random stalls, seed %0d", s);
      if (s == seed) begin
        test_plain("small");
      end else begin
        for (int f = 0; f < cases[0].frames; f++)
          void'(add_job(0, f));
        wait_jobs(num_jobs);
        check_status(0, num_jobs);
      end
    end
  endtask

  task automatic test_pairing();
    int job;
    int hold_block;

    pairing_on = 1'b1;
    $display("[tb] encoder pairs s_vec with the first s_out beat, search block at the minimum lead");
    test_plain("small");
    $display("[tb] lead at the minimum: n_vec one row and %0d blocks, n_rsrc one row and %0d blocks", lead_vec_max,
             lead_rsrc_max);

    // Let the search block run ahead with n_bsrc or s_out held at one block of
    // row 0, until refinement stops taking beats
    load(1, "fracpos");
    program_case(1);
    free_search = 1'b1;
    for (int i = 0; i < 10; i++) begin
      job = add_job(1, 0);
      if (i == 0)
        core_reset(job);
      hold_block = i < 7 ? i : i - 4;
      if (i < 7)
        bsrc_hold_at = 24 * (job_block_base[job] + hold_block);
      else
        out_hold_at = 24 * (job_block_base[job] + hold_block);
      while (!(refine_quiet > 400 && (bsrc_job > job || bsrc_pos >= 24 * hold_block)))
        @(posedge clk);
      $display("[tb] %s held at block (0, %0d): lead so far n_vec one row and %0d blocks, n_rsrc one row and %0d blocks",
               i < 7 ? "n_bsrc" : "s_out", hold_block, lead_vec_max, lead_rsrc_max);
      bsrc_hold_at = -1;
      out_hold_at = -1;
      wait_jobs(num_jobs);
    end
    if (lead_vec_max != LEAD_VEC_MAX || lead_rsrc_max != LEAD_RSRC_MAX)
      fail($sformatf("the search block never reached the maximum lead: n_vec one row and %0d blocks, n_rsrc one row and %0d",
                     lead_vec_max, lead_rsrc_max));
  endtask

  // Park s_out and s_vec around a block's first beat and reset the core there
  localparam int PARK_BEAT = 22;
  localparam int PARK_CYCLES = 400;
  localparam int HELD_SWEEP = 24;
  localparam int RELEASE_SWEEP = 16;

  task automatic test_park();
    int job;
    int held;
    int released;

    load(0, "small");
    if (cases[0].bw * cases[0].bh < SVEC_LEAD_MAX + 1)
      fatal("the small case must have a block for every vector of the largest lead");

    // Park s_out with the last two beats of block 0 in the port register. The
    // output FIFO then fills with block 1 while s_vec runs on.
    job = add_job(0, 0);
    out_hold_at = 24 * job_block_base[job] + PARK_BEAT;
    bring_up(0);
    wait_out_beat(job, PARK_BEAT);
    repeat (PARK_CYCLES) @(posedge clk);
    $display("[tb] s_out parked at beat %0d of block 0 for %0d cycles, s_vec %0d vectors ahead", PARK_BEAT,
             PARK_CYCLES, svec_lead_now);
    out_hold_at = -1;
    wait_jobs(num_jobs);

    // park again and reset the core while s_vec is ahead
    job = add_job(0, 0);
    out_hold_at = 24 * job_block_base[job] + PARK_BEAT;
    wait_out_beat(job, PARK_BEAT);
    repeat (PARK_CYCLES) @(posedge clk);
    $display("[tb] rst_n with s_out parked and s_vec %0d vectors ahead", svec_lead_now);
    out_hold_at = -1;
    job = add_job(0, 0);
    core_reset(job);
    wait_jobs(num_jobs);
    if (svec_lead_max < SVEC_LEAD_MAX)
      fail($sformatf("s_vec never ran %0d vectors ahead of s_out with s_out parked, only %0d", SVEC_LEAD_MAX,
                     svec_lead_max));

    // Hold s_vec_ready low from the start of a frame, so that s_vec keeps the
    // vector of block 0 and the first beat of block 1 waits in the block, and
    // reset the core on each cycle from beat 20. Every restarted frame runs to
    // its end with s_vec_ready high.
    held = 0;
    for (int k = 0; k < HELD_SWEEP; k++) begin
      svec_hold = 1'b1;
      job = add_job(0, 0);
      wait_out_beat(job, 20);
      repeat (k) @(posedge clk);
      #(period_ns * 0.1);
      if (out_job == job && out_pos == 24 && !s_out_valid && s_vec_valid)
        held++;
      job = add_job(0, 0);
      core_reset(job);
      svec_hold = 1'b0;
      wait_jobs(num_jobs);
    end
    $display("[tb] %0d rst_n pulses from beat 20 of block 0 done, %0d with the first beat of block 1 held", HELD_SWEEP,
             held);
    if (held == 0)
      fail("no core reset found the first beat of block 1 held");

    // Hold the first beat of block 1 again, raise s_vec_ready, and reset the
    // core on each of the cycles after it rises
    released = 0;
    for (int k = 0; k < RELEASE_SWEEP; k++) begin
      svec_hold = 1'b1;
      job = add_job(0, 0);
      wait_out_beat(job, 24);
      repeat (8) @(posedge clk);
      if (out_job != job || out_pos != 24 || s_out_valid || !s_vec_valid)
        fail($sformatf("s_out at beat %0d of %s with s_out_valid %0d and s_vec_valid %0d, not held at the first beat of block 1",
                       out_pos, job_text(out_job), s_out_valid, s_vec_valid));
      @(posedge clk);
      #(period_ns * 0.3);
      svec_hold = 1'b0;
      repeat (k) @(posedge clk);
      #(period_ns * 0.1);
      if (out_job == job && out_pos > 24)
        released++;
      job = add_job(0, 0);
      core_reset(job);
      wait_jobs(num_jobs);
    end
    $display("[tb] %0d rst_n pulses after s_vec_ready rose done, %0d after the first beat of block 1 left", RELEASE_SWEEP,
             released);
    if (released == 0 || released == RELEASE_SWEEP)
      fail("the core resets did not fall on both sides of the first beat of block 1 leaving");
  endtask

  // Hold s_out against the s_vec lead over three block rows
  task automatic test_vec_lead();
    load(0, "vec_lead");
    if (cases[0].bh < 3)
      fatal("the vec_lead case must have three block rows");

    // restart the encoder's stalls from the seed
    rng_state[S_ENCODER] = (32'h9E37_79B9 * (S_ENCODER + 1)) ^ (32'h85EB_CA6B * (seed + 1));
    lead_encoder_on = 1'b1;
    $display("[tb] encoder takes block k once the vector of block k + %0d is offered, s_vec_ready at 1, seed %0d",
             LEAD_AHEAD, seed);
    for (int f = 0; f < cases[0].frames; f++)
      void'(add_job(0, f));
    bring_up(0);
    wait_jobs(num_jobs);
    check_status(0, num_jobs);
    $display("[tb] %0d long encoder stalls, largest s_vec lead %0d", encoder_long_stalls, svec_lead_max);
    if (svec_lead_max < SVEC_LEAD_MAX)
      fail($sformatf("s_vec never ran %0d vectors ahead of s_out, only %0d", SVEC_LEAD_MAX, svec_lead_max));
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int job;

    load(0, "small");
    for (int f = 0; f < cases[0].frames; f++)
      void'(add_job(0, f));
    bring_up(0);

    // clear CORE_RESET from power-up once it has been reported
    for (int i = 0; i < 20; i++) begin
      ring_read(REG_STATUS, value);
      if (value[2])
        break;
    end
    if (!value[2])
      fail("STATUS.CORE_RESET not set after the power-up reset");
    expect_write(REG_STATUS, CORE_RESET, 32'h0, CORE_RESET);

    // reset the core in the middle of the second frame
    wait_out_beat(1, 40);
    $display("[tb] rst_n alone for 4 cycles at %s beat %0d", job_text(out_job), out_pos);
    core_reset(1);
    $display("[tb] streams offered from the first cycle after the reset");
    repeat (30) @(posedge ring_clk);
    expect_read(REG_STATUS, CORE_RESET, CORE_RESET);
    wait_jobs(num_jobs);
    repeat (30) @(posedge ring_clk);
    expect_read(REG_FRAMES, num_jobs - 1, FRAMES_MASK);

    // Pulse rst_n while blending of row 0 and the fill of strip 0 share the
    // window banks, so that pulses find fill beats parked and refinement rows
    // half read. Each pulse restarts the frame.
    load(1, "fracpos");
    program_case(1);
    job = add_job(1, 0);
    core_reset(job);
    for (int k = 0; k < 24; k++) begin
      wait_out_beat(job, 1);
      repeat (23 * k) @(posedge clk);
      core_reset(job);
    end
    $display("[tb] 24 rst_n pulses of 4 cycles during blending of row 0 done");
    wait_jobs(num_jobs);
  endtask

  task automatic test_ring_reset();
    localparam logic [31:0] SWEEP_CTRL [2] = '{32'h0, FILTER_EN | CHROMA_BYPASS};
    int tag;
    int target;
    int job;

    load(0, "reconfig");
    load(1, "small");
    if (!uses_reset_values(1))
      fatal("the small case must use the reset values of every register");
    void'(add_job(0, 0));
    void'(add_job(1, 0));
    bring_up(0);
    wait_out_beat(0, 40);
    $display("[tb] ring_rst_n alone for 4 ring_clk cycles at %s beat %0d", job_text(out_job), out_pos);
    ring_reset();

    // read every register from the first cycle after the reset
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF);
    expect_read(REG_NOISE, NOISE_RESET, 32'hFFFF_FFFF);
    expect_read(REG_WEIGHTS, WEIGHTS_RESET, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0, CORE_RESET | SIZE_ERR);
    $display("[tb] registers read back at their reset values");
    wait_jobs(num_jobs);

    // Sweep ring_rst_n across the transfer of a CTRL write, of 0 and then of
    // CHROMA_BYPASS with FILTER_EN. Whatever the offset, the core must end
    // with the reset values, so the frame after the one already started runs
    // the small case with luma and chroma filtered.
    foreach (SWEEP_CTRL[i]) begin
      for (int k = 0; k < CFG_SWEEP; k++) begin
        ring_post(2'd1, 6'(NODE_ID), REG_CTRL, SWEEP_CTRL[i], tag);
        target = ring_pushed;
        while (ring_sent < target)
          @(posedge ring_clk);
        ring_reset_after(k);
        ring_forget();
        expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
        void'(add_job(1, 0));
        wait_jobs(num_jobs);
        if (k % 16 == 15)
          $display("[tb] ring_rst_n offsets 0 to %0d after the CTRL write of %0h sent done", k, SWEEP_CTRL[i]);
      end
      void'(add_job(1, 0));
      wait_jobs(num_jobs);
    end

    // Sweep ring_rst_n across the status transfer that follows the end of a
    // frame. FRAMES must count every frame again once the next one ends.
    for (int k = 0; k < STATUS_SWEEP; k++) begin
      job = add_job(1, 0);
      wait_out_beat(job, bsrc_per_frame(1) - 24);
      ring_reset_after(k);
      ring_forget();
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
      void'(add_job(1, 0));
      wait_jobs(num_jobs);
      repeat (30) @(posedge ring_clk);
      expect_read(REG_FRAMES, num_jobs, FRAMES_MASK);
      if (k % 16 == 15)
        $display("[tb] ring_rst_n offsets 0 to %0d around the status transfer done", k);
    end

    // Reset the ring while a frame runs with CHROMA_BYPASS set. The core
    // finishes that frame on its own set, so its chroma passes, and the
    // next frame takes the reset values.
    load(2, "reconfig_bypass");
    check_ctrl_outputs(2);
    program_case(2);
    job = add_job(2, 0);
    void'(add_job(1, 0));
    core_reset(job);
    wait_out_beat(job, 40);
    $display("[tb] ring_rst_n alone at %s beat %0d with CHROMA_BYPASS applied", job_text(out_job), out_pos);
    ring_reset();
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF);
    wait_jobs(num_jobs);
    if (job_tail_match[job] != 24 || job_tail_match[job + 1] != 24)
      fail($sformatf("last blocks around the ring reset: %0d and %0d of 24 s_out beats matched the model",
                     job_tail_match[job], job_tail_match[job + 1]));
  endtask

  // Sweep rst_n across one transfer of a CTRL write, alternating between
  // two slots that differ in CTRL alone. The frame after the reset may run on
  // the old or the new set, and when it took the old one the next frame must
  // take the new one. CTRL is read over the ring from the first cycle after
  // each reset, and must hold the value written.
  task automatic core_reset_ctrl_sweep(int first_slot, int second_slot, int offsets);
    int job;
    int tag;
    int target;
    int old_taken;
    int old_slot;
    int new_slot;
    logic [31:0] value;
    logic [31:0] ctrl_value;

    old_taken = 0;
    for (int k = 0; k < offsets; k++) begin
      new_slot = k % 2 == 0 ? first_slot : second_slot;
      old_slot = k % 2 == 0 ? second_slot : first_slot;
      ctrl_value = cases[new_slot].ctrl;
      ring_post(2'd1, 6'(NODE_ID), REG_CTRL, ctrl_value, tag);
      target = ring_pushed;
      while (ring_sent < target)
        @(posedge ring_clk);
      repeat (k) @(posedge clk);
      job = add_job(new_slot, 0, old_slot);
      core_reset(job);
      expect_read(REG_CTRL, ctrl_value, 32'hFFFF_FFFF);
      ring_wait(tag, value);
      if ((value & CTRL_MASK) !== (ctrl_value & CTRL_MASK))
        fail($sformatf("ring: CTRL write returned %08h", value));
      wait_jobs(num_jobs);
      if (job_took_alt[job]) begin
        old_taken++;
        void'(add_job(new_slot, 0));
        wait_jobs(num_jobs);
      end
      if (k % 16 == 15)
        $display("[tb] rst_n offsets 0 to %0d after the CTRL write of %s and %s done, %0d took the old set first", k,
                 cases[first_slot].name, cases[second_slot].name, old_taken);
    end
  endtask

  task automatic test_resets();
    int job;
    int slot;

    load(0, "reconfig");
    load(1, "small");
    if (!uses_reset_values(1))
      fatal("the small case must use the reset values of every register");
    job = add_job(0, 0);
    bring_up(0);

    // reset both domains in mid-traffic
    wait_out_beat(0, 40);
    job = add_job(1, 0);
    $display("[tb] both resets at minimum length at %s beat %0d", job_text(out_job), out_pos);
    both_resets(job);
    expect_read(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF);
    wait_jobs(num_jobs);
    expect_read(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF);

    // return to the reconfig case through a core reset
    program_case(0);
    job = add_job(0, 0);
    core_reset(job);
    wait_jobs(num_jobs);

    // Sweep rst_n across one transfer of a CTRL write, first of FILTER_EN
    // and then of CHROMA_BYPASS, which shows on chroma alone
    load(1, "reconfig_off");
    load(2, "reconfig_bypass");
    check_ctrl_outputs(2);
    for (int i = 1; i <= 2; i++)
      if (cases[i].bw != cases[0].bw || cases[i].bh != cases[0].bh || cases[i].noise != cases[0].noise
          || cases[i].weights != cases[0].weights)
        fatal({"reconfig and ", cases[i].name, " must differ in CTRL alone"});
    core_reset_ctrl_sweep(1, 0, 112);
    core_reset_ctrl_sweep(2, 0, CFG_SWEEP);

    // Sweep rst_n across the status transfer at the end of a frame, counted
    // from the first s_out beat of the frame's last block, because the
    // transfer starts before the last beat
    slot = job_slot[num_jobs - 1];
    job = add_job(slot, 0);
    for (int k = 0; k < 152; k++) begin
      wait_out_beat(job, bsrc_per_frame(slot) - 24);
      repeat (k) @(posedge clk);
      job = add_job(slot, 0);
      core_reset(job);
      repeat (30) @(posedge ring_clk);
      expect_read(REG_FRAMES, 32'h0, FRAMES_MASK);
      expect_read(REG_STATUS, CORE_RESET, CORE_RESET | SIZE_ERR);
      expect_write(REG_STATUS, CORE_RESET, 32'h0, CORE_RESET);
      if (out_job > job)
        fail($sformatf("status sweep fell behind its frame at offset %0d", k));
      if (k % 16 == 15)
        $display("[tb] rst_n offsets 0 to %0d around the status transfer done", k);
    end
    wait_jobs(num_jobs);
  endtask

  // Change CTRL before every frame of the bypass_toggle case
  // Each write leaves the block once the frame before is in its strips and
  // at least T before that frame's last n_bsrc beat, so the table of the
  // configuration crossing names the one frame that takes it. The last
  // block of every frame must then match the model beat for beat.
  task automatic test_bypass_toggle();
    string message;
    int job;
    int previous [MAX_FRAMES];
    int toggled [MAX_FRAMES];
    realtime written_ns [MAX_FRAMES];
    real crossing_ns;
    logic [31:0] ctrl_value;

    load(3, "bypass_toggle");
    message = load_frame_ctrl(3);
    if (message != "")
      fatal(message);
    if (cases[3].bw != cases[0].bw || cases[3].bh != cases[0].bh || cases[3].noise != cases[0].noise
        || cases[3].weights != cases[0].weights)
      fatal("bypass_toggle and reconfig must differ in CTRL alone");
    check_ctrl_outputs(3);
    crossing_ns = CROSSING_CYCLES * (period_ns > 10.0 ? period_ns : 10.0);

    job = add_job(0, 0);
    for (int f = 0; f < cases[3].frames; f++) begin
      while (!(ref_job == job && ref_strip >= 0))
        @(posedge clk);
      ctrl_value = frame_ctrl(3, f);
      expect_write(REG_CTRL, ctrl_value, ctrl_value, 32'hFFFF_FFFF);
      written_ns[f] = $realtime;
      previous[f] = job;
      job = add_job(3, f);
      toggled[f] = job;
    end
    wait_jobs(num_jobs);

    // Check the write placement and the last block of each frame
    for (int f = 0; f < cases[3].frames; f++) begin
      if (job_bsrc_end_ns[previous[f]] - written_ns[f] < crossing_ns)
        fail($sformatf("CTRL write for frame %0d of bypass_toggle left %0.1f ns before the last n_bsrc beat of the frame before, less than T",
                       f, job_bsrc_end_ns[previous[f]] - written_ns[f]));
      if (job_tail_match[toggled[f]] != 24)
        fail($sformatf("last block of %s: %0d of 24 s_out beats matched the model", job_text(toggled[f]),
                       job_tail_match[toggled[f]]));
      $display("[tb] frame %0d of bypass_toggle with CTRL %0h: CTRL written %0.1f ns before the frame before took its last n_bsrc beat, last block %0d of 24 beats as expected",
               f, frame_ctrl(3, f), job_bsrc_end_ns[previous[f]] - written_ns[f], job_tail_match[toggled[f]]);
    end
    expect_read(REG_CTRL, frame_ctrl(3, cases[3].frames - 1), 32'hFFFF_FFFF);
    $display("[tb] CHROMA_BYPASS toggled between frames done");
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int job;
    int tags [8];

    load(0, "reconfig");
    load(1, "reconfig_off");
    load(2, "small");
    if (cases[1].bw != cases[0].bw || cases[1].bh != cases[0].bh)
      fatal("reconfig and reconfig_off must have the same frame size");
    if (!uses_reset_values(2))
      fatal("the small case must use the reset values of every register");
    bring_up(0, 1'b1);

    // read every register after programming
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(REG_CTRL, cases[0].ctrl, CTRL_MASK);
    expect_read(REG_FRAME_SIZE, {6'd0, 10'(cases[0].bh), 5'd0, 11'(cases[0].bw)}, FRAME_SIZE_MASK);
    expect_read(REG_NOISE, cases[0].noise, NOISE_MASK);
    expect_read(REG_WEIGHTS, cases[0].weights, WEIGHTS_MASK);
    expect_read(REG_FRAMES, 32'h0, FRAMES_MASK);

    // write read-only and unmapped addresses
    expect_write(REG_ID, 32'h1234_5678, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_write(REG_FRAMES, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF);
    expect_read(REG_FRAMES, 32'h0, 32'hFFFF_FFFF);
    expect_read(8'h07, 32'h0, 32'hFFFF_FFFF);
    expect_write(8'h07, 32'hDEAD_BEEF, 32'h0, 32'hFFFF_FFFF);
    expect_read(8'h07, 32'h0, 32'hFFFF_FFFF);
    expect_read(8'h40, 32'h0, 32'hFFFF_FFFF);
    expect_write(8'hFF, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF);
    $display("[tb] read-only and unmapped addresses done");

    // clear CORE_RESET by writing one
    for (int i = 0; i < 20; i++) begin
      ring_read(REG_STATUS, value);
      if (value[2])
        break;
    end
    if (!value[2])
      fail("STATUS.CORE_RESET not set after the power-up reset");
    expect_write(REG_STATUS, 32'h0, CORE_RESET, CORE_RESET);
    expect_write(REG_STATUS, CORE_RESET, 32'h0, CORE_RESET);
    expect_read(REG_STATUS, 32'h0, CORE_RESET);
    $display("[tb] STATUS write-one-to-clear done");

    // forward other nodes' transactions under back-pressure
    ring_stall_on = 1'b1;
    ring_post(2'd1, 6'd3, 8'h01, 32'hA5A5_0001, tags[0]);
    ring_post(2'd2, 6'(NODE_ID), REG_NOISE, 32'h0, tags[1]);
    ring_post(2'd0, 6'(NODE_ID), REG_CTRL, 32'h0000_0000, tags[2]);
    ring_post(2'd3, 6'(NODE_ID), REG_CTRL, 32'h0BAD_F00D, tags[3]);
    ring_post(2'd2, 6'd63, 8'h05, 32'h0000_0000, tags[4]);
    ring_post(2'd1, 6'(NODE_ID), REG_WEIGHTS, cases[0].weights, tags[5]);
    ring_post(2'd3, 6'd0, 8'h00, 32'h4D43_5446, tags[6]);
    ring_post(2'd1, 6'd4, 8'h02, 32'hFFFF_FFFF, tags[7]);
    ring_wait(tags[1], value);
    if ((value & NOISE_MASK) !== (cases[0].noise & NOISE_MASK))
      fail($sformatf("ring: NOISE reads %08h between forwarded transactions", value));
    ring_wait(tags[5], value);
    ring_idle();
    ring_stall_on = 1'b0;
    expect_read(REG_CTRL, cases[0].ctrl, CTRL_MASK);
    $display("[tb] forwarding done");

    // change CTRL while the frame before runs
    job = add_job(0, 0);
    while (!(ref_job == 0 && ref_strip >= 0))
      @(posedge clk);
    expect_write(REG_CTRL, cases[1].ctrl, cases[1].ctrl, CTRL_MASK);
    job = add_job(1, 0);
    while (!(ref_job == 1 && ref_strip >= 0))
      @(posedge clk);
    expect_write(REG_CTRL, cases[0].ctrl, cases[0].ctrl, CTRL_MASK);
    job = add_job(0, 0);
    wait_jobs(num_jobs);
    $display("[tb] reconfiguration between frames done");
    test_bypass_toggle();

    // write CTRL while the core takes its reload
    job = add_job(0, 0, 1);
    void'(add_job(1, 0));
    core_reset(job);
    expect_write(REG_CTRL, cases[1].ctrl, cases[1].ctrl, CTRL_MASK);
    wait_jobs(num_jobs);
    repeat (30) @(posedge ring_clk);
    expect_read(REG_STATUS, CORE_RESET, CORE_RESET);
    expect_read(REG_FRAMES, 2, FRAMES_MASK);
    $display("[tb] write during the reload done");

    // write and read back every RW register
    expect_write(REG_CTRL, 32'h0000_0000, 32'h0000_0000, CTRL_MASK);
    expect_write(REG_CTRL, CHROMA_BYPASS, CHROMA_BYPASS, 32'hFFFF_FFFF);
    expect_read(REG_CTRL, CHROMA_BYPASS, 32'hFFFF_FFFF);
    expect_write(REG_CTRL, FILTER_EN | CHROMA_BYPASS, FILTER_EN | CHROMA_BYPASS, 32'hFFFF_FFFF);
    expect_read(REG_CTRL, FILTER_EN | CHROMA_BYPASS, 32'hFFFF_FFFF);
    expect_write(REG_CTRL, 32'hFFFF_FFFC, 32'h0000_0000, 32'hFFFF_FFFF);
    expect_write(REG_CTRL, 32'hFFFF_FFFE, CHROMA_BYPASS, 32'hFFFF_FFFF);
    expect_write(REG_CTRL, 32'hFFFF_FFFD, FILTER_EN, 32'hFFFF_FFFF);
    expect_write(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0003, CTRL_MASK);
    expect_write(REG_FRAME_SIZE, 32'h021C_0400, 32'h021C_0400, FRAME_SIZE_MASK);
    expect_write(REG_FRAME_SIZE, 32'hFFFF_FFFF, 32'h03FF_07FF, FRAME_SIZE_MASK);
    expect_read(REG_FRAME_SIZE, 32'h03FF_07FF, FRAME_SIZE_MASK);
    expect_write(REG_NOISE, 32'h0000_ABCD, 32'h0000_ABCD, NOISE_MASK);
    expect_write(REG_NOISE, 32'hFFFF_5432, 32'h0000_5432, NOISE_MASK);
    expect_read(REG_NOISE, 32'h0000_5432, NOISE_MASK);
    expect_write(REG_WEIGHTS, 32'h1122_3344, 32'h1122_3344, WEIGHTS_MASK);
    expect_write(REG_WEIGHTS, 32'hEEDD_CCBB, 32'hEEDD_CCBB, WEIGHTS_MASK);
    expect_read(REG_WEIGHTS, 32'hEEDD_CCBB, WEIGHTS_MASK);
    expect_read(REG_CTRL, 32'h0000_0003, 32'hFFFF_FFFF);
    $display("[tb] register write and read-back done");

    // run BW and BH below range as 2 x 2
    expect_write(REG_FRAME_SIZE, 32'h0001_0001, 32'h0001_0001, FRAME_SIZE_MASK);
    expect_write(REG_NOISE, NOISE_RESET, NOISE_RESET, NOISE_MASK);
    expect_write(REG_WEIGHTS, WEIGHTS_RESET, WEIGHTS_RESET, WEIGHTS_MASK);
    expect_write(REG_CTRL, CTRL_RESET, CTRL_RESET, CTRL_MASK);
    expect_write(REG_STATUS, STATUS_MASK, 32'h0, SIZE_ERR);
    job = add_job(2, 0);
    core_reset(job);
    wait_jobs(num_jobs);
    repeat (30) @(posedge ring_clk);
    expect_read(REG_STATUS, SIZE_ERR, SIZE_ERR);
    $display("[tb] frame size below range done");
    test_status_reset();
  endtask

  // Sweep a core reset across a status request that the ring side has taken
  task automatic test_status_reset();
    localparam int REQUEST_LEAD = 16;
    localparam int WRITE_EDGES = 4;
    localparam int CLAMP_OFFSETS = 11;
    localparam int RESET_EDGES [6] = '{1, 2, 3, 4, 6, 8};
    localparam int RESET_LENGTHS [6] = '{6, 5, 4, 6, 5, 4};
    int job;
    int tag;
    int offsets;
    int reset_edge;
    int reset_length;
    int clamp_edge;
    int frame_edges;
    int last_edges;
    real add_ns;
    real request_ns;
    real ring_edge_ns;
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic [31:0] value;

    // Make beat 0 the only vector beyond the reach. It sits on the limit, and
    // every other vector is moved to the value that refinement clamps it to,
    // so the expected output of the case still holds.
    load(0, "edges");
    for (int i = 0; i < cases[0].vec_beats; i++) begin
      x = vec_mem[i][15:0];
      y = vec_mem[i][31:16];
      x = x > 16'sd40 ? 16'sd40 : x < -16'sd40 ? -16'sd40 : x;
      y = y > 16'sd12 ? 16'sd12 : y < -16'sd12 ? -16'sd12 : y;
      vec_mem[i] = {y, x};
    end
    if (vec_mem[0] !== {-16'sd12, -16'sd40})
      fatal("the first vector of the edges case must sit on the reach");
    vec_mem[0] = {-16'sd13, -16'sd41};

    // Apply the set through a core reset with no frame waiting
    program_case(0);
    core_reset(num_jobs);
    repeat (40) @(posedge ring_clk);
    expect_write(REG_STATUS, STATUS_MASK, 32'h0, STATUS_MASK);

    // Time one frame from its first n_vec beat to its last s_out beat
    @(posedge clk);
    #(period_ns * 0.3);
    job = add_job(0, 0);
    while (vec_job == job && vec_pos == 0)
      @(posedge clk);
    add_ns = $realtime;
    wait_jobs(num_jobs);
    frame_edges = $rtoi(($realtime - add_ns) / period_ns + 0.5);
    $display("[tb] edges frame takes %0d clk cycles to its last s_out beat", frame_edges);
    expect_write(REG_STATUS, STATUS_MASK, 32'h0, STATUS_MASK);

    // The status request of a frame end rises REQUEST_LEAD cycles before the
    // last s_out beat. That lead is internal to the core, so the frame length
    // measured above places every offset, and a change of it fails the run.
    @(posedge clk);
    #(period_ns * 0.3);
    job = add_job(0, 0);
    while (vec_job == job && vec_pos == 0)
      @(posedge clk);
    request_ns = $realtime + (frame_edges - REQUEST_LEAD) * period_ns;

    offsets = CLAMP_OFFSETS * $size(RESET_EDGES);
    $display("[tb] core reset across a dropped status request, %0d offsets", offsets);
    for (int k = 0; k < offsets; k++) begin
      reset_edge = RESET_EDGES[k / CLAMP_OFFSETS];
      reset_length = RESET_LENGTHS[k / CLAMP_OFFSETS];
      clamp_edge = k % CLAMP_OFFSETS - 9;

      // Post a NOISE write that the ring side takes on R1, the first ring
      // edge after the status request rises
      @(posedge ring_clk);
      if ($realtime + 10.0 * (WRITE_EDGES - 1) >= request_ns)
        fatal($sformatf("status reset sweep fell behind its frame at offset %0d", k));
      while ($realtime + 10.0 * WRITE_EDGES < request_ns)
        @(posedge ring_clk);
      ring_edge_ns = $realtime + 10.0 * WRITE_EDGES;
      #1.0;
      ring_post(2'd1, 6'(NODE_ID), REG_NOISE, cases[0].noise, tag);

      // Drop rst_n so that the core reset rises on the given clk edge after
      // R1. For edges 1 to 3 the pin falls before R1.
      @(posedge clk);
      while ($realtime <= ring_edge_ns + (reset_edge - 4) * period_ns)
        @(posedge clk);
      #(period_ns * 0.3);
      restart_job = num_jobs;
      rst_n = 1'b0;
      #(period_ns * reset_length);
      rst_n = 1'b1;

      // Offer a frame whose first vector is taken near R1 + 40 ns
      @(posedge clk);
      while ($realtime <= ring_edge_ns + 40.0 + (clamp_edge - 3) * period_ns)
        @(posedge clk);
      #(period_ns * 0.3);
      job = add_job(0, 0);
      while (vec_job == job && vec_pos == 0)
        @(posedge clk);
      add_ns = $realtime;
      request_ns = add_ns + (frame_edges - REQUEST_LEAD) * period_ns;
      ring_wait(tag, value);
      if ((value & NOISE_MASK) !== (cases[0].noise & NOISE_MASK))
        fail($sformatf("ring: NOISE write returned %08h", value));

      // Read STATUS and FRAMES once the block's s_vec beat is T old
      while (svec_job < job || (svec_job == job && svec_pos == 0))
        @(posedge clk);
      repeat (24) @(posedge ring_clk);
      ring_read(REG_STATUS, value);
      if ((value & STATUS_MASK) !== (CORE_RESET | VEC_CLAMPED))
        fail($sformatf("status reset offset %0d: STATUS reads %08h, expected CORE_RESET and VEC_CLAMPED", k,
                       value));
      ring_read(REG_FRAMES, value);
      if (out_job != job)
        fatal($sformatf("status reset sweep read FRAMES after its frame ended at offset %0d", k));
      if ((value & FRAMES_MASK) !== 32'h0)
        fail($sformatf("status reset offset %0d: FRAMES reads %08h, expected 0", k, value));
      expect_write(REG_STATUS, STATUS_MASK, 32'h0, STATUS_MASK);
      if (k % CLAMP_OFFSETS == CLAMP_OFFSETS - 1)
        $display("[tb] status reset offsets 0 to %0d done, core reset on clk edge %0d after R1 for %0d cycles", k,
                 reset_edge, reset_length);
    end

    // Count the last frame and check that its timing held
    wait_jobs(num_jobs);
    last_edges = $rtoi(($realtime - add_ns) / period_ns + 0.5);
    if (last_edges != frame_edges)
      fail($sformatf("edges frame took %0d cycles in the status reset sweep, not %0d, so the offsets were not placed",
                     last_edges, frame_edges));
    repeat (30) @(posedge ring_clk);
    expect_read(REG_FRAMES, 32'h1, FRAMES_MASK);
  endtask

  // Main sequence, started once every other initial block has run
  initial begin
    #0.01;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reports=%d", max_reports))
      max_reports = 12;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    $display("[tb] test %s, clk period %0.3f ns, ring_clk period 10 ns", test_name, period_ns);
    clocks_on = 1'b1;

    case (test_name)
      "workload": test_workload();
      "unrelated": test_unrelated();
      "fracpos": test_plain("fracpos");
      "edges": test_edges();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "ring": test_ring();
      "pairing": test_pairing();
      "park": test_park();
      "vec_lead": test_vec_lead();
      default: fatal({"unknown test ", test_name});
    endcase

    // check for stray output and untaken input
    repeat (300) @(posedge clk);
    ring_idle();
    $display("[tb] largest s_vec lead over the blocks started on s_out: %0d offered, %0d taken", svec_lead_max,
             svec_taken_lead_max);
    $display("[tb] input readies returned %0.1f to %0.1f ns after a core reset ended", core_return_min_ns,
             core_return_max_ns);
    if (early_vec > 0 || early_rsrc > 0)
      $display("[tb] %0d n_vec and %0d n_rsrc beats held in the port skid buffers across frame starts", early_vec,
               early_rsrc);
    if (vec_job != num_jobs || rsrc_job != num_jobs || bsrc_job != num_jobs || ref_job != num_jobs)
      fail($sformatf("input beats left over: n_vec job %0d, n_rsrc job %0d, n_bsrc job %0d, w_ref job %0d of %0d",
                     vec_job, rsrc_job, bsrc_job, ref_job, num_jobs), 1'b1);
    $display("[tb] %0d frames, %0d s_out beats, %0d mismatches, %0d errors, %0d cycles", num_jobs,
             out_beats_total, mismatches, errors, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
