// Cycle accounting of a bench run
`timescale 1ns / 1ps

module mctf_accounting;

  // Units
  localparam int INTERP = 0;
  localparam int HALF = 1;
  localparam int QUARTER = 2;
  localparam int READS = 3;
  localparam int FILL = 4;
  localparam int PORT = 5;
  localparam int UNITS = 6;
  localparam int CAUSES = 24;

  // Interpolator causes
  localparam int I_ROW = 0;
  localparam int I_PACE = 1;
  localparam int I_READS = 2;
  localparam int I_PRIME_START = 3;
  localparam int I_PRIME_CHROMA_START = 4;
  localparam int I_PRIME_LUMA_SWITCH = 5;
  localparam int I_PRIME_CHROMA_SWITCH = 6;
  localparam int I_SOURCE = 7;
  localparam int I_ROOM = 8;
  localparam int I_SETUP = 9;
  localparam int I_SETUP_SET = 10;
  localparam int I_SETUP_TURN = 11;
  localparam int I_EVENT = 12;
  localparam int I_START_WAIT = 13;
  localparam int I_BLOCK_START = 14;
  localparam int I_SET_REFINE = 15;
  localparam int I_SET_QUEUE = 16;
  localparam int I_SET_LATENCY = 17;
  localparam int I_COLUMNS = 18;
  localparam int I_ROW_DONE = 19;
  localparam int I_NEW_STRIP = 20;
  localparam int I_NO_ROW = 21;
  localparam int I_IDLE = 22;
  localparam int I_RESET = 23;

  // Half-pel engine causes
  localparam int H_PASS = 0;
  localparam int H_FOLLOW = 1;
  localparam int H_START = 2;
  localparam int H_SOURCE = 3;
  localparam int H_READING = 4;
  localparam int H_NOT_READ = 5;
  localparam int H_IDLE = 6;
  localparam int H_RESET = 7;

  // Quarter-pel engine causes
  localparam int U_PASS = 0;
  localparam int U_START = 1;
  localparam int U_BEST = 2;
  localparam int U_HALF = 3;
  localparam int U_HALF_WAITS = 4;
  localparam int U_IDLE = 5;
  localparam int U_RESET = 6;

  // Refinement read causes
  localparam int Q_GRANT = 0;
  localparam int Q_HELD_INTERP = 1;
  localparam int Q_HELD_FILL = 2;
  localparam int Q_START = 3;
  localparam int Q_SETUP = 4;
  localparam int Q_VECTOR = 5;
  localparam int Q_COLUMNS = 6;
  localparam int Q_REACH = 7;
  localparam int Q_SLOT_QUARTER = 8;
  localparam int Q_SLOT_BEST = 9;
  localparam int Q_SLOT_HALF = 10;
  localparam int Q_SLOT_OTHER = 11;
  localparam int Q_STRIP = 12;
  localparam int Q_IDLE = 13;
  localparam int Q_RESET = 14;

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
    unit_name[HALF] = "half-pel engine";
    unit_name[QUARTER] = "quarter-pel engine";
    unit_name[READS] = "refinement reads";
    unit_name[FILL] = "window fill";
    unit_name[PORT] = "s_out port";
    foreach (cause_total[u])
      cause_total[u] = 0;

    name_cause(INTERP, I_ROW, "own read placed, row leaves");
    name_cause(INTERP, I_PACE, "second cycle of the row");
    name_cause(INTERP, I_READS, "row's other reads not all placed");
    name_cause(INTERP, I_PRIME_START, "primes not in, block start (luma row 0)");
    name_cause(INTERP, I_PRIME_CHROMA_START, "primes not in, chroma row 0");
    name_cause(INTERP, I_PRIME_LUMA_SWITCH, "primes not in, lower neighbours (luma row 4)");
    name_cause(INTERP, I_PRIME_CHROMA_SWITCH, "primes not in, lower neighbours (chroma row 2)");
    name_cause(INTERP, I_SOURCE, "waiting for source beats");
    name_cause(INTERP, I_ROOM, "waiting for output room");
    name_cause(INTERP, I_SETUP, "row in setup stages");
    name_cause(INTERP, I_SETUP_SET, "row in setup stages after a set wait");
    name_cause(INTERP, I_SETUP_TURN, "row in setup stages after a turn");
    name_cause(INTERP, I_EVENT, "setup stage on a prime event");
    name_cause(INTERP, I_START_WAIT, "block waits for its prime events");
    name_cause(INTERP, I_BLOCK_START, "block start cycle");
    name_cause(INTERP, I_SET_REFINE, "neighbour set, refinement behind");
    name_cause(INTERP, I_SET_QUEUE, "neighbour set, s_vec queue full");
    name_cause(INTERP, I_SET_LATENCY, "neighbour set, store latency");
    name_cause(INTERP, I_COLUMNS, "waiting for window columns");
    name_cause(INTERP, I_ROW_DONE, "row done, waiting for strip turn");
    name_cause(INTERP, I_NEW_STRIP, "strip turn, first cycle");
    name_cause(INTERP, I_NO_ROW, "no row to blend (strip -1)");
    name_cause(INTERP, I_IDLE, "idle between frames");
    name_cause(INTERP, I_RESET, "reset");

    name_cause(HALF, H_PASS, "half-pel pass, row fed");
    name_cause(HALF, H_FOLLOW, "half-pel pass, next region row not in");
    name_cause(HALF, H_START, "pass start");
    name_cause(HALF, H_SOURCE, "waiting for source beats");
    name_cause(HALF, H_READING, "waiting for a region, read running");
    name_cause(HALF, H_NOT_READ, "waiting for a region, read not started");
    name_cause(HALF, H_IDLE, "idle, no row to refine");
    name_cause(HALF, H_RESET, "reset");

    name_cause(QUARTER, U_PASS, "quarter-pel pass");
    name_cause(QUARTER, U_START, "pass start");
    name_cause(QUARTER, U_BEST, "waiting for the half-pel best");
    name_cause(QUARTER, U_HALF, "waiting, half-pel pass running");
    name_cause(QUARTER, U_HALF_WAITS, "waiting, half-pel engine waits");
    name_cause(QUARTER, U_IDLE, "idle, no row to refine");
    name_cause(QUARTER, U_RESET, "reset");

    name_cause(READS, Q_GRANT, "row read granted");
    name_cause(READS, Q_HELD_INTERP, "bank grants, banks held by interpolator");
    name_cause(READS, Q_HELD_FILL, "bank grants, banks held by fill");
    name_cause(READS, Q_START, "read start");
    name_cause(READS, Q_SETUP, "region setup");
    name_cause(READS, Q_VECTOR, "waiting for the vector beat");
    name_cause(READS, Q_COLUMNS, "waiting for window columns");
    name_cause(READS, Q_REACH, "vector held back, lead over n_bsrc");
    name_cause(READS, Q_SLOT_QUARTER, "slots full, oldest in quarter-pel pass");
    name_cause(READS, Q_SLOT_BEST, "slots full, oldest waits for its best");
    name_cause(READS, Q_SLOT_HALF, "slots full, oldest in half-pel pass");
    name_cause(READS, Q_SLOT_OTHER, "slots full, oldest not started");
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
  // count drops the interpolator's second row cycles from the tallies, cause
  // clears its own-read cause, double gives the fill a second cause in reset.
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
  longint segment_reads [SLOTS][3];
  longint ports_full [SLOTS][CAUSES];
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
    foreach (segment_reads[s, k])
      segment_reads[s][k] = 0;
    foreach (ports_full[s, c])
      ports_full[s][c] = 0;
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

  // Interpolator rows by output row, luma 0 to 7 and chroma 0 to 3, each from
  // the previous row's own read to its own
  longint row_count [12];
  longint row_cycles [12];
  longint row_prime [12];
  longint row_reads [12];
  longint row_empty [12];
  longint row_over [12];
  longint row_spread [12][16];
  longint last_anchor;
  longint lost_prime;
  longint lost_reads;
  longint lost_empty;

  initial begin
    foreach (row_count[i]) begin
      row_count[i] = 0;
      row_cycles[i] = 0;
      row_prime[i] = 0;
      row_reads[i] = 0;
      row_empty[i] = 0;
      row_over[i] = 0;
      foreach (row_spread[i][n])
        row_spread[i][n] = 0;
    end
    last_anchor = -1;
    lost_prime = 0;
    lost_reads = 0;
    lost_empty = 0;
  end

  // What last emptied the interpolator's row stages
  localparam int ORIGIN_NONE = 0;
  localparam int ORIGIN_SET = 1;
  localparam int ORIGIN_TURN = 2;
  int origin;
  int origin_next;

  // Half-pel bests between their pass's last row and the handover
  bit best_pending;

  initial begin
    origin = ORIGIN_NONE;
    best_pending = 1'b0;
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

  // Block timeline of refinement and of the interpolator's neighbour sets,
  // each event counted in block order
  localparam int MAX_BLOCKS = 4096;
  localparam int E_READ_START = 0;
  localparam int E_READ_END = 1;
  localparam int E_REGION = 2;
  localparam int E_HALF_START = 3;
  localparam int E_HALF_END = 4;
  localparam int E_BEST = 5;
  localparam int E_QUARTER_END = 6;
  localparam int E_STORED = 7;
  localparam int E_SET_ASKED = 8;
  localparam int E_SET_IN = 9;
  localparam int E_BLOCK_START = 10;
  localparam int EVENTS = 11;
  longint event_cycle [EVENTS][MAX_BLOCKS];
  int event_count [EVENTS];
  int read_lead [MAX_BLOCKS];

  initial begin
    foreach (event_count[e])
      event_count[e] = 0;
  end

  task automatic mark(int event_kind, longint cycle_now);
    if (event_count[event_kind] < MAX_BLOCKS)
      event_cycle[event_kind][event_count[event_kind]] = cycle_now;
    event_count[event_kind]++;
  endtask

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
    // A row leaves with its own read (the anchor), and the read may not be
    // placed in the cycle after, so a row takes two cycles at best. Every
    // other cycle is a loss, charged to what holds the anchor back.
    begin
      logic anchor;
      logic lost;
      logic cur_valid;
      logic claimed;
      logic reads_in;
      logic primes_in;
      logic [3:0] cur_index;
      logic pipe;
      logic event_setup;
      logic blk_loaded;
      logic blending;
      logic waiting_set;
      logic queue_full;
      logic refined;
      logic asked;
      int blk_col;
      int request_row;
      int request_col;
      int done_row;
      int done_col;

      anchor = tb.dut.u_predict.u_interp.u_rdseq.anchor;
      lost = run && !anchor && tb.dut.u_predict.u_interp.u_rdseq.cool == 2'd0;
      cur_valid = tb.dut.u_predict.u_interp.u_rdseq.cur_valid;
      claimed = tb.dut.u_predict.u_interp.u_rdseq.cur_claimed || tb.dut.u_predict.u_interp.u_rdseq.claim_cur;
      reads_in = &tb.dut.u_predict.u_interp.u_rdseq.cur_done;
      primes_in = (tb.dut.u_predict.u_interp.u_rdseq.cur.commit
                   & ~(tb.dut.u_predict.u_interp.u_rdseq.cur.chroma ? tb.dut.u_predict.u_interp.u_rdseq.chroma_held
                       : tb.dut.u_predict.u_interp.u_rdseq.luma_held)) == 6'd0;
      cur_index = tb.dut.u_predict.u_interp.u_rdseq.cur.index;
      pipe = tb.dut.u_predict.u_interp.u_rdseq.nxt_valid || tb.dut.u_predict.u_interp.u_rdseq.later_valid
             || (tb.dut.u_predict.u_interp.u_rdseq.t_valid && !tb.dut.u_predict.u_interp.u_rdseq.t_event)
             || tb.dut.u_predict.u_interp.u_rdseq.row_take;
      event_setup = (tb.dut.u_predict.u_interp.u_rdseq.t_valid && tb.dut.u_predict.u_interp.u_rdseq.t_event)
                    || tb.dut.u_predict.u_interp.u_rdseq.luma_take || tb.dut.u_predict.u_interp.u_rdseq.chroma_take;
      blk_loaded = tb.dut.u_predict.u_interp.blk_loaded;
      blending = tb.dut.u_predict.u_interp.blending;
      blk_col = int'(tb.dut.u_predict.u_interp.blk_col);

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

      // Rows on their way
      hit[INTERP][I_ROW] = run && anchor;
      hit[INTERP][I_PACE] = run && !anchor && !lost;
      hit[INTERP][I_SOURCE] = lost && cur_valid && !claimed && !tb.dut.u_predict.u_interp.src_ok;
      hit[INTERP][I_ROOM] = lost && cur_valid && !claimed && tb.dut.u_predict.u_interp.src_ok;
      hit[INTERP][I_READS] = lost && cur_valid && claimed && !reads_in;
      hit[INTERP][I_PRIME_START] = lost && cur_valid && claimed && reads_in && !primes_in && cur_index == 4'd0;
      hit[INTERP][I_PRIME_LUMA_SWITCH] = lost && cur_valid && claimed && reads_in && !primes_in && cur_index == 4'd4;
      hit[INTERP][I_PRIME_CHROMA_START] = lost && cur_valid && claimed && reads_in && !primes_in && cur_index == 4'd8;
      hit[INTERP][I_PRIME_CHROMA_SWITCH] = lost && cur_valid && claimed && reads_in && !primes_in && cur_index == 4'd10;

      // No row ready for its own read
      hit[INTERP][I_SETUP] = lost && !cur_valid && pipe && origin == ORIGIN_NONE;
      hit[INTERP][I_SETUP_SET] = lost && !cur_valid && pipe && origin == ORIGIN_SET;
      hit[INTERP][I_SETUP_TURN] = lost && !cur_valid && pipe && origin == ORIGIN_TURN;
      hit[INTERP][I_EVENT] = lost && !cur_valid && !pipe && event_setup;
      hit[INTERP][I_START_WAIT] = lost && !cur_valid && !pipe && !event_setup
                                  && (blk_loaded || (blending && blk_col < bw && tb.dut.u_predict.u_interp.queue_count != 2'd0
                                      && tb.dut.u_predict.u_interp.fill_cols > tb.dut.u_predict.u_interp.col_high
                                      && !tb.dut.u_predict.u_interp.blk_start));
      hit[INTERP][I_BLOCK_START] = lost && !cur_valid && !pipe && !event_setup && !blk_loaded && tb.dut.u_predict.u_interp.blk_start;

      // No block to start
      waiting_set = lost && !cur_valid && !pipe && !event_setup && !blk_loaded && blending && blk_col < bw
                    && tb.dut.u_predict.u_interp.queue_count == 2'd0;
      hit[INTERP][I_SET_REFINE] = waiting_set && asked && !refined;
      queue_full = tb.dut.u_vstore.reserved == 3'd4 && tb.dut.u_vstore.vec_ahead == 4'd0;
      hit[INTERP][I_SET_QUEUE] = waiting_set && asked && refined && queue_full;
      hit[INTERP][I_SET_LATENCY] = waiting_set && !(asked && (!refined || queue_full));
      hit[INTERP][I_COLUMNS] = lost && !cur_valid && !pipe && !event_setup && !blk_loaded && blending && blk_col < bw
                               && tb.dut.u_predict.u_interp.queue_count != 2'd0
                               && !(tb.dut.u_predict.u_interp.fill_cols > tb.dut.u_predict.u_interp.col_high);
      hit[INTERP][I_ROW_DONE] = lost && !cur_valid && !pipe && !event_setup && !blk_loaded && blending && blk_col >= bw;
      hit[INTERP][I_NEW_STRIP] = lost && !cur_valid && !pipe && !event_setup && !blk_loaded && !blending
                                 && tb.dut.u_predict.u_interp.new_strip;
      hit[INTERP][I_NO_ROW] = lost && !cur_valid && !pipe && !event_setup && !blk_loaded && !blending
                              && !tb.dut.u_predict.u_interp.new_strip && tb.dut.u_predict.u_interp.strip_active;
      hit[INTERP][I_IDLE] = lost && !cur_valid && !pipe && !event_setup && !blk_loaded && !blending
                            && !tb.dut.u_predict.u_interp.new_strip && !tb.dut.u_predict.u_interp.strip_active;
      hit[INTERP][I_RESET] = rst;

      // Remember what emptied the row stages until a row leaves again
      if (anchor)
        origin_next = ORIGIN_NONE;
      else if (hit[INTERP][I_SET_REFINE] || hit[INTERP][I_SET_QUEUE] || hit[INTERP][I_SET_LATENCY])
        origin_next = ORIGIN_SET;
      else if (hit[INTERP][I_COLUMNS] || hit[INTERP][I_ROW_DONE] || hit[INTERP][I_NEW_STRIP] || hit[INTERP][I_NO_ROW])
        origin_next = ORIGIN_TURN;
      else
        origin_next = origin;
    end

    // Refinement engines and their region slots
    begin
      logic half_busy;
      logic half_fed;
      logic quarter_busy;
      logic ready;
      logic reading;
      logic source_in;

      half_busy = tb.dut.u_refine.half_rotate || tb.dut.u_refine.half_stream || tb.dut.u_refine.half_feed;
      half_fed = tb.dut.u_refine.half_feed;
      quarter_busy = tb.dut.u_refine.quarter_busy;
      ready = (tb.dut.u_refine.regions_ready != 3'd0);
      reading = tb.dut.u_refine.read_busy || (tb.dut.u_refine.arrive_index != 4'd0);
      source_in = (tb.dut.u_refine.sources_ready != 2'd0);

      hit[HALF][H_PASS] = run && half_fed;
      hit[HALF][H_FOLLOW] = run && half_busy && !half_fed;
      hit[HALF][H_START] = run && !half_busy && tb.dut.u_refine.half_start;
      hit[HALF][H_SOURCE] = run && !half_busy && ready && !source_in;
      hit[HALF][H_READING] = run && !half_busy && !ready && reading;
      hit[HALF][H_NOT_READ] = run && !half_busy && !ready && !reading && tb.dut.u_refine.frame_active;
      hit[HALF][H_IDLE] = run && !half_busy && !ready && !reading && !tb.dut.u_refine.frame_active;
      hit[HALF][H_RESET] = rst;

      hit[QUARTER][U_PASS] = run && quarter_busy;
      hit[QUARTER][U_START] = run && !quarter_busy && tb.dut.u_refine.quarter_start;
      hit[QUARTER][U_BEST] = run && !quarter_busy && !tb.dut.u_refine.quarter_start && best_pending;
      hit[QUARTER][U_HALF] = run && !quarter_busy && !tb.dut.u_refine.quarter_start && !best_pending && half_busy;
      hit[QUARTER][U_HALF_WAITS] = run && !quarter_busy && !tb.dut.u_refine.quarter_start && !best_pending && !half_busy
                                   && (tb.dut.u_refine.frame_active || ready || reading);
      hit[QUARTER][U_IDLE] = run && !quarter_busy && !tb.dut.u_refine.quarter_start && !best_pending && !half_busy
                             && !tb.dut.u_refine.frame_active && !ready && !reading;
      hit[QUARTER][U_RESET] = rst;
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
      logic slots_full;
      logic ahead;
      logic held_back;

      read_busy = tb.dut.u_refine.read_busy;
      granted = tb.dut.u_refine.rd_ready;
      by_interp = |(tb.dut.u_sched.rf_use & tb.dut.u_sched.ip_busy);
      stopped = run && !read_busy && !tb.dut.u_refine.read_start;
      open = tb.dut.u_refine.frame_active && tb.dut.u_refine.strip_active;
      located = tb.dut.u_refine.prep_valid;
      cols_ok = (tb.dut.u_refine.fill_cols > tb.dut.u_refine.prep_last);
      held_back = !tb.dut.u_refine.vec_full && tb.dut.u_refine.vec_valid && !tb.dut.u_refine.vec_room;
      vector = tb.dut.u_refine.vec_full || tb.dut.u_refine.vec_valid;
      ahead = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && located && cols_ok;
      slots_full = ahead && !(tb.dut.u_refine.slots_used < 3'd3 || tb.dut.u_refine.slot_ending);

      hit[READS][Q_GRANT] = run && read_busy && granted;
      hit[READS][Q_HELD_INTERP] = run && read_busy && !granted && by_interp;
      hit[READS][Q_HELD_FILL] = run && read_busy && !granted && !by_interp;
      hit[READS][Q_START] = run && !read_busy && tb.dut.u_refine.read_start;
      hit[READS][Q_IDLE] = stopped && !open;
      hit[READS][Q_STRIP] = stopped && open && (tb.dut.u_refine.strip != tb.dut.u_refine.job_strip);
      hit[READS][Q_VECTOR] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && !located && !vector;
      hit[READS][Q_SETUP] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && !located && vector
                            && !held_back;
      hit[READS][Q_REACH] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && !located
                            && held_back;
      hit[READS][Q_COLUMNS] = stopped && open && (tb.dut.u_refine.strip == tb.dut.u_refine.job_strip) && located && !cols_ok;
      hit[READS][Q_SLOT_QUARTER] = slots_full && tb.dut.u_refine.quarter_busy;
      hit[READS][Q_SLOT_BEST] = slots_full && !tb.dut.u_refine.quarter_busy && best_pending;
      hit[READS][Q_SLOT_HALF] = slots_full && !tb.dut.u_refine.quarter_busy && !best_pending
                                && (tb.dut.u_refine.half_rotate || tb.dut.u_refine.half_stream);
      hit[READS][Q_SLOT_OTHER] = slots_full && !tb.dut.u_refine.quarter_busy && !best_pending
                                 && !(tb.dut.u_refine.half_rotate || tb.dut.u_refine.half_stream);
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
      hit[INTERP][I_ROW] = 1'b0;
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
          if (hit[u][c] && !(fault == "count" && u == INTERP && c == I_PACE))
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

    // Count the interpolator's granted segment reads by kind: shifted, own, prime
    for (int j = 0; j < 4; j++)
      if (tb.dut.u_predict.u_interp.ip_rd_valid[j] && tb.dut.u_predict.u_interp.ip_rd_ready[j])
        for (int s = 0; s < slot_total; s++)
          segment_reads[slot_list[s]][int'(tb.dut.u_predict.u_interp.u_rdseq.rd_tag[j][10:9])]++;

    // Count the interpolator's cycles in which it places four reads
    if (&tb.dut.u_predict.u_interp.u_rdseq.place_valid)
      for (int c = 0; c < CAUSES; c++)
        if (hit[INTERP][c])
          for (int s = 0; s < slot_total; s++)
            ports_full[slot_list[s]][c]++;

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
      if (tb.dut.u_predict.u_interp.u_rdseq.row_take && first_row[strip_index] < 0)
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
    // Follow each interpolator row from the previous own read to its own
    if (run && frame_seen && frames_done == 0) begin
      if (tb.dut.u_predict.u_interp.new_strip || !tb.dut.u_predict.u_interp.blending) begin
        last_anchor = -1;
      end else if (tb.dut.u_predict.u_interp.u_rdseq.anchor) begin
        if (last_anchor >= 0) begin
          int index;
          longint gap;
          index = int'(tb.dut.u_predict.u_interp.u_rdseq.cur.index);
          gap = edges - last_anchor;
          row_count[index]++;
          row_cycles[index] += gap;
          row_prime[index] += lost_prime;
          row_reads[index] += lost_reads;
          row_empty[index] += lost_empty;
          if (gap > 2)
            row_over[index]++;
          row_spread[index][gap < 15 ? gap : 15]++;
        end
        last_anchor = edges;
        lost_prime = 0;
        lost_reads = 0;
        lost_empty = 0;
      end else begin
        if (hit[INTERP][I_PRIME_START] || hit[INTERP][I_PRIME_LUMA_SWITCH] || hit[INTERP][I_PRIME_CHROMA_START]
            || hit[INTERP][I_PRIME_CHROMA_SWITCH])
          lost_prime++;
        else if (hit[INTERP][I_READS])
          lost_reads++;
        else if (!hit[INTERP][I_PACE])
          lost_empty++;
      end
    end

    // Time the half-pel best
    if (run && tb.dut.u_refine.half_pass_end)
      half_ends.push_back(edges);
    if (run && tb.dut.u_refine.half_done && half_ends.size() != 0) begin
      longint delay;
      delay = edges - half_ends.pop_front();
      best_delay_sum += delay;
      best_count++;
      if (delay > best_delay_max)
        best_delay_max = delay;
    end

    // Mark the block timeline
    if (run && frame_seen && frames_done == 0) begin
      if (tb.dut.u_refine.read_start) begin
        if (event_count[E_READ_START] < MAX_BLOCKS)
          read_lead[event_count[E_READ_START]] = int'(tb.dut.u_predict.u_interp.blk_col);
        mark(E_READ_START, edges);
      end
      if (tb.dut.u_refine.read_end)
        mark(E_READ_END, edges);
      if (tb.dut.u_refine.region_done)
        mark(E_REGION, edges);
      if (tb.dut.u_refine.half_start)
        mark(E_HALF_START, edges);
      if (tb.dut.u_refine.half_pass_end)
        mark(E_HALF_END, edges);
      if (tb.dut.u_refine.half_done)
        mark(E_BEST, edges);
      if (tb.dut.u_refine.quarter_pass_end)
        mark(E_QUARTER_END, edges);
      if (tb.dut.u_vstore.res_valid)
        mark(E_STORED, edges);
      if (tb.dut.u_predict.u_interp.nb_req_valid && tb.dut.u_predict.u_interp.nb_req_ready)
        mark(E_SET_ASKED, edges);
      if (tb.dut.u_predict.u_interp.nb_valid)
        mark(E_SET_IN, edges);
      if (tb.dut.u_predict.u_interp.blk_start)
        mark(E_BLOCK_START, edges);
    end

    // Step the probe's own state
    origin = rst ? ORIGIN_NONE : origin_next;
    if (rst || tb.dut.u_refine.half_done)
      best_pending = 1'b0;
    else if (tb.dut.u_refine.half_pass_end)
      best_pending = 1'b1;

    // Print the readers and the fill in the trace window
    if (edges >= trace_from && edges < trace_to)
      $display("[trace] %0d interp col %0d loaded %0d sets %0d anchor %0d cool %0d rows %0d%0d%0d%0d index %0d done %b luma %b/%b chroma %b/%b | refine read %0d busy %0d slots %0d half %0d quarter %0d best %0d regions %0d | fill col %0d cols %0d",
               edges, tb.dut.u_predict.u_interp.blk_col, tb.dut.u_predict.u_interp.blk_loaded,
               tb.dut.u_predict.u_interp.queue_count, tb.dut.u_predict.u_interp.u_rdseq.anchor,
               tb.dut.u_predict.u_interp.u_rdseq.cool, tb.dut.u_predict.u_interp.u_rdseq.t_valid,
               tb.dut.u_predict.u_interp.u_rdseq.later_valid, tb.dut.u_predict.u_interp.u_rdseq.nxt_valid,
               tb.dut.u_predict.u_interp.u_rdseq.cur_valid, tb.dut.u_predict.u_interp.u_rdseq.cur.index,
               tb.dut.u_predict.u_interp.u_rdseq.cur_done, tb.dut.u_predict.u_interp.u_rdseq.luma_valid,
               tb.dut.u_predict.u_interp.u_rdseq.luma_held, tb.dut.u_predict.u_interp.u_rdseq.chroma_valid,
               tb.dut.u_predict.u_interp.u_rdseq.chroma_held, tb.dut.u_refine.read_col, tb.dut.u_refine.read_busy,
               tb.dut.u_refine.slots_used, tb.dut.u_refine.half_busy, tb.dut.u_refine.quarter_busy, best_pending,
               tb.dut.u_refine.regions_ready, tb.dut.u_fill.in_col, tb.dut.u_fill.fill_cols);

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
    $fdisplay(report, "%s%s%s%s%s", pad("unit", 19), pad("cause", 48), lead("cycles", 9), lead("a block", 10), lead("share", 9));
    for (int u = 0; u < UNITS; u++) begin
      longint sum;
      sum = 0;
      for (int c = 0; c < cause_total[u]; c++) begin
        sum += count[slot][u][c];
        if (all_rows || count[slot][u][c] != 0)
          $fdisplay(report, "%s%s%s%s%s", pad(unit_name[u], 19), pad(cause_name[u][c], 48),
                    lead($sformatf("%0d", count[slot][u][c]), 9),
                    lead($sformatf("%0.2f", real'(count[slot][u][c]) / real'(blocks)), 10),
                    lead($sformatf("%0.1f%%", cycles[slot] == 0 ? 0.0 : 100.0 * real'(count[slot][u][c]) / real'(cycles[slot])), 9));
      end
      $fdisplay(report, "%s%s%s%s%s", pad(unit_name[u], 19), pad("total", 48), lead($sformatf("%0d", sum), 9),
                lead($sformatf("%0.2f", real'(sum) / real'(blocks)), 10),
                lead($sformatf("%0.1f%%", cycles[slot] == 0 ? 0.0 : 100.0 * real'(sum) / real'(cycles[slot])), 9));
    end
    $fdisplay(report, "%s%s%s%s%s", pad("fill", 19), pad("beats written, columns completed", 48),
              lead($sformatf("%0d", fill_beats[slot]), 9), lead($sformatf("%0d", fill_columns[slot]), 10), lead("", 9));
  endtask

  task automatic print_banks(int slot, int bw, int bh);
    int blocks;
    blocks = slot_blocks(slot, bw, bh);
    $fdisplay(report, "");
    $fdisplay(report, "== bank accesses, %s: %0d bank cycles, words a block over %0d blocks ==", slot_title(slot, bh),
              16 * cycles[slot], blocks);
    for (int b = 0; b < BANK_STATES; b++)
      $fdisplay(report, "%s%s%s%s%s", pad("banks", 19), pad(bank_name[b], 48), lead($sformatf("%0d", bank_use[slot][b]), 9),
                lead($sformatf("%0.1f", real'(bank_use[slot][b]) / real'(blocks)), 10),
                lead($sformatf("%0.1f%%", cycles[slot] == 0 ? 0.0 : 100.0 * real'(bank_use[slot][b]) / real'(16 * cycles[slot])), 9));
    $fdisplay(report, "%s%s%s%s%s", pad("segment reads", 19), pad("of 4 a cycle: shifted, own, prime", 48),
              lead($sformatf("%0d", segment_reads[slot][0] + segment_reads[slot][1] + segment_reads[slot][2]), 9),
              lead($sformatf("%0.1f", real'(segment_reads[slot][0] + segment_reads[slot][1] + segment_reads[slot][2])
                                      / real'(blocks)), 10),
              lead($sformatf("%0.1f%%", cycles[slot] == 0 ? 0.0 : 100.0 * real'(segment_reads[slot][0] + segment_reads[slot][1]
                                                                            + segment_reads[slot][2]) / real'(4 * cycles[slot])), 9));
    $fdisplay(report, "%s%s%s%s%s", pad("segment reads", 19), pad("shifted, own, prime, a block", 48),
              lead($sformatf("%0.1f", real'(segment_reads[slot][0]) / real'(blocks)), 9),
              lead($sformatf("%0.1f", real'(segment_reads[slot][1]) / real'(blocks)), 10),
              lead($sformatf("%0.1f", real'(segment_reads[slot][2]) / real'(blocks)), 9));
  endtask

  task automatic print_ports(int slot, int bw, int bh);
    $fdisplay(report, "");
    $fdisplay(report, "== interpolator cycles that place four reads for the next cycle, %s ==", slot_title(slot, bh));
    for (int c = 0; c < cause_total[INTERP]; c++)
      if (count[slot][INTERP][c] != 0)
        $fdisplay(report, "%s%s%s%s", pad("interpolator", 19), pad(cause_name[INTERP][c], 48),
                  lead($sformatf("%0d", ports_full[slot][c]), 9), lead($sformatf("of %0d", count[slot][INTERP][c]), 12));
  endtask

  function automatic string relative(longint event_cycle, longint origin);
    if (event_cycle < 0)
      return "none";
    return $sformatf("%0d", event_cycle - origin);
  endfunction

  task automatic print_best();
    $fdisplay(report, "");
    $fdisplay(report, "== refinement: %0d half-pel bests, %0.1f cycles on average and %0d at most from the half-pel pass's last row ==",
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
    $fdisplay(report, "block start of the blended row; row 0: its first row setup");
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
    $fdisplay(report, "== interpolator rows by output row: cycles from the previous row's own read to the row's own ==");
    $fdisplay(report, "%s%s%s%s%s%s%s", pad("row", 10), lead("rows", 7), lead("cycles", 9), lead("primes", 9),
              lead("reads", 9), lead("no row", 9), lead("over 2", 8));
    for (int i = 0; i < 12; i++) begin
      real rows;
      rows = (row_count[i] == 0) ? 1.0 : real'(row_count[i]);
      $fdisplay(report, "%s%s%s%s%s%s%s", pad(i < 8 ? $sformatf("luma %0d", i) : $sformatf("chroma %0d", i - 8), 10),
                lead($sformatf("%0d", row_count[i]), 7), lead($sformatf("%0.2f", real'(row_cycles[i]) / rows), 9),
                lead($sformatf("%0.2f", real'(row_prime[i]) / rows), 9),
                lead($sformatf("%0.2f", real'(row_reads[i]) / rows), 9),
                lead($sformatf("%0.2f", real'(row_empty[i]) / rows), 9), lead($sformatf("%0d", row_over[i]), 8));
    end
    $fdisplay(report, "primes, reads, no row: lost cycles before the row's own read, waiting for primes, for the row's");
    $fdisplay(report, "other reads, or with no row ready; the first row of each strip is not counted");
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

  // Average one step of the timeline over the inner blocks of a refined row
  function automatic real step_mean(int later_kind, int earlier_kind, int row, int bw);
    longint sum;
    int blocks;
    sum = 0;
    blocks = 0;
    for (int c = 1; c < bw - 1; c++) begin
      int n;
      n = row * bw + c;
      if (n < event_count[later_kind] && n < event_count[earlier_kind] && n < MAX_BLOCKS) begin
        sum += event_cycle[later_kind][n] - event_cycle[earlier_kind][n];
        blocks++;
      end
    end
    return blocks == 0 ? 0.0 : real'(sum) / real'(blocks);
  endfunction

  task automatic print_timeline(int bw, int bh);
    string step_name [EVENTS];
    step_name[E_READ_END] = "first read request to last read granted";
    step_name[E_REGION] = "last read granted to last region row in its slot";
    step_name[E_HALF_START] = "region in its slot to half-pel pass start";
    step_name[E_HALF_END] = "half-pel pass";
    step_name[E_BEST] = "half-pel pass end to handover of its best";
    step_name[E_QUARTER_END] = "quarter-pel pass";
    step_name[E_STORED] = "quarter-pel pass end to vector store write";
    $fdisplay(report, "");
    $fdisplay(report, "== refinement timeline: cycles a block, mean over blocks 1 to BW-2 of each refined row ==");
    for (int r = 1; r < bh && r < MAX_STRIPS; r++) begin
      real lead_sum;
      real slack_sum;
      real answer_sum;
      real ahead_sum;
      int blocks;
      $fdisplay(report, "refined row %0d (refined while row %0d is blended):", r, r - 1);
      for (int e = E_READ_END; e <= E_STORED; e++)
        $fdisplay(report, "  %s%s", pad(step_name[e], 52), lead($sformatf("%0.2f", step_mean(e, e - 1, r, bw)), 8));
      $fdisplay(report, "  %s%s", pad("first read request to vector store write", 52),
                lead($sformatf("%0.2f", step_mean(E_STORED, E_READ_START, r, bw)), 8));

      // Compare each refined block with the blended block that needs it
      // Block (r - 1, c - 1) asks for the set that holds (r, c) as its lower
      // right neighbour.
      lead_sum = 0.0;
      slack_sum = 0.0;
      answer_sum = 0.0;
      ahead_sum = 0.0;
      blocks = 0;
      for (int c = 2; c < bw - 1; c++) begin
        int n;
        int m;
        n = r * bw + c;
        m = (r - 1) * bw + c - 1;
        if (n < event_count[E_STORED] && n < MAX_BLOCKS && m < event_count[E_BLOCK_START] && m >= 1) begin
          lead_sum += real'(c - read_lead[n]);
          slack_sum += real'(event_cycle[E_SET_ASKED][m] - event_cycle[E_STORED][n]);
          answer_sum += real'(event_cycle[E_SET_IN][m] - event_cycle[E_SET_ASKED][m]);
          ahead_sum += real'(event_cycle[E_BLOCK_START][m - 1] - event_cycle[E_SET_IN][m]);
          blocks++;
        end
      end
      if (blocks != 0) begin
        $fdisplay(report, "  %s%s", pad("blocks between the read start and the blended block", 52),
                  lead($sformatf("%0.2f", lead_sum / real'(blocks)), 8));
        $fdisplay(report, "  %s%s", pad("store write to the request that needs it", 52),
                  lead($sformatf("%0.2f", slack_sum / real'(blocks)), 8));
        $fdisplay(report, "  %s%s", pad("request to its set in the queue", 52),
                  lead($sformatf("%0.2f", answer_sum / real'(blocks)), 8));
        $fdisplay(report, "  %s%s", pad("set in the queue to the start of the block before", 52),
                  lead($sformatf("%0.2f", ahead_sum / real'(blocks)), 8));
      end
    end
    $fdisplay(report, "the store write is the cycle the vector store takes the result; a request waits in the store");
    $fdisplay(report, "until its lower right neighbour is written; a set that arrives after the block before has");
    $fdisplay(report, "started (last line negative) leaves the primes of its block no time to be read ahead");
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
    print_banks(SLOT_BLOCKS, bw, bh);
    print_ports(SLOT_WINDOW, bw, bh);
    print_ports(SLOT_BLOCKS, bw, bh);
    print_banks(SLOT_WHOLE, bw, bh);
    print_row_kinds();
    print_best();
    print_timeline(bw, bh);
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
