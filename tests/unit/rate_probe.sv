// Block rate probe

// Time the first s_out beat of every block of the first frame
// The probe is bound into mctf beside the testbench. For each block row it
// prints the mean spacing of the blocks' first beats without the row's first
// block, as the testbench's unrelated figure does.
module rate_probe (
  input logic        clk,
  input logic        rst,
  input logic        frame_start,
  input logic [10:0] cfg_bw,
  input logic        out_valid,
  input logic        out_ready
);

  localparam int BEATS = 24;
  localparam int MAX_ROWS = 64;

  longint cycle;
  longint beats;
  longint last_start;
  int frame;
  longint row_total [MAX_ROWS];
  int row_count [MAX_ROWS];
  int row_late [MAX_ROWS];
  int row_worst [MAX_ROWS];

  initial begin
    cycle = 0;
    frame = -1;
    for (int r = 0; r < MAX_ROWS; r++) begin
      row_total[r] = 0;
      row_count[r] = 0;
      row_late[r] = 0;
      row_worst[r] = 0;
    end
  end

  // Count the beats and time each block's first one
  // Pass +late to print every block that starts later than 24 cycles after
  // the block before.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      beats <= 0;
    end else begin
      if (frame_start) begin
        frame <= frame + 1;
      end
      if (out_valid && out_ready) begin
        if (beats % BEATS == 0) begin
          longint block;
          longint row;
          block = beats / BEATS;
          row = block / longint'(cfg_bw);
          if (frame == 0 && row < MAX_ROWS && block % longint'(cfg_bw) != 0) begin
            int gap;
            gap = int'(cycle - last_start);
            row_total[row] += gap;
            row_count[row]++;
            if (gap > BEATS) begin
              row_late[row]++;
              if ($test$plusargs("late")) begin
                $display("[rate] frame 0 block (%0d, %0d) started %0d cycles after the block before", row,
                         block % longint'(cfg_bw), gap);
              end
            end
            if (gap > row_worst[row]) begin
              row_worst[row] = gap;
            end
          end
          last_start <= cycle;
        end
        beats <= beats + 1;
      end
    end
  end

  final begin
    for (int r = 0; r < MAX_ROWS; r++) begin
      if (row_count[r] != 0) begin
        $display("[rate] frame 0 block row %0d: %0.2f cycles a block over %0d blocks, %0d later than %0d cycles, longest %0d",
                 r, real'(row_total[r]) / real'(row_count[r]), row_count[r], row_late[r], BEATS, row_worst[r]);
      end
    end
  end

endmodule

bind mctf rate_probe u_rate_probe (
  .clk         (clk),
  .rst         (rst),
  .frame_start (frame_start),
  .cfg_bw      (cfg_bw),
  .out_valid   (s_out_valid),
  .out_ready   (s_out_ready)
);
