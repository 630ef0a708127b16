// Cycle accounting of a bench run
`timescale 1ns / 1ps

module mctf_accounting;

  // Units
  localparam int INTERP = 0;
  localparam int PASSES = 1;
  localparam int READS = 2;
  localparam int FILL = 3;
  localparam int PORT = 4;
  localparam int UNITS = 5;
  localparam int CAUSES = 20;

  // Interpolator causes
  localparam int I_ISSUE = 0;
  localparam int I_ISSUE_MORE = 1;
  localparam int I_PRIME_START = 2;
  localparam int I_PRIME_CHROMA_START = 3;
  localparam int I_PRIME_LUMA_SWITCH = 4;
  localparam int I_PRIME_CHROMA_SWITCH = 5;
  localparam int I_CLASH = 6;
  localparam int I_ROW_SETUP = 7;
  localparam int I_BLOCK_SETUP = 8;
  localparam int I_SOURCE = 9;
  localparam int I_ROOM = 10;
  localparam int I_SET_REFINE = 11;
  localparam int I_SET_QUEUE = 12;
  localparam int I_SET_LATENCY = 13;
  localparam int I_COLUMNS = 14;
  localparam int I_ROW_DONE = 15;
  localparam int I_NEW_STRIP = 16;
  localparam int I_NO_ROW = 17;
  localparam int I_IDLE = 18;
  localparam int I_RESET = 19;

  // Refinement pass causes
  localparam int P_HALF = 0;
  localparam int P_QUARTER = 1;
  localparam int P_START = 2;
  localparam int P_BEST = 3;
  localparam int P_BEST_REGION = 4;
  localparam int P_SOURCE = 5;
  localparam int P_READING = 6;
  localparam int P_NOT_READ = 7;
  localparam int P_IDLE = 8;
  localparam int P_RESET = 9;

  // Refinement read causes
  localparam int Q_GRANT = 0;
  localparam int Q_HELD_INTERP = 1;
  localparam int Q_HELD_FILL = 2;
  localparam int Q_START = 3;
  localparam int Q_SETUP = 4;
  localparam int Q_VECTOR = 5;
  localparam int Q_COLUMNS = 6;
  localparam int Q_SLOT = 7;
  localparam int Q_CONTEXT = 8;
  localparam int Q_STRIP = 9;
  localparam int Q_IDLE = 10;
  localparam int Q_RESET = 11;

  // Fill causes
  localparam int F_WRITE = 0;
  localparam int F_BANKS = 1;
  localparam int F_TRANSIT = 2;
  localparam int F_REF = 3;
  localparam int F_LIVE_INTERP = 4;
  localparam int F_LIVE_REFINE = 5;
  localparam int F_TURN = 6;
  localparam int F_IDLE = 7;
  localparam int F_RESET = 8;

  // Output port causes
  localparam int O_BEAT = 0;
  localparam int O_STALL = 1;
  localparam int O_EMPTY = 2;
  localparam int O_HELD = 3;
  localparam int O_ENTER = 4;
  localparam int O_RESET = 5;

  // Bank states
  localparam int B_INTERP = 0;
  localparam int B_FILL = 1;
  localparam int B_PARK = 2;
  localparam int B_REFINE = 3;
  localparam int B_IDLE = 4;
  localparam int BANK_STATES = 5;

  // Counting slots: the whole run, the output window, the bench's block
  // intervals, the output window by row and turn, and the run by strip
  localparam int SEGMENTS = 9;
  localparam int PHASES = 8;
  localparam int SLOT_WHOLE = 0;
  localparam int SLOT_WINDOW = 1;
  localparam int SLOT_BLOCKS = 2;
  localparam int SLOT_SEGMENT = 3;
  localparam int SLOT_PHASE = SLOT_SEGMENT + SEGMENTS;
  localparam int SLOTS = SLOT_PHASE + PHASES;
  localparam int MAX_STRIPS = PHASES - 2;

  mctf_tb tb ();

  // Names
  string unit_name [UNITS];
  string cause_name [UNITS][CAUSES];
  int cause_total [UNITS];
  string bank_name [BANK_STATES];

  task automatic name_cause(int unit, int cause, string text);
    cause_name[unit][cause] = text;
    if (cause + 1 > cause_total[unit])
      cause_total[unit] = cause + 1;
  endtask

  initial begin
    unit_name[INTERP] = "interpolator";
    unit_name[PASSES] = "refinement passes";
    unit_name[READS] = "refinement reads";
    unit_name[FILL] = "window fill";
    unit_name[PORT] = "s_out port";
    foreach (cause_total[u])
      cause_total[u] = 0;

    name_cause(INTERP, I_ISSUE, "issue, first cycle of the row");
    name_cause(INTERP, I_ISSUE_MORE, "issue, later cycle of the row");
    name_cause(INTERP, I_PRIME_START, "prime, block start (luma row 0)");
    name_cause(INTERP, I_PRIME_CHROMA_START, "prime, chroma start (chroma row 0)");
    name_cause(INTERP, I_PRIME_LUMA_SWITCH, "prime, lower neighbours (luma row 4)");
    name_cause(INTERP, I_PRIME_CHROMA_SWITCH, "prime, lower neighbours (chroma row 2)");
    name_cause(INTERP, I_CLASH, "issue, own reads clash (part granted)");
    name_cause(INTERP, I_ROW_SETUP, "row setup cycle");
    name_cause(INTERP, I_BLOCK_SETUP, "block setup stages");
    name_cause(INTERP, I_SOURCE, "waiting for source beats");
    name_cause(INTERP, I_ROOM, "waiting for output room");
    name_cause(INTERP, I_SET_REFINE, "neighbour set, refinement behind");
    name_cause(INTERP, I_SET_QUEUE, "neighbour set, s_vec queue full");
    name_cause(INTERP, I_SET_LATENCY, "neighbour set, store latency");
    name_cause(INTERP, I_COLUMNS, "waiting for window columns");
    name_cause(INTERP, I_ROW_DONE, "row done, waiting for strip turn");
    name_cause(INTERP, I_NEW_STRIP, "strip turn, first cycle");
    name_cause(INTERP, I_NO_ROW, "no row to blend (strip -1)");
    name_cause(INTERP, I_IDLE, "idle between frames");
    name_cause(INTERP, I_RESET, "reset");

    name_cause(PASSES, P_HALF, "half-pel pass");
    name_cause(PASSES, P_QUARTER, "quarter-pel pass");
    name_cause(PASSES, P_START, "pass start");
    name_cause(PASSES, P_BEST, "waiting for the half-pel best");
    name_cause(PASSES, P_BEST_REGION, "waiting for the best, next region unread");
    name_cause(PASSES, P_SOURCE, "waiting for source beats");
    name_cause(PASSES, P_READING, "waiting for a region, read running");
    name_cause(PASSES, P_NOT_READ, "waiting for a region, read not started");
    name_cause(PASSES, P_IDLE, "idle, no row to refine");
    name_cause(PASSES, P_RESET, "reset");

    name_cause(READS, Q_GRANT, "row read granted");
    name_cause(READS, Q_HELD_INTERP, "bank grants, banks held by interpolator");
    name_cause(READS, Q_HELD_FILL, "bank grants, banks held by fill");
    name_cause(READS, Q_START, "read start");
    name_cause(READS, Q_SETUP, "region setup");
    name_cause(READS, Q_VECTOR, "waiting for the vector beat");
    name_cause(READS, Q_COLUMNS, "waiting for window columns");
    name_cause(READS, Q_SLOT, "waiting for a free region slot");
    name_cause(READS, Q_CONTEXT, "waiting for a free block context");
    name_cause(READS, Q_STRIP, "row read, waiting for strip turn");
    name_cause(READS, Q_IDLE, "idle, no row to refine");
    name_cause(READS, Q_RESET, "reset");

    name_cause(FILL, F_WRITE, "beat written");
    name_cause(FILL, F_BANKS, "beat waiting for banks");
    name_cause(FILL, F_TRANSIT, "beat taken, not yet written");
    name_cause(FILL, F_REF, "waiting for w_ref beats");
    name_cause(FILL, F_LIVE_INTERP, "liveness, interpolator column");
    name_cause(FILL, F_LIVE_REFINE, "liveness, refinement column");
    name_cause(FILL, F_TURN, "strip written, waiting for readers");
    name_cause(FILL, F_IDLE, "idle between frames");
    name_cause(FILL, F_RESET, "reset");

    name_cause(PORT, O_BEAT, "beat");
    name_cause(PORT, O_STALL, "valid, not ready");
    name_cause(PORT, O_EMPTY, "no valid, output FIFO empty");
    name_cause(PORT, O_HELD, "no valid, first beat held for s_vec");
    name_cause(PORT, O_ENTER, "no valid, beat entering port register");
    name_cause(PORT, O_RESET, "reset");

    bank_name[B_INTERP] = "interpolator reads";
    bank_name[B_FILL] = "fill writes";
    bank_name[B_PARK] = "parked fill writes";
    bank_name[B_REFINE] = "refinement reads";
    bank_name[B_IDLE] = "idle";
  end

  // Fault injection for the check's own test
  // count drops the interpolator's row setup cycles from the tallies, cause
  // clears its first issue cause, double gives the fill a second cause in reset.
  string fault;

  initial begin
    if (!$value$plusargs("accounting_fault=%s", fault))
      fault = "";
    if (fault != "")
      $display("[accounting] fault injected: %s", fault);
  end

  // Tallies
  longint count [SLOTS][UNITS][CAUSES];
  longint cycles [SLOTS];
  longint bank_use [SLOTS][BANK_STATES];
  longint edges;
  longint beats;
  int cause_errors;
  int bank_errors;
  longint fill_beats [SLOTS];
  longint fill_columns [SLOTS];

  initial begin
    foreach (count[s, u, c])
      count[s][u][c] = 0;
    foreach (cycles[s])
      cycles[s] = 0;
    foreach (bank_use[s, b])
      bank_use[s][b] = 0;
    foreach (fill_beats[s]) begin
      fill_beats[s] = 0;
      fill_columns[s] = 0;
    end
    edges = 0;
    beats = 0;
    cause_errors = 0;
    bank_errors = 0;
  end

  // Strip and row events, in cycles
  longint strip_start [MAX_STRIPS];
  longint strip_end [MAX_STRIPS];
  longint strip_taken [MAX_STRIPS];
  longint interp_done [MAX_STRIPS];
  longint refine_done [MAX_STRIPS];
  longint first_block [MAX_STRIPS];
  int first_block_cols [MAX_STRIPS];
  longint first_row [MAX_STRIPS];
  longint row_first_beat [MAX_STRIPS];
  longint row_last_beat [MAX_STRIPS];
  longint first_beat;
  longint last_beat;
  bit frame_seen;
  int frames_done;

  initial begin
    foreach (strip_start[i]) begin
      strip_start[i] = -1;
      strip_end[i] = -1;
      strip_taken[i] = -1;
      interp_done[i] = -1;
      refine_done[i] = -1;
      first_block[i] = -1;
      first_block_cols[i] = 0;
      first_row[i] = -1;
      row_first_beat[i] = -1;
      row_last_beat[i] = -1;
    end
    first_beat = -1;
    last_beat = -1;
    frame_seen = 1'b0;
    frames_done = 0;
  end

  // Interpolator rows by output row, luma 0 to 7 and chroma 0 to 3
  longint row_count [12];
  longint row_cycles [12];
  longint row_prime [12];
  longint row_shifted [12];
  longint row_over [12];
  longint row_excess [12];
  longint row_spread [12][16];
  int row_open;
  int row_index_now;
  int row_length;
  int row_prime_now;
  int row_shifted_now;

  initial begin
    foreach (row_count[i]) begin
      row_count[i] = 0;
      row_cycles[i] = 0;
      row_prime[i] = 0;
      row_shifted[i] = 0;
      row_over[i] = 0;
      row_excess[i] = 0;
      foreach (row_spread[i][n])
        row_spread[i][n] = 0;
    end
    row_open = 0;
  end

  // Half-pel passes from their last region row to their best
  longint half_ends [$];
  longint best_delay_sum;
  longint best_delay_max;
  longint best_count;

  initial begin
    best_delay_sum = 0;
    best_delay_max = 0;
    best_count = 0;
  end

  // Trace window, for a closer look at one stretch of a run
  longint trace_from;
  longint trace_to;

  initial begin
    if (!$value$plusargs("accounting_trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("accounting_trace_to=%d", trace_to))
      trace_to = -1;
  end

  function automatic int ones(logic [15:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total += int'(value[i]);
    return total;
  endfunction

  // Classify every core clock cycle
  // The block's state is sampled at the edge that ends the cycle, as the
  // bench's own monitors sample the ports.
  always @(posedge tb.clk) begin
    logic [CAUSES-1:0] hit [UNITS];
    logic rst;
    logic run;
    int bw;
    int bh;
    int frame_beats;
    int row_beats;
    bit beat_now;
    longint latest;
    int strip;
    int strip_index;
    int slot_list [5];
    int slot_total;
    bit in_window;

    rst = tb.dut.rst;
    run = !rst;
    bw = int'(tb.dut.cfg_bw);
    bh = int'(tb.dut.cfg_bh);
    frame_beats = 24 * bw * bh;
    row_beats = 24 * bw;
    strip = int'(tb.dut.u_fill.strip);
    strip_index = strip + 1;
    foreach (hit[u])
      hit[u] = '0;

    // Interpolator and its row sequencer
    begin
      logic busy;
      logic priming;
      logic [2:0] position;
      logic [3:0] row_index;
      logic all_granted;
      logic s_valid;
      logic t_valid;
      logic blk_loaded;
      logic blk_start;
      logic blending;
      logic empty;
      logic waiting_set;
      logic refined;
      logic asked;
      int blk_col;
      int request_row;
      int request_col;
      int done_row;
      int done_col;

      busy = tb.dut.u_predict.u_interp.u_rdseq.busy;
      priming = tb.dut.u_predict.u_interp.u_rdseq.priming;
      position = tb.dut.u_predict.u_interp.u_rdseq.position;
      row_index = tb.dut.u_predict.u_interp.u_rdseq.row_index;
      all_granted = (tb.dut.u_predict.u_interp.u_rdseq.ip_rd_ready == tb.dut.u_predict.u_interp.u_rdseq.ip_rd_valid);
      s_valid = tb.dut.u_predict.u_interp.u_rdseq.s_valid;
      t_valid = tb.dut.u_predict.u_interp.u_rdseq.t_valid;
      blk_loaded = tb.dut.u_predict.u_interp.blk_loaded;
      blk_start = tb.dut.u_predict.u_interp.blk_start;
      blending = tb.dut.u_predict.u_interp.blending;
      blk_col = int'(tb.dut.u_predict.u_interp.blk_col);
      empty = !busy && !s_valid && !t_valid && !blk_loaded && !blk_start;

      // A neighbour request waits in the store until refinement has written
      // block (row + 1, min(col + 1, BW - 1)) or the row is the last.
      request_row = int'(tb.dut.u_predict.u_interp.nb_req_row);
      request_col = int'(tb.dut.u_predict.u_interp.nb_req_col);
      done_row = int'(tb.dut.u_vstore.done_row);
      done_col = int'(tb.dut.u_vstore.done_col);
      refined = (request_row == bh - 1)
                || (tb.dut.u_vstore.done_valid && (done_row > request_row + 1
                    || (done_row == request_row + 1
                        && (done_col > request_col || (done_col == request_col && request_col == bw - 1)))));
      asked = tb.dut.u_predict.u_interp.nb_req_valid && (tb.dut.u_predict.u_interp.nb_pending == 2'd0);
      waiting_set = run && empty && blending && blk_col < bw && tb.dut.u_predict.u_interp.queue_count == 2'd0;

      hit[INTERP][I_ISSUE] = run && busy && !priming && all_granted && position == 3'd0;
      hit[INTERP][I_ISSUE_MORE] = run && busy && !priming && all_granted && position != 3'd0;
      hit[INTERP][I_PRIME_START] = run && busy && priming && all_granted && row_index == 4'd0;
      hit[INTERP][I_PRIME_CHROMA_START] = run && busy && priming && all_granted && row_index == 4'd8;
      hit[INTERP][I_PRIME_LUMA_SWITCH] = run && busy && priming && all_granted && row_index == 4'd4;
      hit[INTERP][I_PRIME_CHROMA_SWITCH] = run && busy && priming && all_granted && row_index == 4'd10;
      hit[INTERP][I_CLASH] = run && busy && !all_granted;
      hit[INTERP][I_ROW_SETUP] = run && !busy && tb.dut.u_predict.u_interp.u_rdseq.build;
      hit[INTERP][I_BLOCK_SETUP] = run && !busy && !s_valid && (t_valid || blk_loaded || blk_start);
      hit[INTERP][I_SOURCE] = run && !busy && s_valid && tb.dut.u_predict.u_interp.u_rdseq.gap == 2'd0
                              && !tb.dut.u_predict.u_interp.src_ok;
      hit[INTERP][I_ROOM] = run && !busy && s_valid && tb.dut.u_predict.u_interp.u_rdseq.gap == 2'd0
                            && tb.dut.u_predict.u_interp.src_ok && !tb.dut.u_predict.u_interp.room_ok;
      hit[INTERP][I_SET_REFINE] = waiting_set && asked && !refined;
      hit[INTERP][I_SET_QUEUE] = waiting_set && asked && refined && tb.dut.u_vstore.reserved == 3'd4;
      hit[INTERP][I_SET_LATENCY] = waiting_set && !(asked && (!refined || tb.dut.u_vstore.reserved == 3'd4));
      hit[INTERP][I_COLUMNS] = run && empty && blending && blk_col < bw && tb.dut.u_predict.u_interp.queue_count != 2'd0;
      hit[INTERP][I_ROW_DONE] = run && empty && blending && blk_col >= bw;
      hit[INTERP][I_NEW_STRIP] = run && empty && tb.dut.u_predict.u_interp.strip_active && tb.dut.u_predict.u_interp.new_strip;
      hit[INTERP][I_NO_ROW] = run && empty && tb.dut.u_predict.u_interp.strip_active && !tb.dut.u_predict.u_interp.new_strip
                              && tb.dut.u_predict.u_interp.strip[10];
      hit[INTERP][I_IDLE] = run && empty && !tb.dut.u_predict.u_interp.strip_active;
      hit[INTERP][I_RESET] = rst;
    end

    // Refinement passes over the region slots
    begin
      logic pass_busy;
      logic quarter;
      logic start;
      logic waiting;
      logic ready;
      logic reading;

      pass_busy = tb.dut.u_refine.pass_busy;
      quarter = tb.dut.u_refine.pass_tag.quarter;
      start = tb.dut.u_refine.half_start || tb.dut.u_refine.quarter_start;
      waiting = (tb.dut.u_refine.waiting != 2'd0);
      ready = (tb.dut.u_refine.regions_ready != 2'd0);
      reading = tb.dut.u_refine.read_busy || (tb.dut.u_refine.arrive_index != 4'd0);

      hit[PASSES][P_HALF] = run && pass_busy && !quarter;
      hit[PASSES][P_QUARTER] = run && pass_busy && quarter;
      hit[PASSES][P_START] = run && !pass_busy && start;
      hit[PASSES][P_BEST] = run && !pass_busy && !start && waiting && (ready || tb.dut.u_refine.waiting == 2'd2);
      hit[PASSES][P_BEST_REGION] = run && !pass_busy && !start && tb.dut.u_refine.waiting == 2'd1 && !ready;
      hit[PASSES][P_SOURCE] = run && !pass_busy && !start && !waiting && ready;
      hit[PASSES][P_READING] = run && !pass_busy && !start && !waiting && !ready && reading;
      hit[PASSES][P_NOT_READ] = run && !pass_busy && !start && !waiting && !ready && !reading && tb.dut.u_refine.frame_active;
      hit[PASSES][P_IDLE] = run && !pass_busy && !start && !waiting && !ready && !reading && !tb.dut.u_refine.frame_active;
      hit[PASSES][P_RESET] = rst;
    end

    // Refinement reads into the region slots
    begin
      logic read_busy;
      logic granted;
      logic by_interp;
      logic stopped;
      logic open;
      logic located;
      logic cols_ok;
      logic vector;

      read_busy = tb.dut.u_refine.read_busy;
      granted = tb.dut.u_refine.rd_ready;
      by_interp = |(tb.dut.u_sched.rf_use & tb.dut.u_sched.ip_busy);
      stopped = run && !read_busy && !tb.dut.u_refine.read_start;
      open = tb.dut.u_refine.frame_active && tb.dut.u_refine.strip_active;
      located = tb.dut.u_refine.prep_valid;
      cols_ok = (tb.dut.u_refine.fill_cols > tb.dut.u_refine.prep_col_hi);
      vector = tb.dut.u_refine.vec_full || tb.dut.u_refine.vec_valid;

      hit[READS][Q_GRANT] = run && read_busy && granted;
      hit[READS][Q_HELD_INTERP] = run && read_busy && !granted && by_interp;
      hit[READS][Q_HELD_FILL] = run && read_busy && !granted && !by_interp;
      hit[READS][Q_START] = run && !read_busy && tb.dut.u_refine.read_start;
      hit[READS][Q_IDLE] = stopped && !open;
      hit[READS][Q_STRIP] = stopped && open && (tb.dut.u_refine.strip != tb.dut.u_refine.job_strip);
      hit[READS][Q_VECTOR] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && !located && !vector;
      hit[READS][Q_SETUP] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && !located && vector;
      hit[READS][Q_COLUMNS] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && located && !cols_ok;
      hit[READS][Q_SLOT] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && located && cols_ok
                           && tb.dut.u_refine.slots_used == 2'd3;
      hit[READS][Q_CONTEXT] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && located && cols_ok
                              && tb.dut.u_refine.slots_used != 2'd3 && tb.dut.u_refine.ctx_count == 3'd4;
      hit[READS][Q_RESET] = rst;
    end

    // Window fill, seen from its write port
    begin
      logic held;
      logic idle;
      logic taken;
      logic interp_ok;
      logic refine_ok;

      held = tb.dut.u_fill.fill_wr_valid;
      idle = tb.dut.u_fill.frame_idle;
      taken = tb.dut.u_fill.take;
      interp_ok = tb.dut.u_fill.ip_done || (tb.dut.u_fill.in_col_triple <= tb.dut.u_fill.ip_limit);
      refine_ok = tb.dut.u_fill.rf_done || (tb.dut.u_fill.in_col_triple <= tb.dut.u_fill.rf_limit);

      hit[FILL][F_WRITE] = run && held && tb.dut.u_fill.fill_wr_ready;
      hit[FILL][F_BANKS] = run && held && !tb.dut.u_fill.fill_wr_ready;
      hit[FILL][F_TRANSIT] = run && !held && taken;
      hit[FILL][F_REF] = run && !held && !taken && !idle && !tb.dut.u_fill.in_done && interp_ok && refine_ok;
      hit[FILL][F_LIVE_INTERP] = run && !held && !idle && !tb.dut.u_fill.in_done && !interp_ok;
      hit[FILL][F_LIVE_REFINE] = run && !held && !idle && !tb.dut.u_fill.in_done && interp_ok && !refine_ok;
      hit[FILL][F_TURN] = run && !held && !idle && tb.dut.u_fill.in_done;
      hit[FILL][F_IDLE] = run && !held && idle;
      hit[FILL][F_RESET] = rst;
    end

    // Output port
    begin
      logic valid;
      logic ready;
      logic queued;

      valid = tb.dut.s_out_valid;
      ready = tb.dut.s_out_ready;
      queued = (tb.dut.u_predict.u_tfilt.out_count != 6'd0);

      hit[PORT][O_BEAT] = run && valid && ready;
      hit[PORT][O_STALL] = run && valid && !ready;
      hit[PORT][O_EMPTY] = run && !valid && !queued;
      hit[PORT][O_HELD] = run && !valid && queued && !tb.dut.u_predict.u_tfilt.out_valid;
      hit[PORT][O_ENTER] = run && !valid && tb.dut.u_predict.u_tfilt.out_valid;
      hit[PORT][O_RESET] = rst;
    end

    // Break the classification on request
    if (fault == "cause")
      hit[INTERP][I_ISSUE] = 1'b0;
    if (fault == "double")
      hit[FILL][F_IDLE] = hit[FILL][F_IDLE] | rst;

    // Place the cycle in its slots
    beat_now = tb.dut.s_out_valid && tb.dut.s_out_ready;
    latest = beats + longint'(beat_now) - 1;
    in_window = (latest >= 0) && (beats < frame_beats);
    slot_total = 0;
    slot_list[slot_total++] = SLOT_WHOLE;
    if (in_window) begin
      int row;
      int segment;
      slot_list[slot_total++] = SLOT_WINDOW;
      row = int'(latest / row_beats);
      if ((latest % row_beats) < row_beats - 24)
        slot_list[slot_total++] = SLOT_BLOCKS;
      segment = (latest % row_beats == row_beats - 1 && !beat_now) ? 2 * row + 1 : 2 * row;
      if (segment < SEGMENTS)
        slot_list[slot_total++] = SLOT_SEGMENT + segment;
    end
    if (!frame_seen)
      slot_list[slot_total++] = SLOT_PHASE;
    else if (frames_done > 0 || tb.dut.u_fill.frame_idle)
      slot_list[slot_total++] = SLOT_PHASE + PHASES - 1;
    else if (strip_index + 1 < PHASES - 1)
      slot_list[slot_total++] = SLOT_PHASE + 1 + strip_index;

    // Count one cause per unit, and report a cycle with none or several
    for (int u = 0; u < UNITS; u++) begin
      int found;
      int cause;
      found = 0;
      cause = -1;
      for (int c = 0; c < CAUSES; c++) begin
        if (hit[u][c]) begin
          found++;
          cause = c;
        end
      end
      if (found != 1) begin
        if (cause_errors < 10)
          $display("[accounting] ERROR at cycle %0d: %s has %0d causes (%b)", edges, unit_name[u], found, hit[u]);
        cause_errors++;
      end
      for (int s = 0; s < slot_total; s++)
        for (int c = 0; c < CAUSES; c++)
          if (hit[u][c] && !(fault == "count" && u == INTERP && c == I_ROW_SETUP))
            count[slot_list[s]][u][c]++;
    end

    // Count the bank states
    begin
      int use_total;
      int states [BANK_STATES];
      states[B_INTERP] = ones(tb.dut.u_sched.ip_busy);
      states[B_FILL] = ones(tb.dut.u_sched.fill_write);
      states[B_PARK] = ones(tb.dut.u_sched.park_write);
      states[B_REFINE] = ones(tb.dut.u_sched.rf_read);
      states[B_IDLE] = 16 - ones(tb.dut.u_sched.next_ce);
      use_total = states[B_INTERP] + states[B_FILL] + states[B_PARK] + states[B_REFINE];
      if (use_total + states[B_IDLE] != 16) begin
        if (bank_errors < 10)
          $display("[accounting] ERROR at cycle %0d: %0d bank uses for %0d enabled banks", edges, use_total,
                   16 - states[B_IDLE]);
        bank_errors++;
      end
      for (int s = 0; s < slot_total; s++)
        for (int b = 0; b < BANK_STATES; b++)
          bank_use[slot_list[s]][b] += states[b];
    end

    // Count fill beats and columns
    for (int s = 0; s < slot_total; s++) begin
      cycles[slot_list[s]]++;
      if (tb.dut.u_fill.written)
        fill_beats[slot_list[s]]++;
      if (tb.dut.u_fill.written && tb.dut.u_fill.beat_last[tb.dut.u_fill.read_ptr])
        fill_columns[slot_list[s]]++;
    end

    // Record the strip and row events
    if (run && tb.dut.u_fill.frame_start && !frame_seen) begin
      frame_seen = 1'b1;
      $display("[accounting] frame start at cycle %0d, %0d x %0d blocks", edges, bw, bh);
    end
    if (run && frame_seen && frames_done == 0 && !tb.dut.u_fill.frame_idle && strip_index < MAX_STRIPS) begin
      if (strip_start[strip_index] < 0) begin
        strip_start[strip_index] = edges;
        $display("[accounting] strip %0d starts at cycle %0d", strip, edges);
      end
      if (tb.dut.u_fill.in_done && strip_taken[strip_index] < 0)
        strip_taken[strip_index] = edges;
      if (tb.dut.u_fill.strip_end)
        strip_end[strip_index] = edges;
      if (tb.dut.u_predict.u_interp.row_done && !tb.dut.u_predict.u_interp.new_strip && interp_done[strip_index] < 0)
        interp_done[strip_index] = edges;
      if (tb.dut.u_refine.row_done && refine_done[strip_index] < 0)
        refine_done[strip_index] = edges;
      if (tb.dut.u_predict.u_interp.blk_start && first_block[strip_index] < 0) begin
        first_block[strip_index] = edges;
        first_block_cols[strip_index] = int'(tb.dut.u_fill.fill_cols);
      end
      if (tb.dut.u_predict.u_interp.u_rdseq.build && first_row[strip_index] < 0)
        first_row[strip_index] = edges;
    end
    if (run && frame_seen && tb.dut.u_fill.frame_done) begin
      frames_done++;
      $display("[accounting] frame done at cycle %0d", edges);
    end
    if (beat_now && beats < frame_beats) begin
      int row;
      row = int'(beats / row_beats);
      if (row < MAX_STRIPS) begin
        if (row_first_beat[row] < 0)
          row_first_beat[row] = edges;
        row_last_beat[row] = edges;
      end
      if (first_beat < 0) begin
        first_beat = edges;
        $display("[accounting] first s_out beat at cycle %0d", edges);
      end
      last_beat = edges;
      if (beats + 1 == frame_beats)
        $display("[accounting] last s_out beat of the frame at cycle %0d", edges);
    end
    // Follow each interpolator row from its setup cycle to its last grant
    if (run && frame_seen && frames_done == 0) begin
      if (!tb.dut.u_predict.u_interp.u_rdseq.busy && tb.dut.u_predict.u_interp.u_rdseq.build) begin
        row_open = 1;
        row_index_now = int'(tb.dut.u_predict.u_interp.u_rdseq.s_index);
        row_length = 1;
        row_prime_now = 0;
        row_shifted_now = 0;
      end else if (tb.dut.u_predict.u_interp.u_rdseq.busy && row_open != 0) begin
        row_length++;
        if (tb.dut.u_predict.u_interp.u_rdseq.priming)
          row_prime_now++;
        else
          row_shifted_now++;
        if (tb.dut.u_predict.u_interp.u_rdseq.row_issued) begin
          row_count[row_index_now]++;
          row_cycles[row_index_now] += row_length;
          row_prime[row_index_now] += row_prime_now;
          row_shifted[row_index_now] += row_shifted_now;
          if (row_length > 2)
            row_over[row_index_now]++;
          if (row_shifted_now > 2)
            row_excess[row_index_now] += row_shifted_now - 2;
          row_spread[row_index_now][row_length < 15 ? row_length : 15]++;
          row_open = 0;
        end
      end
    end

    // Time the half-pel best
    if (run && tb.dut.u_refine.pass_end && !tb.dut.u_refine.pass_tag.quarter)
      half_ends.push_back(edges);
    if (run && tb.dut.u_refine.half_result && half_ends.size() != 0) begin
      longint delay;
      delay = edges - half_ends.pop_front();
      best_delay_sum += delay;
      best_count++;
      if (delay > best_delay_max)
        best_delay_max = delay;
    end

    // Print the readers and the fill in the trace window
    if (edges >= trace_from && edges < trace_to)
      $display("[trace] %0d interp col %0d next %0d busy %0d prime %0d s %0d t %0d sets %0d | refine read %0d busy %0d slots %0d pass %0d quarter %0d waiting %0d known %0d regions %0d | fill col %0d cols %0d held %0d",
               edges, tb.dut.u_predict.u_interp.blk_col, tb.dut.ip_next_col, tb.dut.u_predict.u_interp.u_rdseq.busy,
               tb.dut.u_predict.u_interp.u_rdseq.priming, tb.dut.u_predict.u_interp.u_rdseq.s_valid,
               tb.dut.u_predict.u_interp.u_rdseq.t_valid, tb.dut.u_predict.u_interp.queue_count, tb.dut.u_refine.read_col,
               tb.dut.u_refine.read_busy, tb.dut.u_refine.slots_used, tb.dut.u_refine.pass_busy,
               tb.dut.u_refine.pass_tag.quarter, tb.dut.u_refine.waiting, tb.dut.u_refine.half_known,
               tb.dut.u_refine.regions_ready, tb.dut.u_fill.in_col, tb.dut.u_fill.fill_cols, tb.dut.u_fill.held);

    if (beat_now)
      beats++;
    edges++;
  end

  // Report
  localparam int STDOUT = 32'h8000_0001;
  int report;

  // Write a line to the report, and to the log as well when the report is a file
  task automatic note(string line);
    $fdisplay(report, "%s", line);
    if (report != STDOUT)
      $display("%s", line);
  endtask

  function automatic string pad(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string lead(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {" ", result};
    return result;
  endfunction

  function automatic string slot_title(int slot, int bh);
    if (slot == SLOT_WHOLE)
      return "whole run";
    if (slot == SLOT_WINDOW)
      return "output window (first to last s_out beat)";
    if (slot == SLOT_BLOCKS)
      return "block intervals of cycles_per_block (first beat of block (r, 0) to first beat of block (r, BW-1))";
    if (slot >= SLOT_SEGMENT && slot < SLOT_PHASE) begin
      int segment;
      segment = slot - SLOT_SEGMENT;
      if (segment % 2 == 0)
        return $sformatf("output window, row %0d (its first to last s_out beat)", segment / 2);
      return $sformatf("output window, turn from row %0d to row %0d (between their beats)", segment / 2, segment / 2 + 1);
    end
    if (slot == SLOT_PHASE)
      return "whole run, before the frame";
    if (slot == SLOT_PHASE + PHASES - 1)
      return "whole run, after the frame";
    return $sformatf("whole run, strip %0d (fill on strip %0d)", slot - SLOT_PHASE - 2, slot - SLOT_PHASE - 2);
  endfunction

  function automatic int slot_blocks(int slot, int bw, int bh);
    if (slot == SLOT_WHOLE || slot == SLOT_WINDOW || slot == SLOT_PHASE || slot == SLOT_PHASE + PHASES - 1)
      return bw * bh;
    if (slot == SLOT_BLOCKS)
      return (bw - 1) * bh;
    return bw;
  endfunction

  task automatic print_slot(int slot, int bw, int bh, bit all_rows);
    int blocks;
    blocks = slot_blocks(slot, bw, bh);
    $fdisplay(report, "");
    $fdisplay(report, "== %s: %0d cycles, per block over %0d blocks ==", slot_title(slot, bh), cycles[slot], blocks);
    $fdisplay(report, "%s%s%s%s%s", pad("unit", 19), pad("cause", 42), lead("cycles", 9), lead("a block", 10), lead("share", 9));
    for (int u = 0; u < UNITS; u++) begin
      longint sum;
      sum = 0;
      for (int c = 0; c < cause_total[u]; c++) begin
        sum += count[slot][u][c];
        if (all_rows || count[slot][u][c] != 0)
          $fdisplay(report, "%s%s%s%s%s", pad(unit_name[u], 19), pad(cause_name[u][c], 42),
                    lead($sformatf("%0d", count[slot][u][c]), 9),
                    lead($sformatf("%0.2f", real'(count[slot][u][c]) / real'(blocks)), 10),
                    lead($sformatf("%0.1f%%", cycles[slot] == 0 ? 0.0 : 100.0 * real'(count[slot][u][c]) / real'(cycles[slot])), 9));
      end
      $fdisplay(report, "%s%s%s%s%s", pad(unit_name[u], 19), pad("total", 42), lead($sformatf("%0d", sum), 9),
                lead($sformatf("%0.2f", real'(sum) / real'(blocks)), 10),
                lead($sformatf("%0.1f%%", cycles[slot] == 0 ? 0.0 : 100.0 * real'(sum) / real'(cycles[slot])), 9));
    end
    $fdisplay(report, "%s%s%s%s%s", pad("fill", 19), pad("beats written, columns completed", 42),
              lead($sformatf("%0d", fill_beats[slot]), 9), lead($sformatf("%0d", fill_columns[slot]), 10), lead("", 9));
  endtask

  task automatic print_banks(int slot, int bw, int bh);
    int blocks;
    blocks = slot_blocks(slot, bw, bh);
    $fdisplay(report, "");
    $fdisplay(report, "== bank accesses, %s: %0d bank cycles, words a block over %0d blocks ==", slot_title(slot, bh),
              16 * cycles[slot], blocks);
    for (int b = 0; b < BANK_STATES; b++)
      $fdisplay(report, "%s%s%s%s%s", pad("banks", 19), pad(bank_name[b], 42), lead($sformatf("%0d", bank_use[slot][b]), 9),
                lead($sformatf("%0.1f", real'(bank_use[slot][b]) / real'(blocks)), 10),
                lead($sformatf("%0.1f%%", cycles[slot] == 0 ? 0.0 : 100.0 * real'(bank_use[slot][b]) / real'(16 * cycles[slot])), 9));
  endtask

  function automatic string relative(longint event_cycle, longint origin);
    if (event_cycle < 0)
      return "none";
    return $sformatf("%0d", event_cycle - origin);
  endfunction

  task automatic print_best();
    $fdisplay(report, "");
    $fdisplay(report, "== refinement: %0d half-pel bests, %0.1f cycles on average and %0d at most from the pass's last row ==",
              best_count, best_count == 0 ? 0.0 : real'(best_delay_sum) / real'(best_count), best_delay_max);
  endtask

  task automatic print_strips(int bw, int bh);
    $fdisplay(report, "");
    $fdisplay(report, "== strips: cycles from the strip's first cycle ==");
    $fdisplay(report, "%s%s%s%s%s%s%s%s", pad("strip", 7), lead("start", 8), lead("length", 8), lead("cols in", 9),
              lead("interp", 8), lead("refine", 8), lead("block 0", 9), lead("row 0", 7));
    for (int i = 0; i < MAX_STRIPS && i <= bh; i++) begin
      if (strip_start[i] < 0)
        continue;
      $fdisplay(report, "%s%s%s%s%s%s%s%s   (block 0 started with %0d columns)", pad($sformatf("%0d", i - 1), 7),
                lead($sformatf("%0d", strip_start[i]), 8), lead(relative(strip_end[i] + 1, strip_start[i]), 8),
                lead(relative(strip_taken[i], strip_start[i]), 9), lead(relative(interp_done[i], strip_start[i]), 8),
                lead(relative(refine_done[i], strip_start[i]), 8), lead(relative(first_block[i], strip_start[i]), 9),
                lead(relative(first_row[i], strip_start[i]), 7), first_block_cols[i]);
    end
    $fdisplay(report, "cols in: all columns taken; interp, refine: the reader reports its row done; block 0: first");
    $fdisplay(report, "block start of the blended row; row 0: its first row setup cycle");
  endtask

  task automatic print_rows(int bw, int bh);
    $fdisplay(report, "");
    $fdisplay(report, "== output rows and strip turns ==");
    for (int r = 0; r < bh && r < MAX_STRIPS; r++) begin
      longint span;
      span = row_last_beat[r] - row_first_beat[r] + 1;
      $fdisplay(report, "row %0d: beats from cycle %0d to %0d, %0d cycles, %0.2f cycles a block", r, row_first_beat[r],
                row_last_beat[r], span, real'(span) / real'(bw));
      if (r + 1 < bh && r + 1 < MAX_STRIPS) begin
        longint gap;
        int blend_strip;
        gap = row_first_beat[r + 1] - row_last_beat[r] - 1;
        blend_strip = r + 2;
        $fdisplay(report, "turn %0d to %0d: %0d cycles without a beat; from the last beat of row %0d:", r, r + 1, gap, r);
        $fdisplay(report, "  interpolator reports row %0d done at %s, the fill ends strip %0d at %s", r,
                  relative(interp_done[r + 1], row_last_beat[r]), r, relative(strip_end[r + 1], row_last_beat[r]));
        $fdisplay(report, "  block (%0d, 0) starts at %s with %0d columns of strip %0d, its first row setup at %s", r + 1,
                  relative(first_block[blend_strip], row_last_beat[r]), first_block_cols[blend_strip], r + 1,
                  relative(first_row[blend_strip], row_last_beat[r]));
        $fdisplay(report, "  from the fill's strip end to block (%0d, 0) start: %0d cycles", r + 1,
                  first_block[blend_strip] - strip_end[r + 1]);
      end
    end
  endtask

  task automatic print_row_kinds();
    $fdisplay(report, "");
    $fdisplay(report, "== interpolator rows by output row: cycles a row from the setup cycle to the last grant ==");
    $fdisplay(report, "%s%s%s%s%s%s%s", pad("row", 10), lead("rows", 7), lead("cycles", 9), lead("prime", 9),
              lead("shifted", 9), lead("over 2", 8), lead("shifted over 2", 16));
    for (int i = 0; i < 12; i++) begin
      real rows;
      rows = (row_count[i] == 0) ? 1.0 : real'(row_count[i]);
      $fdisplay(report, "%s%s%s%s%s%s%s", pad(i < 8 ? $sformatf("luma %0d", i) : $sformatf("chroma %0d", i - 8), 10),
                lead($sformatf("%0d", row_count[i]), 7), lead($sformatf("%0.2f", real'(row_cycles[i]) / rows), 9),
                lead($sformatf("%0.2f", real'(row_prime[i]) / rows), 9),
                lead($sformatf("%0.2f", real'(row_shifted[i]) / rows), 9), lead($sformatf("%0d", row_over[i]), 8),
                lead($sformatf("%0d", row_excess[i]), 16));
    end
    $fdisplay(report, "cycles: the setup cycle, prime loads and shifted reads of a row, waits before its setup excluded;");
    $fdisplay(report, "over 2: rows that took more than two cycles; shifted over 2: cycles of shifted reads beyond two");
    $fdisplay(report, "");
    $fdisplay(report, "== interpolator rows by output row and length: cycles x rows (15 stands for 15 or more) ==");
    for (int i = 0; i < 12; i++) begin
      string line;
      line = pad(i < 8 ? $sformatf("luma %0d", i) : $sformatf("chroma %0d", i - 8), 10);
      for (int n = 0; n < 16; n++)
        if (row_spread[i][n] != 0)
          line = {line, $sformatf("  %0d x %0d", n, row_spread[i][n])};
      $fdisplay(report, "%s", line);
    end
  endtask

  final begin
    string path;
    int bw;
    int bh;
    int failures;
    longint bench_total;
    longint bench_window;

    bw = int'(tb.dut.cfg_bw);
    bh = int'(tb.dut.cfg_bh);
    if (!$value$plusargs("accounting_report=%s", path))
      path = "";
    if (path == "")
      report = STDOUT;
    else
      report = $fopen(path, "w");
    if (report == 0) begin
      $display("[accounting] cannot write %s", path);
      report = STDOUT;
    end

    $fdisplay(report, "cycle accounting of test %s: %0d x %0d blocks, %0d cycles", tb.test_name, bw, bh, edges);
    print_slot(SLOT_WINDOW, bw, bh, 1'b1);
    print_slot(SLOT_BLOCKS, bw, bh, 1'b1);
    print_slot(SLOT_WHOLE, bw, bh, 1'b1);
    for (int s = SLOT_SEGMENT; s < SLOT_PHASE; s++)
      if (cycles[s] != 0)
        print_slot(s, bw, bh, 1'b0);
    for (int s = SLOT_PHASE; s < SLOTS; s++)
      if (cycles[s] != 0)
        print_slot(s, bw, bh, 1'b0);
    print_banks(SLOT_WINDOW, bw, bh);
    print_banks(SLOT_WHOLE, bw, bh);
    print_row_kinds();
    print_best();
    print_strips(bw, bh);
    print_rows(bw, bh);

    // Check the tallies
    failures = 0;
    $fdisplay(report, "");
    if (cause_errors != 0) begin
      note($sformatf("check: %0d unit cycles have no cause or more than one", cause_errors));
      failures++;
    end
    if (bank_errors != 0) begin
      note($sformatf("check: %0d cycles give a bank two states", bank_errors));
      failures++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      longint bank_sum;
      for (int u = 0; u < UNITS; u++) begin
        longint sum;
        sum = 0;
        for (int c = 0; c < CAUSES; c++)
          sum += count[s][u][c];
        if (sum != cycles[s]) begin
          note($sformatf("check: the causes of %s add up to %0d cycles in %s, not %0d", unit_name[u], sum,
                         slot_title(s, bh), cycles[s]));
          failures++;
        end
      end
      bank_sum = 0;
      for (int b = 0; b < BANK_STATES; b++)
        bank_sum += bank_use[s][b];
      if (bank_sum != 16 * cycles[s]) begin
        note($sformatf("check: bank states add up to %0d in %s, not %0d", bank_sum, slot_title(s, bh), 16 * cycles[s]));
        failures++;
      end
    end

    // Hold the slots to the bench's own figures
    bench_window = tb.last_out_cycle - tb.first_out_cycle + 1;
    bench_total = 0;
    for (int b = 0; b < bw * bh && b < 4096; b++)
      if (b % bw != 0)
        bench_total += tb.block_start[b] - tb.block_start[b - 1];
    if (frames_done != 1) begin
      note($sformatf("check: the run completed %0d frames, and the windows hold for one only", frames_done));
      failures++;
    end
    if (cycles[SLOT_WHOLE] != tb.cycle) begin
      note($sformatf("check: %0d cycles counted, the bench counts %0d", cycles[SLOT_WHOLE], tb.cycle));
      failures++;
    end
    if (cycles[SLOT_WINDOW] != bench_window || first_beat != tb.first_out_cycle || last_beat != tb.last_out_cycle) begin
      note($sformatf("check: output window of cycles %0d to %0d, the bench's is %0d to %0d", first_beat, last_beat,
                     tb.first_out_cycle, tb.last_out_cycle));
      failures++;
    end
    if (cycles[SLOT_BLOCKS] != bench_total) begin
      note($sformatf("check: %0d cycles of block intervals, the bench's cycles_per_block sums %0d", cycles[SLOT_BLOCKS],
                     bench_total));
      failures++;
    end
    $fdisplay(report, "bench figures: output window %0d cycles (%0.1f Msamples/s), block intervals %0d cycles (%0.1f a block)",
              bench_window, 4.0 * real'(tb.out_beats_total) / (real'(bench_window) * tb.period_ns) * 1000.0, bench_total,
              real'(bench_total) / real'((bw - 1) * bh));

    // Close with the verdict
    if (failures == 0) begin
      note($sformatf("ACCOUNTING PASS: %0d units, every cycle of %0d has one cause, every sum matches", UNITS, edges));
    end else begin
      note($sformatf("ACCOUNTING FAIL: %0d checks failed", failures));
      $error("cycle accounting failed %0d checks", failures);
    end
    if (report != STDOUT)
      $fclose(report);
  end

endmodule
