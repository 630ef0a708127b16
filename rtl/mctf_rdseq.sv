// Window read sequencer of the interpolator
module mctf_rdseq #(
  parameter int GROUPS = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 new_strip,

  input  logic                 blk_loaded,
  input  logic [1:0][8:0][15:0] queue_vec,
  input  logic                 queue_read,
  input  logic [10:0]          blk_col,
  input  logic                 blk_parity,
  input  logic [10:0]          blk_luma_quot,
  input  logic [2:0]           blk_luma_rem,
  input  logic [10:0]          blk_chroma_quot,
  input  logic [1:0]           blk_chroma_rem,
  output logic                 setup_done,

  input  logic                 ahead_ready,
  input  logic [10:0]          ahead_col,
  input  logic                 ahead_parity,
  input  logic [10:0]          ahead_luma_quot,
  input  logic [2:0]           ahead_luma_rem,
  input  logic [10:0]          ahead_chroma_quot,
  input  logic [1:0]           ahead_chroma_rem,
  input  logic                 blk_start,
  output logic                 start_ok,

  output logic [3:0]           ip_rd_valid,
  input  logic [3:0]           ip_rd_ready,
  output logic [3:0][10:0]     ip_rd_col,
  output logic [3:0][6:0]      ip_rd_row,
  output logic [3:0][2:0]      ip_rd_offset,
  output logic [3:0][2:0]      ip_rd_mask,
  output logic [3:0][10:0]     rd_tag,
  output logic [5:0]           rd_commit,
  output logic [4:0]           rd_take,
  output logic [1:0]           rd_take_side,

  input  logic                 row_ok,
  output logic                 row_claim,
  output logic                 row_issued,
  output logic [5:0][5:0]      row_frac,
  output logic [3:0]           row_index,
  output logic                 row_parity,

  output logic                 pending,
  output logic [10:0]          pending_col
);

  localparam int OWN = 5;

  // Buffers that each buffer's read can carry
  // The own and vertical reads can carry any narrow buffer, and a narrow read
  // only narrow buffers after it. The copy bits outside the mask are never
  // set, and masking them leaves their registers unread.
  localparam logic [5:0][4:0] COPY_MASK = {5'b11111, 5'b01111, 5'b00000, 5'b01000, 5'b01000, 5'b01110};

  localparam logic [1:0] SHIFT = 2'd0;
  localparam logic [1:0] ROW = 2'd1;
  localparam logic [1:0] PRIME = 2'd2;

  // Divide small signed offsets by 6 and 3, rounding down
  function automatic logic [10:0] div6(input logic [7:0] value);
    logic [6:0] biased;
    biased = 7'(value + 8'd42);
    return 11'(biased / 7'd6) - 11'd7;
  endfunction

  function automatic logic [2:0] mod6(input logic [7:0] value);
    logic [6:0] biased;
    biased = 7'(value + 8'd42);
    return 3'(biased % 7'd6);
  endfunction

  function automatic logic [10:0] div3(input logic [7:0] value);
    logic [5:0] biased;
    biased = 6'(value + 8'd21);
    return 11'(biased / 6'd3) - 11'd7;
  endfunction

  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [5:0] biased;
    biased = 6'(value + 8'd21);
    return 2'(biased % 6'd3);
  endfunction

  // Map each buffer to its neighbour index in the top and bottom half
  function automatic logic [3:0] vector_of(input int buffer, input logic bottom);
    case (buffer)
      0: return 4'd3;
      1: return 4'd5;
      2: return bottom ? 4'd6 : 4'd0;
      3: return bottom ? 4'd8 : 4'd2;
      4: return bottom ? 4'd7 : 4'd1;
      default: return 4'd4;
    endcase
  endfunction

  typedef struct packed {
    logic [10:0] word;
    logic [2:0]  offset;
    logic [2:0]  mask;
    logic [6:0]  row;
    logic [4:0]  copies;
    logic [2:0]  buffer;
  } read_t;

  // Walk the prime events of each kind
  // Luma is primed at rows 0 and 4 of a block, chroma at its rows 0 and 2.
  // Each kind sets up its events in row order, one event at a time, and keeps
  // the place of its block: the loaded block (0), the next block to start (1),
  // or the one after that (2), which waits until a block starts. A block
  // starts only when both kinds are done with the loaded one, because its
  // neighbour set leaves the queue with its last row.
  logic [1:0]  luma_place;
  logic        luma_middle;
  logic [1:0]  chroma_place;
  logic        chroma_middle;
  logic        luma_ready;
  logic        chroma_ready;
  logic        luma_want;
  logic        chroma_want;
  logic        luma_take;
  logic        chroma_take;
  logic        luma_idle;
  logic        chroma_idle;
  logic        t_valid;
  logic        t_event;
  logic [3:0]  t_index;

  assign luma_ready = (luma_place == 2'd0) | ((luma_place == 2'd1) & ahead_ready);
  assign chroma_ready = (chroma_place == 2'd0) | ((chroma_place == 2'd1) & ahead_ready);
  assign luma_want = luma_ready & luma_idle & ~(t_valid & t_event & ~t_index[3]);
  assign chroma_want = chroma_ready & chroma_idle & ~(t_valid & t_event & t_index[3]);
  assign start_ok = (luma_place != 2'd0) & (chroma_place != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || new_strip) begin
      luma_place <= 2'd1;
      luma_middle <= 1'b0;
      chroma_place <= 2'd1;
      chroma_middle <= 1'b0;
    end else begin
      if (luma_take) begin
        luma_middle <= ~luma_middle;
      end
      luma_place <= luma_place + 2'(luma_take & luma_middle) - 2'(blk_start);
      if (chroma_take) begin
        chroma_middle <= ~chroma_middle;
      end
      chroma_place <= chroma_place + 2'(chroma_take & chroma_middle) - 2'(blk_start);
    end
  end

  // Choose the next setup, prime events first
  logic        t_free;
  logic        t_leave;
  logic        row_want;
  logic        row_take;
  logic [3:0]  row_next;
  logic        later_free;

  assign row_want = blk_loaded & ((row_next != 4'd11) | start_ok);
  assign t_leave = t_valid & (t_event | later_free);
  assign t_free = ~t_valid | t_leave;
  assign luma_take = luma_want & t_free;
  assign chroma_take = chroma_want & t_free & ~luma_want;
  assign row_take = row_want & t_free & ~luma_want & ~chroma_want;
  assign setup_done = row_take & (row_next == 4'd11);

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
      row_next <= '0;
    end else begin
      if (luma_take || chroma_take || row_take) begin
        t_valid <= 1'b1;
      end else if (t_leave) begin
        t_valid <= 1'b0;
      end
      if (row_take) begin
        row_next <= (row_next == 4'd11) ? 4'd0 : row_next + 4'd1;
      end
    end
  end

  // Set up a row or an event, first stage
  // A buffer whose integer vector equals the block's own is not read. It copies
  // the own buffer's rows. The vertical and diagonal buffers are primed again at
  // the middle row only when their integer vector changes there.
  logic [10:0] t_col;
  logic        t_parity;
  logic [10:0] t_quot;
  logic [5:0][7:0] t_pos;
  logic [5:0][6:0] t_last;
  logic [5:0][5:0] t_frac;
  logic [5:0]  t_active;
  logic [5:0]  t_primed;
  logic [5:0]  t_owner;
  logic [5:0]  t_reader;
  logic [4:0]  t_take;
  logic [1:0]  t_take_side;
  logic [5:0][4:0] t_copies;

  always_ff @(posedge clk) begin
    if (luma_take || chroma_take || row_take) begin
      logic [8:0][15:0] vectors;
      logic       ahead;
      logic [3:0]  index;
      logic        chroma;
      logic [2:0]  y;
      logic        bottom;
      logic        first;
      logic        middle;
      logic [2:0]  luma_rem;
      logic [1:0]  chroma_rem;
      logic [5:0][11:0] part;
      logic [5:0]  renew;
      logic [5:0]  active;
      logic [5:0]  primed;
      logic [5:0]  owner;
      logic [4:0]  take;
      logic [1:0]  take_side;
      logic [5:0][4:0] copies;
      ahead = luma_take ? (luma_place != 2'd0) : chroma_take ? (chroma_place != 2'd0) : 1'b0;
      // The block ahead has the queue entry behind the loaded block.
      vectors = queue_vec[queue_read ^ (ahead & blk_loaded)];
      luma_rem = ahead ? ahead_luma_rem : blk_luma_rem;
      chroma_rem = ahead ? ahead_chroma_rem : blk_chroma_rem;
      if (luma_take) begin
        index = luma_middle ? 4'd4 : 4'd0;
      end else if (chroma_take) begin
        index = chroma_middle ? 4'd10 : 4'd8;
      end else begin
        index = row_next;
      end
      chroma = index[3];
      y = chroma ? {1'b0, index[1:0]} : index[2:0];
      bottom = chroma ? y[1] : y[2];
      first = (y == 3'd0);
      middle = chroma ? (y == 3'd2) : (y == 3'd4);
      t_event <= luma_take | chroma_take;
      t_index <= index;
      if (ahead) begin
        t_col <= ahead_col;
        t_parity <= ahead_parity;
        t_quot <= chroma ? ahead_chroma_quot : ahead_luma_quot;
      end else begin
        t_col <= blk_col;
        t_parity <= blk_parity;
        t_quot <= chroma ? blk_chroma_quot : blk_luma_quot;
      end
      for (int b = 0; b < 6; b++) begin
        logic [15:0] vector;
        logic [15:0] upper;
        logic [7:0]  shift;
        logic [7:0]  lead;
        logic [6:0]  rise;
        logic        moved;
        vector = vectors[vector_of(b, bottom)];
        upper = vectors[vector_of(b, 1'b0)];
        if (chroma) begin
          shift = {{2{vector[8]}}, vector[8:3]};
          lead = (b == 1 || b == 3) ? 8'd2 : 8'd0;
          rise = {{3{vector[15]}}, vector[15:12]};
          t_pos[b] <= 8'(chroma_rem) + lead + shift;
          t_last[b] <= 7'd57 + 7'(y) + rise;
          part[b] = {1'b0, vector[8:3], vector[15:12]};
          moved = (vector[8:3] != upper[8:3]) || (vector[15:12] != upper[15:12]);
        end else begin
          shift = {vector[8], vector[8:2]};
          lead = (b == 1 || b == 3) ? 8'd4 : 8'd0;
          rise = {{2{vector[15]}}, vector[15:11]};
          t_pos[b] <= 8'(luma_rem) + lead + shift;
          t_last[b] <= 7'd19 + 7'(y) + rise;
          part[b] = {vector[8:2], vector[15:11]};
          moved = (vector[8:2] != upper[8:2]) || (vector[15:11] != upper[15:11]);
        end
        renew[b] = middle && moved;
        t_frac[b] <= {vector[11:9], vector[2:0]};
      end
      for (int b = 0; b < 6; b++) begin
        active[b] = (b == OWN) || (part[b] != part[OWN]);
      end
      for (int b = 0; b < 5; b++) begin
        take[b] = renew[b] && (part[b] == part[OWN]);
      end
      for (int b = 0; b < 2; b++) begin
        take_side[b] = renew[b + 2] && active[b + 2] && active[b] && (part[b + 2] == part[b]);
      end
      for (int b = 0; b < 6; b++) begin
        primed[b] = active[b] && (first || renew[b]) && !((b == 2 || b == 3) && take_side[b % 2]);
      end

      // Let a narrow buffer copy the vertical buffer, or a narrow buffer
      // before it, when their integer vectors are equal and they prime
      // together. A buffer on the left can carry one on the right, whose
      // columns start four samples later, and only then reads three words.
      // A buffer with the own integer vector takes each new row from the own
      // read, and at the middle row, where it turns to the own vector, also
      // the own buffer's rows. A diagonal buffer that turns to the vector of
      // the side buffer above it there takes that buffer's rows.
      owner = active;
      copies = '0;
      for (int b = 0; b < 5; b++) begin
        copies[OWN][b] = (part[b] == part[OWN]);
      end
      for (int b = 0; b < 4; b++) begin
        if (active[b] && active[4] && part[b] == part[4] && primed[b] == primed[4]) begin
          copies[4][b] = 1'b1;
          owner[b] = 1'b0;
        end
      end
      for (int b = 1; b < 4; b++) begin
        for (int c = 0; c < b; c++) begin
          if (owner[b] && owner[c] && (c != 1 || b == 3) && part[b] == part[c] && primed[b] == primed[c]) begin
            copies[c][b] = 1'b1;
            owner[b] = 1'b0;
          end
        end
      end
      t_active <= active;
      t_primed <= primed;
      t_take <= take;
      t_take_side <= take_side;
      t_owner <= owner;
      t_reader <= owner & ~{1'b0, copies[OWN]};
      t_copies <= copies;
    end
  end

  // Set up a row or an event, second stage
  typedef struct packed {
    read_t [4:0]     list;
    read_t           own;
    logic [5:0]      commit;
    logic [4:0]      take;
    logic [1:0]      take_side;
    logic [4:0]      staged;
    logic [4:0]      unused;
    logic            chroma;
    logic [5:0][5:0] frac;
    logic [3:0]      index;
    logic            parity;
    logic [10:0]     col;
  } row_t;

  read_t [5:0] t_read;
  row_t        t_row;

  always_comb begin
    logic       chroma;
    logic [5:0][4:0] copies;
    chroma = t_index[3];
    for (int b = 0; b < 6; b++) begin
      copies[b] = t_copies[b] & COPY_MASK[b];
    end
    for (int b = 0; b < 6; b++) begin
      logic [2:0] offset;
      logic       wide;
      wide = (b >= 4) || ((b == 0 || b == 2) && (copies[b][1] || copies[b][3]));
      if (chroma) begin
        offset = {mod3(t_pos[b]), 1'b0};
        t_read[b].word = t_quot + div3(t_pos[b]);
        if (wide) begin
          t_read[b].mask = (offset == 3'd4) ? 3'b111 : 3'b011;
        end else begin
          t_read[b].mask = (offset == 3'd0) ? 3'b001 : 3'b011;
        end
      end else begin
        offset = mod6(t_pos[b]);
        t_read[b].word = t_quot + div6(t_pos[b]);
        t_read[b].mask = (wide || offset > 3'd3) ? 3'b111 : 3'b011;
      end
      t_read[b].offset = offset;
      t_read[b].row = t_last[b];
      t_read[b].copies = copies[b];
      t_read[b].buffer = 3'(b);
    end

    // List the other buffers' reads, each in the place of its buffer
    // Places whose buffer does not read count as done, so the list keeps the
    // buffer order without moving the reads together.
    for (int b = 0; b < 5; b++) begin
      t_row.list[b] = t_read[b];
    end
    t_row.unused = ~t_reader[4:0];
    t_row.own = t_read[OWN];
    for (int b = 0; b < 5; b++) begin
      t_row.commit[b] = t_active[b] ? t_primed[b] : t_primed[OWN];
    end
    t_row.commit[OWN] = t_primed[OWN];
    t_row.take = t_take;
    t_row.take_side = t_take_side;
    t_row.staged = t_active[4:0] & ~copies[OWN];
    t_row.chroma = chroma;
    t_row.frac = t_frac;
    t_row.index = t_index;
    t_row.parity = t_parity;
    t_row.col = t_col;
  end

  // Hold the row being read, the next row and the one after it
  // The next row's reads may start in the cycle of the current row's own read,
  // behind it, because each lands in its buffer's holding register, or before
  // it into holding registers that the current row leaves empty.
  row_t        cur;
  row_t        nxt;
  row_t        later;
  logic        cur_valid;
  logic        cur_claimed;
  logic [4:0]  cur_done;
  logic        nxt_valid;
  logic        nxt_claimed;
  logic [4:0]  nxt_done;
  logic        later_valid;
  logic        later_claimed;
  logic [1:0]  cool;
  logic [5:0]  luma_busy;
  logic [5:0]  luma_held;
  logic [5:0]  chroma_busy;
  logic [5:0]  chroma_held;

  // Hold the prime reads of one event of each kind, a job for each buffer
  // A luma job reads the five rows above the first row that its buffer reads
  // itself, in row order and one row a cycle, a chroma job the one row above.
  // A job starts once the rows that it replaces have stepped into the row
  // buffer. A job also fills the buffers that copy its buffer.
  logic [5:0]        luma_valid;
  logic [5:0]        luma_started;
  read_t [5:0]       luma_read;
  logic [5:0][2:0]   luma_left;
  logic [10:0]       luma_col;
  logic [5:0]        chroma_valid;
  read_t [5:0]       chroma_read;
  logic [10:0]       chroma_col;

  assign luma_idle = ~|luma_valid;
  assign chroma_idle = ~|chroma_valid;

  // Present the reads placed in the cycle before
  // Reads of different window rows modulo 4 never share a bank, and the
  // interpolator's reads take the banks first, so every presented read is
  // granted. The state therefore counts a read as done when it is placed.
  logic [3:0]        plan_valid;
  read_t [3:0]       plan_read;
  logic [3:0][1:0]   plan_mode;
  logic [3:0]        plan_chroma;
  logic [3:0][10:0]  plan_col;
  logic              plan_own;
  logic [5:0]        plan_commit;
  logic [4:0]        plan_take;
  logic [1:0]        plan_take_side;
  logic [5:0][5:0]   plan_frac;
  logic [3:0]        plan_index;
  logic              plan_parity;
  logic              plan_busy;
  logic [10:0]       plan_oldest;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ip_rd_valid[j] = plan_valid[j];
      ip_rd_col[j] = plan_read[j].word;
      ip_rd_row[j] = plan_read[j].row;
      ip_rd_offset[j] = plan_read[j].offset;
      ip_rd_mask[j] = plan_read[j].mask;
      rd_tag[j] = {plan_mode[j], plan_read[j].copies, plan_chroma[j], plan_read[j].buffer};
    end
  end

  assign rd_commit = plan_commit;
  assign rd_take = plan_take;
  assign rd_take_side = plan_take_side;
  assign row_issued = plan_own;
  assign row_frac = plan_frac;
  assign row_index = plan_index;
  assign row_parity = plan_parity;

  // Claim the rows in order
  logic claim_cur;
  logic claim_nxt;
  logic claim_later;

  assign claim_cur = cur_valid & ~cur_claimed & row_ok;
  assign claim_nxt = nxt_valid & ~nxt_claimed & row_ok & ~(cur_valid & ~cur_claimed);
  assign claim_later = later_valid & ~later_claimed & row_ok & ~(cur_valid & ~cur_claimed) & ~(nxt_valid & ~nxt_claimed);
  assign row_claim = claim_cur | claim_nxt | claim_later;

  // Place the next cycle's reads
  // The own read of a row goes alone into slot 0 once the rest of the row is
  // in, so every sample of the row depends on it and it stamps the row. The
  // row's other reads follow, then the next row's, then one prime read a
  // buffer, chroma first. A read is placed only if no read ahead of it waits
  // on the same window row modulo 4.
  logic              anchor;
  logic [3:0]        place_valid;
  read_t [3:0]       place_read;
  logic [3:0][1:0]   place_mode;
  logic [3:0]        place_chroma;
  logic [3:0][10:0]  place_col;
  logic [4:0]        place_cur;
  logic [4:0]        place_nxt;
  logic [5:0]        place_luma;
  logic [5:0]        place_chroma_job;
  logic [5:0][5:0]   luma_target;
  logic [5:0][5:0]   chroma_target;
  logic [5:0]        luma_go;
  logic [5:0]        chroma_go;
  logic [16:0]       placed;

  always_comb begin
    logic [4:0]        cur_wait;
    logic [4:0]        nxt_wait;
    logic [5:0]        luma_free;
    logic [5:0]        chroma_free;
    logic [16:0]       wants;
    read_t [16:0]      reads;
    logic [16:0][1:0]  modes;
    logic [16:0]       kinds;
    logic [16:0][10:0] cols;
    logic [3:0][16:0]  first;
    logic [3:0]        found;
    logic [2:0]        total;
    logic [2:0]        rank;

    // Decide the anchor
    anchor = cur_valid & (cur_claimed | claim_cur) & (&cur_done) & (cool == 2'd0)
           & ~|(cur.commit & ~(cur.chroma ? chroma_held : luma_held));

    // Find the reads still to come of the current row and of the next one
    // A read of the next row may go ahead of the current row's own read when
    // none of the buffers that it fills holds a read of the current row.
    cur_wait = (cur_valid && (cur_claimed || claim_cur)) ? ~cur_done : 5'd0;
    for (int i = 0; i < 5; i++) begin
      logic [4:0] fills;
      fills = 5'(6'(1 << i)) | (nxt.list[i].copies & COPY_MASK[i]);
      nxt_wait[i] = nxt_valid && (nxt_claimed || claim_nxt) && !nxt_done[i] && (anchor || !cur_valid || ((fills & cur.staged) == 5'd0));
    end

    // Offer the jobs, with buffers freed by the own read ready behind it
    luma_free = ~luma_busy | ((anchor && !cur.chroma) ? cur.commit : 6'd0);
    chroma_free = ~chroma_busy | ((anchor && cur.chroma) ? cur.commit : 6'd0);
    for (int b = 0; b < 6; b++) begin
      luma_target[b] = 6'(1 << b) | {1'b0, luma_read[b].copies & COPY_MASK[b]};
      chroma_target[b] = 6'(1 << b) | {1'b0, chroma_read[b].copies & COPY_MASK[b]};
      luma_go[b] = luma_valid[b] && (luma_started[b] || ((luma_target[b] & ~luma_free) == 6'd0));
      chroma_go[b] = chroma_valid[b] && ((chroma_target[b] & ~chroma_free) == 6'd0);
    end

    // List the candidates in priority order
    wants[0] = anchor;
    reads[0] = cur.own;
    reads[0].buffer = 3'(OWN);
    reads[0].mask[1] = 1'b1;
    modes[0] = ROW;
    kinds[0] = cur.chroma;
    cols[0] = cur.col;
    for (int i = 0; i < 5; i++) begin
      wants[1 + i] = cur_wait[i];
      reads[1 + i] = cur.list[i];
      reads[1 + i].buffer = 3'(i);
      reads[1 + i].copies = cur.list[i].copies & COPY_MASK[i];
      modes[1 + i] = SHIFT;
      kinds[1 + i] = cur.chroma;
      cols[1 + i] = cur.col;
      wants[6 + i] = nxt_wait[i];
      reads[6 + i] = nxt.list[i];
      reads[6 + i].buffer = 3'(i);
      reads[6 + i].copies = nxt.list[i].copies & COPY_MASK[i];
      modes[6 + i] = SHIFT;
      kinds[6 + i] = nxt.chroma;
      cols[6 + i] = nxt.col;
    end
    for (int n = 0; n < 6; n++) begin
      wants[11 + n] = luma_go[OWN - n] || chroma_go[OWN - n];
      reads[11 + n] = chroma_go[OWN - n] ? chroma_read[OWN - n] : luma_read[OWN - n];
      reads[11 + n].buffer = 3'(OWN - n);
      reads[11 + n].copies = reads[11 + n].copies & COPY_MASK[OWN - n];
      modes[11 + n] = PRIME;
      kinds[11 + n] = chroma_go[OWN - n];
      cols[11 + n] = chroma_go[OWN - n] ? chroma_col : luma_col;
    end

    // Every read takes its first word, so that mask bit is not kept
    for (int c = 0; c < 17; c++) begin
      reads[c].mask[0] = 1'b1;
    end

    // Keep the first read of each row residue
    for (int r = 0; r < 4; r++) begin
      logic seen;
      seen = 1'b0;
      for (int c = 0; c < 17; c++) begin
        first[r][c] = wants[c] && (reads[c].row[1:0] == 2'(r)) && !seen;
        seen = seen | (wants[c] && (reads[c].row[1:0] == 2'(r)));
      end
      found[r] = seen;
    end
    placed = first[0] | first[1] | first[2] | first[3];

    // Put the kept reads into the slots in priority order
    // Each kept read goes behind the kept reads that come before it in the
    // list.
    total = 3'(found[0]) + 3'(found[1]) + 3'(found[2]) + 3'(found[3]);
    place_read = '0;
    place_mode = '0;
    place_chroma = '0;
    place_col = '0;
    rank = '0;
    for (int c = 0; c < 17; c++) begin
      for (int j = 0; j < 4; j++) begin
        if (placed[c] && rank == 3'(j)) begin
          place_read[j] = place_read[j] | reads[c];
          place_mode[j] = place_mode[j] | modes[c];
          place_chroma[j] = place_chroma[j] | kinds[c];
          place_col[j] = place_col[j] | cols[c];
        end
      end
      rank = rank + 3'(placed[c]);
    end
    for (int j = 0; j < 4; j++) begin
      place_valid[j] = (3'(j) < total);
    end

    place_cur = placed[5:1];
    place_nxt = placed[10:6];
    for (int n = 0; n < 6; n++) begin
      place_luma[OWN - n] = placed[11 + n] && !kinds[11 + n];
      place_chroma_job[OWN - n] = placed[11 + n] && kinds[11 + n];
    end
  end

  // Step the rows
  // The current row makes way once its own read is placed, and each row
  // moves up when the one ahead of it has made way.
  logic nxt_free;
  logic nxt_load;

  assign nxt_free = ~nxt_valid | anchor | ~cur_valid;
  assign nxt_load = later_valid & nxt_free;
  assign later_free = ~later_valid | nxt_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_claimed <= 1'b0;
      cur_done <= '0;
      nxt_valid <= 1'b0;
      nxt_claimed <= 1'b0;
      nxt_done <= '0;
      later_valid <= 1'b0;
      later_claimed <= 1'b0;
      cool <= '0;
    end else begin
      if (anchor || !cur_valid) begin
        cur_valid <= nxt_valid;
        cur_claimed <= nxt_claimed | claim_nxt;
        cur_done <= nxt_done | place_nxt;
      end else begin
        cur_claimed <= cur_claimed | claim_cur;
        cur_done <= cur_done | place_cur;
      end
      if (nxt_free) begin
        nxt_valid <= later_valid;
        nxt_claimed <= later_claimed | claim_later;
        nxt_done <= later.unused;
      end else begin
        nxt_claimed <= nxt_claimed | claim_nxt;
        nxt_done <= nxt_done | place_nxt;
      end
      if (later_free) begin
        later_valid <= t_valid & ~t_event;
        later_claimed <= 1'b0;
      end else begin
        later_claimed <= later_claimed | claim_later;
      end
      if (anchor) begin
        cool <= 2'(GROUPS - 1);
      end else if (cool != 2'd0) begin
        cool <= cool - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (anchor || !cur_valid) begin
      cur <= nxt;
    end
    if (nxt_free) begin
      nxt <= later;
    end
    if (later_free) begin
      later <= t_row;
    end
  end

  // Step the jobs and the primed rows of each buffer
  always_ff @(posedge clk) begin
    if (rst || new_strip) begin
      luma_valid <= '0;
      luma_started <= '0;
      chroma_valid <= '0;
      luma_busy <= '0;
      luma_held <= '0;
      chroma_busy <= '0;
      chroma_held <= '0;
    end else begin
      logic [5:0] luma_took;
      logic [5:0] luma_filled;
      logic [5:0] chroma_took;
      logic [5:0] luma_stepped;
      logic [5:0] chroma_stepped;
      luma_took = '0;
      luma_filled = '0;
      chroma_took = '0;
      for (int b = 0; b < 6; b++) begin
        if (place_luma[b]) begin
          luma_took = luma_took | luma_target[b];
          if (luma_left[b] == 3'd1) begin
            luma_filled = luma_filled | luma_target[b];
          end
        end
        if (place_chroma_job[b]) begin
          chroma_took = chroma_took | chroma_target[b];
        end
      end
      luma_stepped = (anchor && !cur.chroma) ? cur.commit : 6'd0;
      chroma_stepped = (anchor && cur.chroma) ? cur.commit : 6'd0;
      luma_busy <= (luma_busy & ~luma_stepped) | luma_took;
      luma_held <= (luma_held & ~luma_stepped) | luma_filled;
      chroma_busy <= (chroma_busy & ~chroma_stepped) | chroma_took;
      chroma_held <= (chroma_held & ~chroma_stepped) | chroma_took;
      if (t_valid && t_event && !t_index[3]) begin
        luma_valid <= t_primed & t_owner;
        luma_started <= '0;
      end else begin
        luma_valid <= luma_valid & ~(place_luma & {
          luma_left[5] == 3'd1, luma_left[4] == 3'd1, luma_left[3] == 3'd1,
          luma_left[2] == 3'd1, luma_left[1] == 3'd1, luma_left[0] == 3'd1});
        luma_started <= luma_started | place_luma;
      end
      if (t_valid && t_event && t_index[3]) begin
        chroma_valid <= t_primed & t_owner;
      end else begin
        chroma_valid <= chroma_valid & ~place_chroma_job;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 6; b++) begin
      read_t entry;
      entry = t_read[b];
      if (t_valid && t_event && !t_index[3]) begin
        entry.row = t_last[b] - 7'd5;
        luma_read[b] <= entry;
        luma_left[b] <= 3'd5;
      end else if (place_luma[b]) begin
        luma_read[b].row <= luma_read[b].row + 7'd1;
        luma_left[b] <= luma_left[b] - 3'd1;
      end
      if (t_valid && t_event && t_index[3]) begin
        entry.row = t_last[b] - 7'd1;
        chroma_read[b] <= entry;
      end
    end
    if (t_valid && t_event && !t_index[3]) begin
      luma_col <= t_col;
    end
    if (t_valid && t_event && t_index[3]) begin
      chroma_col <= t_col;
    end
  end

  // Register the placed reads and the stepping row's masks
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= '0;
      plan_own <= 1'b0;
      plan_busy <= 1'b0;
    end else begin
      plan_valid <= place_valid;
      plan_own <= anchor;
      plan_busy <= |place_valid;
    end
  end

  always_ff @(posedge clk) begin
    plan_read <= place_read;
    plan_mode <= place_mode;
    plan_chroma <= place_chroma;
    plan_col <= place_col;
    plan_commit <= cur.commit;
    plan_take <= cur.take;
    plan_take_side <= cur.take_side;
    plan_frac <= cur.frac;
    plan_index <= cur.index;
    plan_parity <= cur.parity;
    plan_oldest <= rows_col;
  end

  // Check that every presented read is granted
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((ip_rd_valid & ~ip_rd_ready) == 4'd0)
        else $error("interpolator reads %b presented but only %b granted", ip_rd_valid, ip_rd_ready);
    end
  end

  // Report the oldest block column still to be read
  // Reads placed in the last cycle are still presented, so the oldest column
  // from before they were placed holds for one more cycle.
  logic        pending_rows;
  logic [10:0] rows_col;

  assign pending_rows = blk_loaded | t_valid | later_valid | nxt_valid | cur_valid | ~luma_idle | ~chroma_idle;
  assign rows_col = cur_valid ? cur.col : nxt_valid ? nxt.col : later_valid ? later.col : (t_valid && !t_event) ? t_col
                  : blk_loaded ? blk_col : ahead_col;
  assign pending = pending_rows | plan_busy;
  assign pending_col = plan_busy ? plan_oldest : rows_col;

  // Check every granted read against the reach of its block
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < 4; j++) begin
        if (ip_rd_valid[j] && ip_rd_ready[j]) begin
          int first;
          int last;
          int lowest;
          int highest;
          if (plan_chroma[j]) begin
            first = 3 * int'(ip_rd_col[j]) - 24 + int'(ip_rd_offset[j]) / 2;
            last = first + ((rd_tag[j][2:0] >= 3'd4 || (!rd_tag[j][0] && (rd_tag[j][5] || rd_tag[j][7]))) ? 4 : 2);
            lowest = 4 * int'(plan_col[j]) - 22;
            highest = 4 * int'(plan_col[j]) + 25;
            assert (first >= lowest && last <= highest && ip_rd_row[j] >= 7'd48 && ip_rd_row[j] <= 7'd67)
              else $error("chroma read %0d outside the reach of block %0d: columns %0d to %0d, window row %0d", j, plan_col[j], first, last, ip_rd_row[j]);
          end else begin
            first = 6 * int'(ip_rd_col[j]) - 48 + int'(ip_rd_offset[j]);
            last = first + ((rd_tag[j][2:0] >= 3'd4 || (!rd_tag[j][0] && (rd_tag[j][5] || rd_tag[j][7]))) ? 12 : 8);
            lowest = 8 * int'(plan_col[j]) - 44;
            highest = 8 * int'(plan_col[j]) + 51;
            assert (first >= lowest && last <= highest && ip_rd_row[j] <= 7'd39)
              else $error("luma read %0d outside the reach of block %0d: columns %0d to %0d, window row %0d", j, plan_col[j], first, last, ip_rd_row[j]);
          end
        end
      end
    end
  end

endmodule
