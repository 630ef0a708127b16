// Window bank scheduler
module mctf_win_sched
  import mctf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0] ip_rd_valid,
  output logic [3:0] ip_rd_ready,
  input  logic [3:0][10:0] ip_rd_col,
  input  logic [3:0][6:0] ip_rd_row,
  input  logic [3:0][2:0] ip_rd_offset,
  input  logic [3:0][2:0] ip_rd_mask,
  output logic [3:0] ip_rd_data_valid,
  output logic [3:0][129:0] ip_rd_data,
  input  logic fill_wr_valid,
  output logic fill_wr_ready,
  input  logic [10:0] fill_wr_col,
  input  logic [4:0] fill_wr_slot,
  input  logic fill_wr_ahead,
  input  logic [6:0] fill_wr_row,
  input  logic [2:0] fill_wr_count,
  input  logic [319:0] fill_wr_data,
  input  logic rf_rd_valid,
  output logic rf_rd_ready,
  input  logic [10:0] rf_rd_col,
  input  logic [6:0] rf_rd_row,
  input  logic [2:0] rf_rd_offset,
  input  logic [3:0] rf_rd_mask,
  output logic rf_rd_data_valid,
  output logic [139:0] rf_rd_data,
  input  logic signed [10:0] strip,
  input  logic [10:0] fill_cols,
  input  logic [4:0] ring_offset,
  output logic [15:0] bank_ce,
  output logic [15:0] bank_we,
  output logic [15:0][6:0] bank_addr,
  output logic [15:0][63:0] bank_wdata,
  input  logic [15:0][63:0] bank_rdata
);

  // Find the column third
  // The ring slot u mod 24 is 8 * ((u >> 3) mod 3) + u[2:0]. The mod 3 is a
  // tree of base-4 digits, because 4 is 1 mod 3.
  function automatic logic [1:0] third_of(input logic [COL_BITS-1:3] eighth);
    logic [1:0] low_pair;
    logic [1:0] high_pair;
    low_pair = 2'((3'(eighth[4:3]) + 3'(eighth[6:5])) % 3'd3);
    high_pair = 2'((3'(eighth[8:7]) + 3'(eighth[10:9])) % 3'd3);
    return 2'((3'(low_pair) + 3'(high_pair)) % 3'd3);
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    return 2'((3'(a) + 3'(b)) % 3'd3);
  endfunction

  // Form the bank address of word column u + step
  // The strip's column 0 lies in ring slot offset, so the word lies in slot
  // (u + offset + step) mod 24 and at address 40 * third + 5 * low + quad, where
  // low is u[2:0] + offset[2:0] + step mod 8 and the third moves on by its carries.
  // The sums within a third and the third's move are formed beside the third tree
  // and added to it last.
  function automatic logic [BANK_ADDR_BITS-1:0] word_addr(input logic [1:0] third, input logic [2:0] low,
                                                         input logic [4:0] offset, input logic [1:0] step,
                                                         input logic [2:0] quad);
    logic [4:0] low_step;
    logic [5:0] offset_in_third;
    logic [1:0] third_move;
    logic [1:0] third_step;
    low_step = 5'(low) + 5'(offset[2:0]) + 5'(step);
    offset_in_third = 6'(low_step[2:0]) * 6'd5 + 6'(quad);
    third_move = add_mod3(offset[4:3], low_step[4:3]);
    third_step = add_mod3(third, third_move);
    case (third_step)
      2'd0: return BANK_ADDR_BITS'(offset_in_third);
      2'd1: return BANK_ADDR_BITS'(offset_in_third) + BANK_ADDR_BITS'(40);
      default: return BANK_ADDR_BITS'(offset_in_third) + BANK_ADDR_BITS'(80);
    endcase
  endfunction

  logic [3:0][3:0] ip_bank;
  logic [3:0][BANKS-1:0] ip_use;
  logic [3:0][2:0][BANK_ADDR_BITS-1:0] ip_addr;
  logic [3:0] rf_bank;
  logic [BANKS-1:0] rf_use;
  logic [3:0][BANK_ADDR_BITS-1:0] rf_addr;
  logic [3:0] fill_bank;
  logic [BANKS-1:0] fill_use;
  logic [4:0][BANK_ADDR_BITS-1:0] fill_addr;
  logic [4:0] fill_done;
  logic [4:0] park_mask;
  logic [3:0] park_bank;
  logic [4:0][BANK_ADDR_BITS-1:0] park_addr;
  logic [4:0][63:0] park_data;
  logic [BANKS-1:0] park_use;
  logic [3:0] rf_done;

  // Decode banks and addresses of every request
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] third;
      ip_bank[k] = bank_of(ip_rd_col[k], ip_rd_row[k]);
      third = third_of(ip_rd_col[k][10:3]);
      ip_use[k] = '0;
      for (int i = 0; i < 3; i++) begin
        ip_use[k][4'(ip_bank[k] + 4 * i)] = ip_rd_mask[k][i];
        ip_addr[k][i] = word_addr(third, ip_rd_col[k][2:0], ring_offset, 2'(i), ip_rd_row[k][6:4]);
      end
    end
  end

  always_comb begin
    logic [1:0] third;
    rf_bank = bank_of(rf_rd_col, rf_rd_row);
    third = third_of(rf_rd_col[10:3]);
    rf_use = '0;
    for (int i = 0; i < 4; i++) begin
      rf_use[4'(rf_bank + 4 * i)] = rf_rd_mask[i] && !rf_done[i];
      rf_addr[i] = word_addr(third, rf_rd_col[2:0], ring_offset, 2'(i), rf_rd_row[6:4]);
    end
  end

  always_comb begin
    park_use = '0;
    for (int j = 0; j < 5; j++) begin
      park_use[4'(park_bank + j)] = park_mask[j];
    end
  end

  // The fill gives the ring slot of its column, which may belong to the next strip
  always_comb begin
    fill_bank = bank_of(fill_wr_col, fill_wr_row);
    fill_use = '0;
    for (int j = 0; j < 5; j++) begin
      fill_use[4'(fill_bank + j)] = (3'(j) < fill_wr_count) && !fill_done[j];
      fill_addr[j] = BANK_ADDR_BITS'(7'(fill_wr_slot) * 7'd5 + 7'(7'(fill_wr_row + 7'(j)) >> 4));
    end
  end

  // Find bank clashes between requests
  logic [3:1] ip_clash;
  logic [3:0] fill_ip_clash;
  logic [3:0] park_ip_clash;
  logic [3:0] rf_ip_clash;
  logic [BANKS-1:0] rf_park_overlap;
  logic fill_rf_clash;

  always_comb begin
    logic [BANKS-1:0] earlier;
    earlier = ip_use[0];
    for (int k = 1; k < 4; k++) begin
      ip_clash[k] = |(ip_use[k] & earlier);
      earlier = earlier | ip_use[k];
    end
    for (int k = 0; k < 4; k++) begin
      fill_ip_clash[k] = |(fill_use & ip_use[k]);
      park_ip_clash[k] = |(park_use & ip_use[k]);
      rf_ip_clash[k] = |(rf_use & ip_use[k]);
    end
    rf_park_overlap = rf_use & park_use;
    fill_rf_clash = rf_rd_valid & |(fill_use & rf_use);
  end

  // Grant interpolator prefix, then the free words of the park, the refinement read
  // and the fill beat
  // Refinement goes ahead of a new beat, which can park the words it loses. The park
  // stays ahead of refinement so that the fill keeps a beat a cycle while the
  // interpolator leaves the parked banks free.
  logic [3:0] ip_grant;
  logic [BANKS-1:0] ip_busy;
  logic [BANKS-1:0] fill_write;
  logic [BANKS-1:0] park_write;
  logic park_clear;
  logic fill_whole;
  logic fill_grant;
  logic [BANKS-1:0] rf_read;
  logic [3:0] rf_word_grant;
  logic rf_grant;

  always_comb begin
    ip_grant[0] = ip_rd_valid[0];
    ip_grant[1] = ip_grant[0] & ip_rd_valid[1] & ~ip_clash[1];
    ip_grant[2] = ip_grant[1] & ip_rd_valid[2] & ~ip_clash[2];
    ip_grant[3] = ip_grant[2] & ip_rd_valid[3] & ~ip_clash[3];
    ip_busy = '0;
    for (int k = 0; k < 4; k++) begin
      ip_busy = ip_busy | ({BANKS{ip_grant[k]}} & ip_use[k]);
    end
    park_write = park_use & ~ip_busy;
    park_clear = ~|(ip_grant & park_ip_clash);
    rf_read = {BANKS{rf_rd_valid}} & rf_use & ~ip_busy & ~park_use;
    rf_grant = rf_rd_valid & ~|(ip_grant & rf_ip_clash) & ~|rf_park_overlap;
    fill_write = {BANKS{fill_wr_valid}} & fill_use & ~ip_busy & ~park_use & ~rf_read;
    fill_whole = fill_wr_valid & ~|(ip_grant & fill_ip_clash) & ~|(fill_use & park_use) & ~fill_rf_clash;
    fill_grant = (fill_wr_count == 3'd5) ? (fill_whole | (fill_wr_valid & park_clear)) : (fill_whole & park_clear);
    for (int i = 0; i < 4; i++) begin
      rf_word_grant[i] = rf_read[4'(rf_bank + 4 * i)];
    end
  end

  assign ip_rd_ready = ip_grant;
  assign fill_wr_ready = fill_grant;
  assign rf_rd_ready = rf_grant;

  // Remember the words of the row already read
  // The row is acknowledged with its last word, and the alignment network
  // collects the earlier ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_done <= '0;
    end else if (rf_grant) begin
      rf_done <= '0;
    end else begin
      rf_done <= rf_done | rf_word_grant;
    end
  end

  // Park the unwritten words of a beat
  // A beat is acknowledged once its words are written or parked, and the park
  // is written ahead of the next beat. The last beat of a column is taken only
  // whole and with the park empty, so the column is complete in the banks
  // when the fill counts it.
  always_ff @(posedge clk) begin
    if (rst) begin
      park_mask <= '0;
    end else if (fill_grant && !fill_whole) begin
      for (int j = 0; j < 5; j++) begin
        park_mask[j] <= !fill_done[j] && !fill_write[4'(fill_bank + j)];
      end
    end else begin
      for (int j = 0; j < 5; j++) begin
        if (park_write[4'(park_bank + j)]) begin
          park_mask[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant && !fill_whole) begin
      park_bank <= fill_bank;
      park_addr <= fill_addr;
      park_data <= fill_wr_data;
    end
  end

  // Remember the words of the beat already written
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= '0;
    end else if (fill_grant) begin
      fill_done <= '0;
    end else begin
      for (int j = 0; j < 5; j++) begin
        if (fill_write[4'(fill_bank + j)]) begin
          fill_done[j] <= 1'b1;
        end
      end
    end
  end

  // Select the owner of every bank port
  // The interpolator grants form a prefix, so the first interpolator request
  // that uses a bank is its only possible interpolator owner. That address is
  // picked from the masks alone, and the grants steer only the last mux stage.
  // The fill and refinement grants reach the enables only.
  logic [BANKS-1:0] next_ce;
  logic [BANKS-1:0] next_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] next_addr;
  logic [BANKS-1:0][63:0] next_wdata;

  always_comb begin
    for (int x = 0; x < BANKS; x++) begin
      logic [BANK_ADDR_BITS-1:0] ip_read_addr;
      logic [BANK_ADDR_BITS-1:0] other_addr;
      logic [1:0] rf_word;
      logic [3:0] fill_word;
      logic [2:0] fill_index;
      logic [3:0] park_word;
      logic [2:0] park_index;
      logic ip_owner;

      // Pick the interpolator address
      ip_read_addr = '0;
      ip_owner = 1'b0;
      for (int k = 3; k >= 0; k--) begin
        logic [1:0] word;
        word = 2'((4'(x) - ip_bank[k]) >> 2);
        if (ip_use[k][x]) begin
          ip_read_addr = ip_addr[k][(word > 2'd2) ? 2'd2 : word];
        end
        ip_owner = ip_owner | (ip_grant[k] & ip_use[k][x]);
      end

      // Pick the address of a bank that the interpolator leaves free: a parked word,
      // then the refinement read, then the fill beat
      rf_word = 2'((4'(x) - rf_bank) >> 2);
      fill_word = 4'(4'(x) - fill_bank);
      fill_index = (fill_word > 4'd4) ? 3'd4 : 3'(fill_word);
      park_word = 4'(4'(x) - park_bank);
      park_index = (park_word > 4'd4) ? 3'd4 : 3'(park_word);
      other_addr = park_use[x] ? park_addr[park_index]
                 : (rf_rd_valid && rf_use[x]) ? rf_addr[rf_word] : fill_addr[fill_index];

      next_we[x] = fill_write[x] | park_write[x];
      next_ce[x] = ip_owner | next_we[x] | rf_read[x];
      next_addr[x] = ip_owner ? ip_read_addr : other_addr;
      case (fill_index)
        3'd0: next_wdata[x] = fill_wr_data[63:0];
        3'd1: next_wdata[x] = fill_wr_data[127:64];
        3'd2: next_wdata[x] = fill_wr_data[191:128];
        3'd3: next_wdata[x] = fill_wr_data[255:192];
        default: next_wdata[x] = fill_wr_data[319:256];
      endcase
      if (park_use[x]) begin
        next_wdata[x] = park_data[park_index];
      end
    end
  end

  // Register the bank ports
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= next_ce;
      bank_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= next_addr;
    bank_wdata <= next_wdata;
  end

  // Align read data
  mctf_align u_align (
    .clk(clk),
    .rst(rst),
    .ip_grant(ip_grant),
    .ip_bank(ip_bank),
    .ip_offset(ip_rd_offset),
    .rf_grant(rf_grant),
    .rf_word_grant(rf_word_grant),
    .rf_bank(rf_bank),
    .rf_offset(rf_rd_offset),
    .bank_rdata(bank_rdata),
    .ip_rd_data_valid(ip_rd_data_valid),
    .ip_rd_data(ip_rd_data),
    .rf_rd_data_valid(rf_rd_data_valid),
    .rf_rd_data(rf_rd_data)
  );

  // Check reads against the fill
  // newest_col is the newest column whose words the fill has begun to write or
  // park, counted in its own strip, and newest_odd is that strip's parity. A
  // column of the next strip is written only once fill_cols has reached the width
  // of the current one, so while newest_odd differs from the readers' strip it
  // replaces column fill_cols + newest_col - 24.
  logic [COL_BITS-1:0] newest_col;
  logic newest_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_col <= '0;
      newest_odd <= 1'b1;
    end else if (fill_grant || |fill_write) begin
      newest_col <= fill_wr_col;
      newest_odd <= strip[0] ^ fill_wr_ahead;
    end
  end

  function automatic logic column_live(input logic [COL_BITS-1:0] col, input int step);
    logic [11:0] front;
    front = (newest_odd == strip[0]) ? 12'(newest_col) : 12'(fill_cols) + 12'(newest_col);
    return (12'(col) + 12'(step) < 12'(fill_cols)) && (12'(col) + 12'(step + WIN_COLS) > front);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (ip_grant[k] && ip_rd_mask[k][i]) begin
            assert (column_live(ip_rd_col[k], i))
              else $error("strip %0d: interpolator read %0d of column %0d with %0d columns filled, newest %0d%s", strip, k,
                          11'(ip_rd_col[k] + 11'(i)), fill_cols, newest_col, (newest_odd == strip[0]) ? "" : " of the next strip");
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (rf_word_grant[i]) begin
          assert (column_live(rf_rd_col, i))
            else $error("strip %0d: refinement read of column %0d with %0d columns filled, newest %0d%s", strip,
                        11'(rf_rd_col + 11'(i)), fill_cols, newest_col, (newest_odd == strip[0]) ? "" : " of the next strip");
        end
      end
    end
  end

endmodule
