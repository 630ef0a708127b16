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

  // Form the bank address of word column u + step
  // The address is 40 * third + 5 * (u[2:0] + step) + quad, with the third
  // stepped when u[2:0] + step carries. The sums within a third are formed
  // beside the third tree and picked by it last.
  function automatic logic [BANK_ADDR_BITS-1:0] word_addr(input logic [1:0] third, input logic [2:0] low,
                                                         input logic [1:0] step, input logic [2:0] quad);
    logic [3:0] low_step;
    logic [5:0] offset_in_third;
    logic [1:0] third_step;
    low_step = 4'(low) + 4'(step);
    offset_in_third = 6'(low_step[2:0]) * 6'd5 + 6'(quad);
    third_step = third;
    if (low_step[3]) begin
      third_step = (third == 2'd2) ? 2'd0 : third + 2'd1;
    end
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

  // Decode banks and addresses of every request
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] third;
      ip_bank[k] = bank_of(ip_rd_col[k], ip_rd_row[k]);
      third = third_of(ip_rd_col[k][10:3]);
      ip_use[k] = '0;
      for (int i = 0; i < 3; i++) begin
        ip_use[k][4'(ip_bank[k] + 4 * i)] = ip_rd_mask[k][i];
        ip_addr[k][i] = word_addr(third, ip_rd_col[k][2:0], 2'(i), ip_rd_row[k][6:4]);
      end
    end
  end

  always_comb begin
    logic [1:0] third;
    rf_bank = bank_of(rf_rd_col, rf_rd_row);
    third = third_of(rf_rd_col[10:3]);
    rf_use = '0;
    for (int i = 0; i < 4; i++) begin
      rf_use[4'(rf_bank + 4 * i)] = rf_rd_mask[i];
      rf_addr[i] = word_addr(third, rf_rd_col[2:0], 2'(i), rf_rd_row[6:4]);
    end
  end

  always_comb begin
    logic [1:0] third;
    fill_bank = bank_of(fill_wr_col, fill_wr_row);
    third = third_of(fill_wr_col[10:3]);
    fill_use = '0;
    for (int j = 0; j < 5; j++) begin
      fill_use[4'(fill_bank + j)] = (3'(j) < fill_wr_count);
      fill_addr[j] = word_addr(third, fill_wr_col[2:0], 2'd0, 3'(7'(fill_wr_row + 7'(j)) >> 4));
    end
  end

  // Find bank clashes between requests
  logic [3:1] ip_clash;
  logic [3:0] fill_ip_clash;
  logic [3:0] rf_ip_clash;
  logic rf_fill_clash;

  always_comb begin
    logic [BANKS-1:0] earlier;
    earlier = ip_use[0];
    for (int k = 1; k < 4; k++) begin
      ip_clash[k] = |(ip_use[k] & earlier);
      earlier = earlier | ip_use[k];
    end
    for (int k = 0; k < 4; k++) begin
      fill_ip_clash[k] = |(fill_use & ip_use[k]);
      rf_ip_clash[k] = |(rf_use & ip_use[k]);
    end
    rf_fill_clash = |(rf_use & fill_use);
  end

  // Grant interpolator prefix, then fill, then refinement
  logic [3:0] ip_grant;
  logic fill_grant;
  logic rf_grant;

  always_comb begin
    ip_grant[0] = ip_rd_valid[0];
    ip_grant[1] = ip_grant[0] & ip_rd_valid[1] & ~ip_clash[1];
    ip_grant[2] = ip_grant[1] & ip_rd_valid[2] & ~ip_clash[2];
    ip_grant[3] = ip_grant[2] & ip_rd_valid[3] & ~ip_clash[3];
    fill_grant = fill_wr_valid & ~|(ip_grant & fill_ip_clash);
    rf_grant = rf_rd_valid & ~|(ip_grant & rf_ip_clash) & ~(fill_grant & rf_fill_clash);
  end

  assign ip_rd_ready = ip_grant;
  assign fill_wr_ready = fill_grant;
  assign rf_rd_ready = rf_grant;

  // Select the owner of every bank port
  // The interpolator grants form a prefix, so the first interpolator request
  // that uses a bank is its only possible interpolator owner. That address is
  // picked from the masks alone, and the grants steer only the last two mux
  // stages. The refinement grant reaches the chip enables only.
  logic [BANKS-1:0] next_ce;
  logic [BANKS-1:0] next_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] next_addr;
  logic [BANKS-1:0][63:0] next_wdata;

  always_comb begin
    for (int x = 0; x < BANKS; x++) begin
      logic [BANK_ADDR_BITS-1:0] ip_read_addr;
      logic [BANK_ADDR_BITS-1:0] read_addr;
      logic [1:0] rf_word;
      logic [3:0] fill_word;
      logic [2:0] fill_index;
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

      // Fall back to the refinement address
      rf_word = 2'((4'(x) - rf_bank) >> 2);
      read_addr = ip_owner ? ip_read_addr : rf_addr[rf_word];

      // Let a granted fill write override it
      fill_word = 4'(4'(x) - fill_bank);
      fill_index = (fill_word > 4'd4) ? 3'd4 : 3'(fill_word);
      next_we[x] = fill_grant & fill_use[x];
      next_ce[x] = ip_owner | next_we[x] | (rf_grant & rf_use[x]);
      next_addr[x] = next_we[x] ? fill_addr[fill_index] : read_addr;
      case (fill_index)
        3'd0: next_wdata[x] = fill_wr_data[63:0];
        3'd1: next_wdata[x] = fill_wr_data[127:64];
        3'd2: next_wdata[x] = fill_wr_data[191:128];
        3'd3: next_wdata[x] = fill_wr_data[255:192];
        default: next_wdata[x] = fill_wr_data[319:256];
      endcase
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
    .rf_bank(rf_bank),
    .rf_offset(rf_rd_offset),
    .bank_rdata(bank_rdata),
    .ip_rd_data_valid(ip_rd_data_valid),
    .ip_rd_data(ip_rd_data),
    .rf_rd_data_valid(rf_rd_data_valid),
    .rf_rd_data(rf_rd_data)
  );

  // Check reads against the fill
  logic [COL_BITS-1:0] newest_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_col <= '0;
    end else if (fill_grant) begin
      newest_col <= fill_wr_col;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (ip_grant[k] && ip_rd_mask[k][i]) begin
            assert ((12'(ip_rd_col[k]) + 12'(i) < 12'(fill_cols)) && (12'(ip_rd_col[k]) + 12'(i + WIN_COLS) > 12'(newest_col)))
              else $error("strip %0d: interpolator read %0d of column %0d with %0d columns filled, newest %0d", strip, k, 11'(ip_rd_col[k] + 11'(i)), fill_cols, newest_col);
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (rf_grant && rf_rd_mask[i]) begin
          assert ((12'(rf_rd_col) + 12'(i) < 12'(fill_cols)) && (12'(rf_rd_col) + 12'(i + WIN_COLS) > 12'(newest_col)))
            else $error("strip %0d: refinement read of column %0d with %0d columns filled, newest %0d", strip, 11'(rf_rd_col + 11'(i)), fill_cols, newest_col);
        end
      end
    end
  end

endmodule
