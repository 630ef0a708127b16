// Temporal filter with source and output FIFOs
module mctf_tfilt #(
  parameter int LANES = 4,
  parameter int SRC_BEATS = 18
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic [15:0]            cfg_noise,
  input  logic [31:0]            cfg_weights,
  input  logic                   cfg_filter_en,
  input  logic                   cfg_chroma_bypass,

  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [39:0]            src_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [39:0]            out_data,
  input  logic                   vec_shown,

  output logic                   src_ok,
  output logic                   room_ok,
  input  logic                   row_claim,
  input  logic                   blk_start,
  input  logic [15:0]            blk_sad,
  input  logic                   blk_parity,

  input  logic                   bl_early,
  input  logic                   bl_valid,
  input  logic [1:0]             bl_group,
  input  logic                   bl_parity,
  input  logic                   bl_chroma,
  input  logic [4:0]             bl_stamp,
  input  logic [LANES-1:0][22:0] bl_sum,
  input  logic [LANES-1:0][22:0] bl_carry,
  input  logic [4:0]             cycle
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;

  // Hold the source in a FIFO of two beats an entry
  // SRC_BEATS source beats and twelve output entries keep the stall-free block
  // rate. Deeper FIFOs only help when the ports stall at random.
  localparam int SRC_ENTRIES = SRC_BEATS / 2;

  logic [5:0]  src_count;
  logic [5:0]  src_free;
  logic [4:0]  src_write;
  logic [3:0]  src_read;
  logic        src_push;
  logic [SRC_ENTRIES-1:0][1:0][39:0] src_store;

  assign src_ready = ~rst & (src_count != 6'(SRC_BEATS));
  assign src_push = src_valid & src_ready;
  assign src_ok = (src_free >= 6'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      src_count <= '0;
      src_free <= '0;
      src_write <= '0;
      src_read <= '0;
    end else begin
      src_count <= src_count + 6'(src_push) - (bl_early ? 6'd2 : 6'd0);
      src_free <= src_free + 6'(src_push) - (row_claim ? 6'd2 : 6'd0);
      if (src_push) begin
        src_write <= (src_write == 5'(SRC_BEATS - 1)) ? 5'd0 : src_write + 5'd1;
      end
      if (bl_early) begin
        src_read <= (src_read == 4'(SRC_ENTRIES - 1)) ? 4'd0 : src_read + 4'd1;
      end
    end
  end

  for (genvar e = 0; e < SRC_BEATS; e++) begin : g_src
    logic gated_clk;
    logic [39:0] beat;

    mctf_clock_gate u_gate (
      .clk         (clk),
      .enable      (src_push && src_write == 5'(e)),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat <= src_data;
    end

    assign src_store[e / 2][e % 2] = beat;
  end

  // Hold the source row of the group entering the filter
  logic [7:0][9:0] src_row;

  always_ff @(posedge clk) begin
    for (int e = 0; e < SRC_ENTRIES; e++) begin
      if (bl_early && src_read == 4'(e)) begin
        src_row <= src_store[e];
      end
    end
  end

  // Pick the block weight from its SAD, indexed by block parity
  logic [1:0][7:0] weight;

  always_ff @(posedge clk) begin
    if (blk_start) begin
      logic [18:0] sad;
      logic [18:0] noise;
      sad = 19'(blk_sad);
      noise = 19'(cfg_noise);
      if (!cfg_filter_en) begin
        weight[blk_parity] <= 8'd0;
      end else if (sad <= noise) begin
        weight[blk_parity] <= cfg_weights[7:0];
      end else if (sad <= {noise[17:0], 1'b0}) begin
        weight[blk_parity] <= cfg_weights[15:8];
      end else if (sad <= {noise[16:0], 2'b00}) begin
        weight[blk_parity] <= cfg_weights[23:16];
      end else if (sad <= {noise[15:0], 3'b000}) begin
        weight[blk_parity] <= cfg_weights[31:24];
      end else begin
        weight[blk_parity] <= 8'd0;
      end
    end
  end

  // Keep chroma unfiltered per block, indexed by block parity
  // The bit is sampled with the weight, so a block's chroma rows keep the
  // setting of its start even when a new set is applied while they are in
  // flight.
  logic [1:0] chroma_bypass;

  always_ff @(posedge clk) begin
    if (blk_start) begin
      chroma_bypass[blk_parity] <= cfg_chroma_bypass;
    end
  end

  // Finish the blend and subtract the source
  // The blend sum S arrives in carry-save form with its rounding constant, so the
  // difference to the source is one three-row add, floor((S + 2048 - 4096 src) / 4096).
  logic                    t1_valid;
  logic [1:0]              t1_group;
  logic [4:0]              t1_stamp;
  logic [7:0]              t1_weight;
  logic [LANES-1:0][10:0]  t1_delta;
  logic [LANES-1:0][9:0]   t1_src;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= bl_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_group <= bl_group;
    t1_stamp <= bl_stamp;
    t1_weight <= (bl_chroma && chroma_bypass[bl_parity]) ? 8'd0 : weight[bl_parity];
    for (int l = 0; l < LANES; l++) begin
      logic [3:0]  x;
      logic [9:0]  source;
      logic [22:0] total;
      x = 4'(bl_group * LANES + l);
      source = src_row[(x > 4'd7) ? 3'd7 : 3'(x)];
      total = bl_sum[l] + bl_carry[l] + ~{1'b0, source, 12'd0};
      t1_src[l] <= source;
      t1_delta[l] <= total[22:12];
    end
  end

  // Weight the difference
  // The product stays in carry-save form here and is added in the next stage,
  // so that no stage holds a whole multiply.
  function automatic logic [1:0][18:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [1:0][18:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = {(a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0]), 1'b0};
    return rows;
  endfunction

  logic                    t2_valid;
  logic [1:0]              t2_group;
  logic [4:0]              t2_stamp;
  logic [LANES-1:0][18:0]  t2_sum;
  logic [LANES-1:0][18:0]  t2_carry;
  logic [LANES-1:0][9:0]   t2_src;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_group <= t1_group;
    t2_stamp <= t1_stamp;
    t2_src <= t1_src;
    for (int l = 0; l < LANES; l++) begin
      logic [7:0][18:0] part;
      logic [1:0][18:0] first;
      logic [1:0][18:0] second;
      logic [1:0][18:0] third;
      logic [1:0][18:0] fourth;
      logic [1:0][18:0] fifth;
      logic [1:0][18:0] sixth;
      for (int i = 0; i < 8; i++) begin
        part[i] = t1_weight[i] ? 19'({{8{t1_delta[l][10]}}, t1_delta[l]} << i) : 19'd0;
      end
      first = compress(part[0], part[1], part[2]);
      second = compress(part[3], part[4], part[5]);
      third = compress(first[0], first[1], second[0]);
      fourth = compress(second[1], part[6], part[7]);
      fifth = compress(third[0], third[1], fourth[0]);
      sixth = compress(fifth[0], fifth[1], fourth[1]);
      t2_sum[l] <= sixth[0];
      t2_carry[l] <= sixth[1];
    end
  end

  // Round into the output register
  // Adding the source shifted left by 8 before the shift gives src + ((d + 128) >> 8)
  // in one adder.
  logic [LANES-1:0][9:0] rounded;
  logic [7:0][9:0]       out_row;
  logic                  out_commit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [18:0] total;
      total = t2_sum[l] + t2_carry[l] + {1'b0, t2_src[l], 8'd128};
      rounded[l] = total[17:8];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (t2_valid && t2_group == 2'(p / LANES)) begin
        out_row[p] <= rounded[p % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_commit <= 1'b0;
    end else begin
      out_commit <= t2_valid && (t2_group == 2'(GROUPS - 1));
    end
  end

  // Check the read-to-output latency of 15 cycles
  always_ff @(posedge clk) begin
    if (!rst && t2_valid) begin
      assert (5'(cycle - t2_stamp) <= 5'd15)
        else $error("output row group %0d reached the output register %0d cycles after its last read", t2_group, 5'(cycle - t2_stamp));
    end
  end

  // Queue the output in a FIFO of two beats an entry
  localparam int OUT_ENTRIES = 12;

  logic [5:0]  out_count;
  logic [5:0]  room;
  logic [3:0]  out_write;
  logic [4:0]  out_read;
  logic        out_pop;
  logic [2:0]  vec_lead;
  logic [OUT_ENTRIES-1:0][1:0][39:0] out_store;

  // Hold the first beat of a block until its s_vec beat has been offered,
  // because the encoder may stall s_vec alone and that port shows one vector
  // at a time.
  assign out_valid = (out_count != 6'd0) & ((out_read != 5'd0) | (vec_lead != 3'd0));
  assign out_pop = out_valid & out_ready;
  assign out_data = out_store[out_read[4:1]][out_read[0]];
  assign room_ok = (room >= 6'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      room <= 6'(2 * OUT_ENTRIES);
      out_write <= '0;
      out_read <= '0;
    end else begin
      out_count <= out_count + (out_commit ? 6'd2 : 6'd0) - 6'(out_pop);
      room <= room + 6'(out_pop) - (row_claim ? 6'd2 : 6'd0);
      if (out_commit) begin
        out_write <= (out_write == 4'(OUT_ENTRIES - 1)) ? 4'd0 : out_write + 4'd1;
      end
      if (out_pop) begin
        out_read <= (out_read == 5'(2 * OUT_ENTRIES - 1)) ? 5'd0 : out_read + 5'd1;
      end
    end
  end

  // Count the s_vec beats offered ahead of the blocks started on s_out
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_lead <= '0;
    end else begin
      vec_lead <= vec_lead + 3'(vec_shown) - 3'(out_pop && out_read == 5'd0);
    end
  end

  // Check that the vector count never wraps
  always_ff @(posedge clk) begin
    if (!rst) begin
      vec_lead_wrap: assert (!(vec_lead == 3'd7 && vec_shown && !(out_pop && out_read == 5'd0)))
        else $error("s_vec beats offered ahead of s_out overflow the count");
    end
  end

  for (genvar e = 0; e < OUT_ENTRIES; e++) begin : g_out
    logic gated_clk;
    logic [79:0] entry;

    mctf_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_commit && out_write == 4'(e)),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= out_row;
    end

    assign out_store[e] = entry;
  end

endmodule
