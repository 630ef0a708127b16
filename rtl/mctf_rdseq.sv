// Window read sequencer of the interpolator
module mctf_rdseq #(
  parameter int GROUPS = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 blk_loaded,
  input  logic [8:0][15:0]     blk_vec,
  input  logic [10:0]          blk_col,
  input  logic                 blk_parity,
  input  logic [10:0]          blk_luma_quot,
  input  logic [2:0]           blk_luma_rem,
  input  logic [10:0]          blk_chroma_quot,
  input  logic [1:0]           blk_chroma_rem,
  output logic                 setup_done,

  output logic [3:0]           ip_rd_valid,
  input  logic [3:0]           ip_rd_ready,
  output logic [3:0][10:0]     ip_rd_col,
  output logic [3:0][6:0]      ip_rd_row,
  output logic [3:0][2:0]      ip_rd_offset,
  output logic [3:0][2:0]      ip_rd_mask,
  output logic [3:0][10:0]     rd_tag,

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

  // Set up a row, first stage
  // A buffer whose integer vector equals the block's own is not read. It copies
  // the own buffer's rows. The vertical and diagonal buffers are primed again at
  // the middle row only when their integer vector changes there.
  logic        t_valid;
  logic [3:0]  t_next;
  logic [3:0]  t_index;
  logic [10:0] t_col;
  logic        t_parity;
  logic [10:0] t_quot;
  logic [5:0][7:0] t_pos;
  logic [5:0][6:0] t_last;
  logic [5:0][5:0] t_frac;
  logic [5:0]  t_active;
  logic [5:0]  t_prime;
  logic        t_load;
  logic        s_load;
  logic        build;

  assign t_load = blk_loaded & (~t_valid | s_load);
  assign setup_done = t_load & (t_next == 4'd11);

  always_ff @(posedge clk) begin
    if (rst) begin
      t_valid <= 1'b0;
      t_next <= '0;
    end else begin
      if (t_load) begin
        t_valid <= 1'b1;
        t_next <= (t_next == 4'd11) ? 4'd0 : t_next + 4'd1;
      end else if (s_load) begin
        t_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (t_load) begin
      logic       chroma;
      logic [2:0] y;
      logic       bottom;
      logic       first;
      logic       middle;
      logic [15:0] own;
      chroma = t_next[3];
      y = chroma ? {1'b0, t_next[1:0]} : t_next[2:0];
      bottom = chroma ? y[1] : y[2];
      first = (y == 3'd0);
      middle = chroma ? (y == 3'd2) : (y == 3'd4);
      own = blk_vec[4];
      t_index <= t_next;
      t_col <= blk_col;
      t_parity <= blk_parity;
      t_quot <= chroma ? blk_chroma_quot : blk_luma_quot;
      for (int b = 0; b < 6; b++) begin
        logic [15:0] vector;
        logic [15:0] upper;
        logic [7:0]  shift;
        logic [7:0]  lead;
        logic [6:0]  rise;
        logic        same;
        logic        moved;
        logic        renew;
        vector = blk_vec[vector_of(b, bottom)];
        upper = blk_vec[vector_of(b, 1'b0)];
        if (chroma) begin
          shift = {{2{vector[8]}}, vector[8:3]};
          lead = (b == 1 || b == 3) ? 8'd2 : 8'd0;
          rise = {{3{vector[15]}}, vector[15:12]};
          t_pos[b] <= 8'(blk_chroma_rem) + lead + shift;
          t_last[b] <= 7'd57 + 7'(y) + rise;
          same = (vector[8:3] == own[8:3]) && (vector[15:12] == own[15:12]);
          moved = (vector[8:3] != upper[8:3]) || (vector[15:12] != upper[15:12]);
        end else begin
          shift = {vector[8], vector[8:2]};
          lead = (b == 1 || b == 3) ? 8'd4 : 8'd0;
          rise = {{2{vector[15]}}, vector[15:11]};
          t_pos[b] <= 8'(blk_luma_rem) + lead + shift;
          t_last[b] <= 7'd19 + 7'(y) + rise;
          same = (vector[8:2] == own[8:2]) && (vector[15:11] == own[15:11]);
          moved = (vector[8:2] != upper[8:2]) || (vector[15:11] != upper[15:11]);
        end
        renew = middle && moved;
        t_frac[b] <= {vector[11:9], vector[2:0]};
        t_active[b] <= (b == OWN) || !same || renew;
        t_prime[b] <= ((b == OWN) || !same || renew) && (first || renew);
      end
    end
  end

  // Set up a row, second stage

  logic        s_valid;
  logic        s_chroma;
  logic [3:0]  s_index;
  logic [10:0] s_col;
  logic        s_parity;
  logic [5:0][10:0] s_word;
  logic [5:0][2:0]  s_offset;
  logic [5:0][2:0]  s_mask;
  logic [5:0][6:0]  s_last;
  logic [5:0][5:0]  s_frac;
  logic [5:0]  s_active;
  logic [5:0]  s_prime;

  assign s_load = t_valid & (~s_valid | build);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      if (s_load) begin
        s_valid <= 1'b1;
      end else if (build) begin
        s_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_load) begin
      logic chroma;
      chroma = t_index[3];
      s_chroma <= chroma;
      s_index <= t_index;
      s_col <= t_col;
      s_parity <= t_parity;
      s_last <= t_last;
      s_frac <= t_frac;
      s_active <= t_active;
      s_prime <= t_prime;
      for (int b = 0; b < 6; b++) begin
        logic       wide;
        logic [2:0] offset;
        wide = (b >= 4);
        if (chroma) begin
          offset = {mod3(t_pos[b]), 1'b0};
          s_word[b] <= t_quot + div3(t_pos[b]);
          s_offset[b] <= offset;
          if (wide) begin
            s_mask[b] <= (offset == 3'd4) ? 3'b111 : 3'b011;
          end else begin
            s_mask[b] <= (offset == 3'd0) ? 3'b001 : 3'b011;
          end
        end else begin
          offset = mod6(t_pos[b]);
          s_word[b] <= t_quot + div6(t_pos[b]);
          s_offset[b] <= offset;
          s_mask[b] <= (wide || offset > 3'd3) ? 3'b111 : 3'b011;
        end
      end
    end
  end

  // Issue a row
  // A primed buffer loads rows 0 to 3 from slots 0 to 3 and rows 4 and 5 from
  // slots 0 and 1, and a partly granted load is presented again whole. The own
  // buffer is read last, so every sample of the row depends on its last grant.
  localparam logic [1:0] SHIFT = 2'd0;
  localparam logic [1:0] LOAD_LOW = 2'd1;
  localparam logic [1:0] LOAD_HIGH = 2'd2;

  typedef struct packed {
    logic [10:0] word;
    logic [2:0]  offset;
    logic [2:0]  mask;
    logic [6:0]  row;
    logic [2:0]  buffer;
  } read_t;

  logic        busy;
  logic        priming;
  logic        high;
  logic [2:0]  prime_index;
  logic [2:0]  position;
  logic [1:0]  gap;
  read_t [5:0] prime_list;
  read_t [5:0] final_list;
  logic [2:0]  prime_count;
  logic [2:0]  final_count;
  logic        cur_chroma;
  logic [4:0]  cur_shadow;
  logic [10:0] cur_col;

  // Start a row with its source beats held and output beats reserved
  // A row may not start within GROUPS cycles of the previous row's last grant,
  // because its data would shift a buffer under the previous row's last group.
  assign build = s_valid & ~busy & (gap == 2'd0) & row_ok;
  assign row_claim = build;

  // Pack the primed buffers, own last, and the shifted ones
  // Window rows that differ modulo 4 never share a bank, so the shifted list
  // places the first read of each row residue ahead of the others.
  read_t [5:0] prime_next;
  read_t [5:0] final_next;
  logic [2:0]  prime_total;
  logic [2:0]  final_total;

  always_comb begin
    read_t [5:0] entry;
    logic [5:0]  shifted;
    logic [5:0]  lead;
    logic [3:0]  seen;
    logic [2:0]  prime_rank;
    logic [2:0]  final_rank;
    seen = '0;
    for (int b = 0; b < 6; b++) begin
      entry[b].word = s_word[b];
      entry[b].offset = s_offset[b];
      entry[b].mask = s_mask[b];
      entry[b].row = s_last[b];
      entry[b].buffer = 3'(b);
      shifted[b] = s_active[b] && !s_prime[b];
      lead[b] = (b != OWN) && shifted[b] && !seen[s_last[b][1:0]];
      if (b != OWN && shifted[b]) begin
        seen[s_last[b][1:0]] = 1'b1;
      end
    end

    prime_next = '0;
    prime_rank = '0;
    for (int b = 0; b < 6; b++) begin
      if (s_prime[b]) begin
        prime_next[prime_rank] = entry[b];
        prime_next[prime_rank].row = s_last[b] - (s_chroma ? 7'd1 : 7'd5);
        prime_rank = prime_rank + 3'd1;
      end
    end

    final_next = '0;
    final_rank = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < 5; b++) begin
        if (shifted[b] && (lead[b] == (pass == 0))) begin
          final_next[final_rank] = entry[b];
          final_rank = final_rank + 3'd1;
        end
      end
    end
    if (shifted[OWN]) begin
      final_next[final_rank] = entry[OWN];
      final_rank = final_rank + 3'd1;
    end
    prime_total = prime_rank;
    final_total = final_rank;
  end

  // Present a load or up to four shifted reads
  read_t       load;
  logic [2:0]  load_size;
  logic [6:0]  load_row;
  logic [2:0]  granted;
  logic [2:0]  advanced;
  logic        load_done;
  logic        last_load;
  logic        row_end;

  assign load = prime_list[prime_index];
  assign load_size = high ? 3'd2 : 3'd4;
  assign load_row = load.row + ((high && !cur_chroma) ? 7'd4 : 7'd0);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] index;
      read_t entry;
      index = 4'(position) + 4'(j);
      entry = final_list[(index > 4'd5) ? 3'd5 : 3'(index)];
      if (priming) begin
        ip_rd_valid[j] = busy && (3'(j) < load_size);
        ip_rd_col[j] = load.word;
        ip_rd_row[j] = load_row + 7'(j);
        ip_rd_offset[j] = load.offset;
        ip_rd_mask[j] = load.mask;
        rd_tag[j] = {high ? LOAD_HIGH : LOAD_LOW, (load.buffer == 3'(OWN)) ? cur_shadow : 5'd0, cur_chroma, load.buffer};
      end else begin
        ip_rd_valid[j] = busy && (index < 4'(final_count));
        ip_rd_col[j] = entry.word;
        ip_rd_row[j] = entry.row;
        ip_rd_offset[j] = entry.offset;
        ip_rd_mask[j] = entry.mask;
        rd_tag[j] = {SHIFT, (entry.buffer == 3'(OWN)) ? cur_shadow : 5'd0, cur_chroma, entry.buffer};
      end
    end
  end

  assign granted = 3'(ip_rd_ready[0]) + 3'(ip_rd_ready[1]) + 3'(ip_rd_ready[2]) + 3'(ip_rd_ready[3]);
  assign advanced = position + granted;
  assign load_done = busy && priming && (granted == load_size);
  assign last_load = high && (3'(prime_index) + 3'd1 == prime_count);
  assign row_end = priming ? (load_done && last_load && (final_count == 3'd0)) : (busy && (advanced == final_count));
  assign row_issued = row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      priming <= 1'b0;
      high <= 1'b0;
      prime_index <= '0;
      position <= '0;
      gap <= '0;
    end else begin
      if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (build) begin
        busy <= 1'b1;
        priming <= (prime_total != 3'd0);
        high <= s_chroma;
        prime_index <= '0;
        position <= '0;
      end else if (row_end) begin
        busy <= 1'b0;
        priming <= 1'b0;
        gap <= 2'(GROUPS - 2);
      end else if (load_done) begin
        if (!high) begin
          high <= 1'b1;
        end else if (last_load) begin
          priming <= 1'b0;
        end else begin
          high <= cur_chroma;
          prime_index <= prime_index + 3'd1;
        end
      end else if (busy && !priming) begin
        position <= advanced;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build) begin
      prime_list <= prime_next;
      final_list <= final_next;
      prime_count <= prime_total;
      final_count <= final_total;
      cur_chroma <= s_chroma;
      cur_shadow <= ~s_active[4:0];
      cur_col <= s_col;
      row_frac <= s_frac;
      row_index <= s_index;
      row_parity <= s_parity;
    end
  end

  // Report the oldest block column still to be read
  assign pending = blk_loaded | t_valid | s_valid | busy;
  assign pending_col = busy ? cur_col : s_valid ? s_col : t_valid ? t_col : blk_col;

  // Check every granted read against the reach of its block
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < 4; j++) begin
        if (ip_rd_valid[j] && ip_rd_ready[j]) begin
          int first;
          int last;
          int lowest;
          int highest;
          if (cur_chroma) begin
            first = 3 * int'(ip_rd_col[j]) - 24 + int'(ip_rd_offset[j]) / 2;
            last = first + ((rd_tag[j][2:0] >= 3'd4) ? 4 : 2);
            lowest = 4 * int'(cur_col) - 22;
            highest = 4 * int'(cur_col) + 25;
            assert (first >= lowest && last <= highest && ip_rd_row[j] >= 7'd48 && ip_rd_row[j] <= 7'd67)
              else $error("chroma read %0d outside the reach of block %0d: columns %0d to %0d, window row %0d", j, cur_col, first, last, ip_rd_row[j]);
          end else begin
            first = 6 * int'(ip_rd_col[j]) - 48 + int'(ip_rd_offset[j]);
            last = first + ((rd_tag[j][2:0] >= 3'd4) ? 12 : 8);
            lowest = 8 * int'(cur_col) - 44;
            highest = 8 * int'(cur_col) + 51;
            assert (first >= lowest && last <= highest && ip_rd_row[j] <= 7'd39)
              else $error("luma read %0d outside the reach of block %0d: columns %0d to %0d, window row %0d", j, cur_col, first, last, ip_rd_row[j]);
          end
        end
      end
    end
  end

endmodule
