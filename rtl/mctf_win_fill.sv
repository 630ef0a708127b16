// Reference window fill
module mctf_win_fill
  import mctf_pkg::BEATS_PER_COL, mctf_pkg::WIN_ROWS, mctf_pkg::WIN_COLS;
(
  input  logic clk,
  input  logic rst,
  input  logic ref_valid,
  output logic ref_ready,
  input  logic [319:0] ref_data,
  input  logic [10:0] cfg_bw,
  input  logic [9:0] cfg_bh,
  input  logic cfg_valid,
  input  logic cfg_pending,
  output logic frame_idle,
  output logic frame_start,
  output logic frame_done,
  output logic signed [10:0] strip,
  output logic strip_active,
  output logic [10:0] fill_cols,
  output logic [10:0] strip_cols,
  output logic [4:0] ring_offset,
  input  logic [10:0] rf_next_col,
  input  logic rf_row_done,
  input  logic [10:0] ip_next_col,
  input  logic ip_row_done,
  output logic fill_wr_valid,
  input  logic fill_wr_ready,
  output logic [10:0] fill_wr_col,
  output logic [4:0] fill_wr_slot,
  output logic fill_wr_ahead,
  output logic [6:0] fill_wr_row,
  output logic [2:0] fill_wr_count,
  output logic [319:0] fill_wr_data
);

  localparam int LAST_BEAT = BEATS_PER_COL - 1;
  localparam int BEAT_ROWS = 5;

  // Derive the strip width
  // strip_cols(BW) equals floor(4 BW / 3) + 16. Split BW into 64 h + l, so the
  // only division left is a 5-bit one, and spread the sum over three registers.
  // The value settles three cycles after a configuration change, long before the
  // first column of a frame completes.
  logic [11:0] size_base;
  logic [6:0] size_rest;
  logic [11:0] size_base_sum;
  logic [4:0] size_rest_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      size_base <= '0;
      size_rest <= '0;
      size_base_sum <= '0;
      size_rest_sum <= '0;
      strip_cols <= '0;
    end else begin
      size_base <= 12'(cfg_bw) + 12'(cfg_bw[10:6]) * 12'd21 + 12'd16;
      size_rest <= 7'(cfg_bw[10:6]) + 7'(cfg_bw[5:0]);
      size_base_sum <= size_base + 12'(size_rest[6:4]) * 12'd5;
      size_rest_sum <= 5'(size_rest[6:4]) + 5'(size_rest[3:0]);
      strip_cols <= 11'(size_base_sum + 12'(size_rest_sum / 5'd3));
    end
  end

  // Register the reader limits
  // Column u may be written while 3u <= 4c + 71 for the reader's block column c,
  // which is u - 24 < col_lo(c) without the divider. The limits are registered,
  // so they lag one cycle, which only delays the fill.
  logic [13:0] rf_limit;
  logic [13:0] ip_limit;
  logic rf_done;
  logic ip_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      rf_limit <= '0;
      ip_limit <= '0;
      rf_done <= 1'b0;
      ip_done <= 1'b0;
    end else begin
      rf_limit <= {12'(rf_next_col) + 12'd17, 2'b11};
      ip_limit <= {12'(ip_next_col) + 12'd17, 2'b11};
      rf_done <= rf_row_done;
      ip_done <= ip_row_done;
    end
  end

  // Accept beats
  // Once every column of the strip is taken (in_ahead), the fill goes on into the
  // next strip's columns, in_col counting from 0 again, while in_col_triple keeps
  // counting past the strip's end, so the readers' limits hold these columns back
  // until the ring slots they replace are free. The last strip of a frame stops at
  // its end (in_done).
  logic [10:0] in_col;
  logic [13:0] in_col_triple;
  logic [4:0] in_slot;
  logic [3:0] in_beat;
  logic [6:0] in_row;
  logic in_ahead;
  logic in_done;
  logic [1:0] held;
  logic permit;
  logic take;
  logic strip_end;
  logic last_strip;

  assign permit = (rf_done | (in_col_triple <= rf_limit)) & (ip_done | (in_col_triple <= ip_limit));
  assign ref_ready = ~frame_idle & ~in_done & (held != 2'd2) & permit;
  assign take = ref_valid & ref_ready;

  // Hold two beats for the scheduler
  // The buffer is addressed by pointers so that the late fill_wr_ready only
  // steers the pointers and never the data registers.
  logic [1:0][319:0] beat_data;
  logic [1:0][10:0] beat_col;
  logic [1:0][6:0] beat_row;
  logic [1:0][4:0] beat_slot;
  logic [1:0] beat_last;
  logic [1:0] beat_ahead;
  logic write_ptr;
  logic read_ptr;
  logic written;

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data[write_ptr] <= ref_data;
      beat_col[write_ptr] <= in_col;
      beat_row[write_ptr] <= in_row;
      beat_slot[write_ptr] <= in_slot;
      beat_last[write_ptr] <= (in_beat == 4'(LAST_BEAT));
    end
  end

  // Mark the beats of the next strip
  // At the strip turn the held beats join the new current strip.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ahead <= '0;
    end else begin
      if (strip_end) begin
        beat_ahead <= '0;
      end
      if (take) begin
        beat_ahead[write_ptr] <= in_ahead & ~strip_end;
      end
    end
  end

  assign fill_wr_valid = (held != 2'd0);
  assign fill_wr_col = beat_col[read_ptr];
  assign fill_wr_slot = beat_slot[read_ptr];
  assign fill_wr_ahead = beat_ahead[read_ptr];
  assign fill_wr_row = beat_row[read_ptr];
  assign fill_wr_count = beat_last[read_ptr] ? 3'(WIN_ROWS - LAST_BEAT * BEAT_ROWS) : 3'(BEAT_ROWS);
  assign fill_wr_data = beat_data[read_ptr];
  assign written = fill_wr_valid & fill_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      held <= '0;
    end else begin
      write_ptr <= write_ptr ^ take;
      read_ptr <= read_ptr ^ written;
      held <= held + 2'(take) - 2'(written);
    end
  end

  // Sequence strips and frames
  // Column 0 of the next strip takes the ring slot after the current strip's last
  // column (next_offset), so the two strips never share a slot.
  logic [10:0] ahead_cols;
  logic [4:0] next_offset;
  logic column_taken;
  logic column_written;
  logic [10:0] in_col_next;
  logic [4:0] in_slot_next;

  assign strip_end = ~frame_idle & (fill_cols == strip_cols) & rf_row_done & ip_row_done;
  assign last_strip = (strip == $signed(11'(cfg_bh) - 11'd1));
  assign strip_active = ~frame_idle;
  assign column_taken = take & (in_beat == 4'(LAST_BEAT));
  assign column_written = written & beat_last[read_ptr];
  assign in_col_next = in_col + 11'(column_taken);
  assign in_slot_next = (in_slot == 5'(WIN_COLS - 1)) ? 5'd0 : in_slot + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_idle <= 1'b1;
      frame_start <= 1'b0;
      frame_done <= 1'b0;
      strip <= -11'sd1;
      fill_cols <= '0;
      ahead_cols <= '0;
      ring_offset <= '0;
      next_offset <= '0;
      in_col <= '0;
      in_col_triple <= '0;
      in_slot <= '0;
      in_beat <= '0;
      in_row <= '0;
      in_ahead <= 1'b0;
      in_done <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_done <= 1'b0;

      // Leave idle on an applied configuration
      if (frame_idle && cfg_valid && !cfg_pending) begin
        frame_idle <= 1'b0;
        frame_start <= 1'b1;
      end

      // Count accepted beats
      if (take) begin
        if (column_taken) begin
          in_beat <= '0;
          in_row <= '0;
          in_col <= in_col_next;
          in_col_triple <= in_col_triple + 14'd3;
          in_slot <= in_slot_next;
          if (!in_ahead && in_col_next == strip_cols) begin
            in_ahead <= ~last_strip;
            in_done <= last_strip;
            in_col <= '0;
            next_offset <= in_slot_next;
          end
        end else begin
          in_beat <= in_beat + 4'd1;
          in_row <= in_row + 7'(BEAT_ROWS);
        end
      end

      // Count completed columns of this strip and of the next
      if (column_written) begin
        if (beat_ahead[read_ptr]) begin
          ahead_cols <= ahead_cols + 11'd1;
        end else begin
          fill_cols <= fill_cols + 11'd1;
        end
      end

      // Move to the next strip or end the frame
      // The next strip starts with the columns already written ahead.
      if (strip_end) begin
        ahead_cols <= '0;
        in_ahead <= 1'b0;
        in_done <= 1'b0;
        if (last_strip) begin
          frame_idle <= 1'b1;
          frame_done <= 1'b1;
          strip <= -11'sd1;
          fill_cols <= '0;
          ring_offset <= '0;
          in_col <= '0;
          in_col_triple <= '0;
          in_slot <= '0;
        end else begin
          strip <= strip + 11'sd1;
          fill_cols <= ahead_cols + 11'(column_written);
          ring_offset <= next_offset;
          in_col_triple <= {3'd0, in_col_next} + {2'd0, in_col_next, 1'b0};
        end
      end
    end
  end

endmodule
