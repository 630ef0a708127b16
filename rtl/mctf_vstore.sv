// Vector store
module mctf_vstore (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  input  logic [10:0]       cfg_bw,
  input  logic [9:0]        cfg_bh,
  input  logic              frame_start,
  input  logic              res_valid,
  input  logic [9:0]        res_row,
  input  logic [10:0]       res_col,
  input  logic [31:0]       res_data,
  input  logic              nb_req_valid,
  output logic              nb_req_ready,
  input  logic [9:0]        nb_req_row,
  input  logic [10:0]       nb_req_col,
  output logic              nb_valid,
  output logic [8:0][15:0]  nb_vec,
  output logic [15:0]       nb_sad,
  input  logic              out_block,
  output logic              svec_valid,
  input  logic              svec_ready,
  output logic [31:0]       svec_data
);

  localparam int QUEUE_DEPTH = 4;

  // Row r of the frame lives in banks 2*(r mod 3) and 2*(r mod 3) + 1, and
  // column c in bank parity c[1], address c[9:2], half c[0].
  function automatic logic [1:0] row_slot(input logic [9:0] row);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = 4'(row[1:0]) + 4'(row[3:2]) + 4'(row[5:4]) + 4'(row[7:6]) + 4'(row[9:8]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]);
    case (folded)
      3'd1, 3'd4: row_slot = 2'd1;
      3'd2, 3'd5: row_slot = 2'd2;
      default: row_slot = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] slot_step(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(slot) + 3'(step);
    slot_step = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  logic [10:0] last_col;
  logic [9:0]  last_row;

  // odd entry pairing
  logic        hold_clk;
  logic [31:0] hold_data;

  // bank inputs
  logic [5:0]  bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr_even;
  logic [7:0]  bank_addr_odd;
  logic        bank_wdata_clk;
  logic [63:0] bank_wdata;
  logic [5:0][63:0] bank_rdata;

  // refinement progress
  logic        done_valid;
  logic [9:0]  done_row;
  logic [10:0] done_col;
  logic        available;

  // request pipeline
  logic        accept;
  logic [8:0]  word_before;
  logic [7:0]  addr_after;
  logic [2:0]  read_valid;
  logic [9:0]  read_row;
  logic [10:0] read_col;
  logic [1:0]  own_slot [2:3];
  logic [1:0]  col_low [2:3];
  logic [3:0]  edge_flags [2:3];
  logic [8:0][31:0] entry;
  logic [8:0][15:0] neighbour;

  // s_vec reads ahead of the neighbour reads
  logic [9:0]  vec_row;
  logic [10:0] vec_col;
  logic        vec_available;
  logic        vec_go;
  logic        nb_reserve;
  logic [3:0]  vec_ahead;
  logic [2:0]  vec_read_valid;
  logic [2:0]  nb_fill;
  logic [3:0]  vec_select [1:3];
  logic [63:0] vec_word;
  logic [31:0] vec_entry;

  // s_vec queue
  logic [2:0]  reserved;
  logic [2:0]  filled;
  logic        fill;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_pop;
  logic [2:0]  push_lead;
  logic [QUEUE_DEPTH-1:0][31:0] queue;

  // Register the frame edges
  always_ff @(posedge clk) begin
    last_col <= cfg_bw - 11'd1;
    last_row <= cfg_bh - 10'd1;
  end

  // Keep the even entry to pair it with the odd one
  mctf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (res_valid & ~res_col[0]),
    .test_enable (test_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= res_data;
  end

  // Find the words of columns c - 1 and c + 1
  assign word_before = (nb_req_col == 11'd0) ? 9'd0 : 9'((nb_req_col - 11'd1) >> 1);
  assign addr_after = 8'((nb_req_col + 11'd1) >> 2);

  // Drive the banks, the write goes first
  assign accept = nb_req_valid & nb_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 6'd0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= 6'd0;
      bank_we <= 1'b0;
      if (res_valid) begin
        bank_ce <= 6'(1) << {row_slot(res_row), res_col[1]};
        bank_we <= 1'b1;
      end else if (accept) begin
        bank_ce <= 6'b111111;
      end else if (vec_go) begin
        bank_ce <= 6'(1) << {row_slot(vec_row), vec_col[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      bank_addr_even <= res_col[9:2];
      bank_addr_odd <= res_col[9:2];
    end else if (!nb_req_ready) begin
      bank_addr_even <= vec_col[9:2];
      bank_addr_odd <= vec_col[9:2];
    end else if (word_before[0]) begin
      bank_addr_even <= addr_after;
      bank_addr_odd <= word_before[8:1];
    end else begin
      bank_addr_even <= word_before[8:1];
      bank_addr_odd <= addr_after;
    end
  end

  // Write whole words because the banks have no write mask. An even entry
  // goes into both halves at first and is written again beside its odd one.
  mctf_clock_gate u_bank_wdata_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_en),
    .gated_clk   (bank_wdata_clk)
  );

  always_ff @(posedge bank_wdata_clk) begin
    bank_wdata <= {res_data, res_col[0] ? hold_data : res_data};
  end

  for (genvar bank = 0; bank < 6; bank++) begin : g_vbank
    mctf_sram_256x64 u_sram (
      .clk     (clk),
      .test_en (test_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we),
      .addr    (bank[0] ? bank_addr_odd : bank_addr_even),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[bank])
    );
  end

  // Track the last entry written in this frame
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      done_valid <= 1'b0;
      done_row <= 10'd0;
      done_col <= 11'd0;
    end else if (res_valid) begin
      done_valid <= 1'b1;
      done_row <= res_row;
      done_col <= res_col;
    end
  end

  // Wait for block (row + 1, min(col + 1, BW - 1)) unless row is the last.
  // The entry being written counts, because a request accepted in the next
  // cycle reads the banks after the write. The result is registered, so it
  // is kept only for a request that was waiting in the cycle before and is
  // still the same one.
  function automatic logic reaches(input logic [9:0] row, input logic [10:0] col);
    return (row > nb_req_row + 10'd1)
           || (row == nb_req_row + 10'd1 && (col > nb_req_col || (col == nb_req_col && nb_req_col == last_col)));
  endfunction

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      available <= 1'b0;
    end else begin
      available <= nb_req_valid && !accept && (nb_req_row == last_row || (done_valid && reaches(done_row, done_col))
                                               || (res_valid && reaches(res_row, res_col)));
    end
  end

  // A neighbour read takes a queue entry only when the s_vec reads have not passed its block
  assign nb_req_ready = available & ~res_valid & ((reserved != 3'(QUEUE_DEPTH)) | (vec_ahead != 4'd0));
  assign nb_reserve = accept & (vec_ahead == 4'd0);

  // Carry the request along with the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_row <= nb_req_row;
      read_col <= nb_req_col;
    end
    own_slot[2] <= row_slot(read_row);
    col_low[2] <= read_col[1:0];
    edge_flags[2] <= {read_row == last_row, read_row == 10'd0, read_col == last_col, read_col == 11'd0};
    own_slot[3] <= own_slot[2];
    col_low[3] <= col_low[2];
    edge_flags[3] <= edge_flags[2];
  end

  // Pick the nine entries and replace those outside the frame
  for (genvar dy = 0; dy < 3; dy++) begin : g_row
    logic [1:0]       slot;
    logic [1:0][63:0] pair;

    assign slot = slot_step(own_slot[3], (dy == 0) ? 2'd2 : 2'(dy - 1));
    assign pair = (slot == 2'd2) ? bank_rdata[5:4] : ((slot == 2'd1) ? bank_rdata[3:2] : bank_rdata[1:0]);

    for (genvar dx = 0; dx < 3; dx++) begin : g_col
      logic [1:0]  low;
      logic [63:0] word;
      logic        outside;

      assign low = col_low[3] + 2'(dx + 3);
      assign word = pair[low[1]];
      assign entry[3 * dy + dx] = low[0] ? word[63:32] : word[31:0];
      assign outside = (dy == 0 && edge_flags[3][2]) || (dy == 2 && edge_flags[3][3])
                       || (dx == 0 && edge_flags[3][0]) || (dx == 2 && edge_flags[3][1]);
      assign neighbour[3 * dy + dx] = outside ? entry[4][15:0] : entry[3 * dy + dx][15:0];
    end
  end

  // Hand the set over straight from the bank output registers, which the interpolator's queue
  // registers in turn
  assign nb_valid = read_valid[2];
  assign nb_vec = neighbour;
  assign nb_sad = entry[4][31:16];

  // Read each block's own entry for s_vec as soon as it is written, in the cycles that the
  // writes and neighbour reads leave free. The position is the next block without a queue
  // entry, so a neighbour read that finds the reads behind it takes the entry instead.
  function automatic logic written(input logic [9:0] row, input logic [10:0] col);
    return (row > vec_row) || (row == vec_row && col >= vec_col);
  endfunction

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      vec_available <= 1'b0;
    end else begin
      vec_available <= !vec_go && !nb_reserve && (vec_row <= last_row)
                       && ((done_valid && written(done_row, done_col)) || (res_valid && written(res_row, res_col)));
    end
  end

  assign vec_go = vec_available & ~res_valid & ~nb_req_ready & (reserved != 3'(QUEUE_DEPTH)) & (vec_ahead != 4'd15);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      vec_row <= '0;
      vec_col <= '0;
      vec_ahead <= '0;
    end else begin
      if (vec_go || nb_reserve) begin
        if (vec_col == last_col) begin
          vec_row <= vec_row + 10'd1;
          vec_col <= '0;
        end else begin
          vec_col <= vec_col + 11'd1;
        end
      end
      vec_ahead <= vec_ahead + 4'(vec_go) - 4'(accept && vec_ahead != 4'd0);
    end
  end

  // Carry the bank and half of each s_vec read to its data
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_read_valid <= 3'd0;
      nb_fill <= 3'd0;
    end else begin
      vec_read_valid <= {vec_read_valid[1:0], vec_go};
      nb_fill <= {nb_fill[1:0], nb_reserve};
    end
  end

  always_ff @(posedge clk) begin
    vec_select[1] <= {row_slot(vec_row), vec_col[1:0]};
    vec_select[2] <= vec_select[1];
    vec_select[3] <= vec_select[2];
  end

  assign vec_word = bank_rdata[vec_select[3][3:1]];
  assign vec_entry = vec_select[3][0] ? vec_word[63:32] : vec_word[31:0];

  // Fill the queue in block order and offer at most three vectors ahead of s_out
  assign fill = nb_fill[2] | vec_read_valid[2];
  assign queue_pop = svec_valid & svec_ready;
  assign svec_valid = (filled != 3'd0) & (push_lead < 3'd3);
  assign svec_data = queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 3'd0;
      filled <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      push_lead <= 3'd0;
    end else begin
      reserved <= reserved + 3'(nb_reserve | vec_go) - 3'(queue_pop);
      filled <= filled + 3'(fill) - 3'(queue_pop);
      queue_write <= queue_write + 2'(fill);
      queue_read <= queue_read + 2'(queue_pop);
      push_lead <= push_lead + 3'(queue_pop) - 3'(out_block);
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic        entry_clk;
    logic [31:0] value;

    mctf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill && queue_write == 2'(slot)),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= vec_read_valid[2] ? vec_entry : entry[4];
    end

    assign queue[slot] = value;
  end

  // Check the reads against the neighbour reads and the count of vectors ahead of s_out
  always_ff @(posedge clk) begin
    if (!rst) begin
      nb_reserve_position: assert (!(nb_reserve && (nb_req_row != vec_row || nb_req_col != vec_col)))
        else $error("neighbour read of block (%0d, %0d) takes the s_vec entry of block (%0d, %0d)",
                    nb_req_row, nb_req_col, vec_row, vec_col);
      vec_ahead_at_frame: assert (!(frame_start && vec_ahead != 4'd0))
        else $error("frame starts with %0d s_vec reads ahead of the neighbour reads", vec_ahead);
      push_lead_wrap: assert (!(out_block && push_lead == 3'd0))
        else $error("s_out block started with no s_vec beat pushed ahead of it");
    end
  end

endmodule
