// Configuration and status crossings
module mctf_ring_cross (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic [70:0] cfg_set,
  input  logic        cfg_changed,
  output logic [2:0]  status_set,
  output logic        frames_load,
  output logic [15:0] frames_value,
  input  logic        frame_idle,
  input  logic        frame_done,
  input  logic        st_clamped,
  output logic        cfg_valid,
  output logic        cfg_pending,
  output logic [10:0] cfg_bw,
  output logic [9:0]  cfg_bh,
  output logic [15:0] cfg_noise,
  output logic [31:0] cfg_weights,
  output logic        cfg_filter_en,
  output logic        cfg_chroma_bypass
);

  localparam int BW_MIN = 2;
  localparam int BW_MAX = 1024;
  localparam int BH_MIN = 2;
  localparam int BH_MAX = 540;

  // ring side of the configuration crossing
  logic        cfg_dirty;
  logic        cfg_request;
  logic        cfg_start;
  logic        cfg_hold_clk;
  logic [70:0] cfg_hold;
  logic        cfg_ack_ring;
  logic        reload_ring;

  // core side of the configuration crossing
  logic        cfg_request_core;
  logic        cfg_ack;
  logic        cfg_armed;
  logic        cfg_take;
  logic        cfg_capture;
  logic        cfg_received_clk;
  logic [70:0] cfg_received;
  logic        cfg_apply;
  logic        cfg_applied_clk;
  logic        reload;
  logic [10:0] raw_bw;
  logic [9:0]  raw_bh;
  logic [10:0] legal_bw;
  logic [9:0]  legal_bh;
  logic        size_clamped;
  logic        size_error;
  logic        frame_idle_last;
  logic        size_event;

  // core side of the status crossing
  logic        status_request;
  logic        status_ack_core;
  logic        status_start;
  logic        status_dirty;
  logic        status_armed;
  logic        clamped_seen;
  logic        size_seen;
  logic        reset_seen;
  logic [15:0] frames;
  logic [18:0] status_hold;
  logic        status_activity;

  // ring side of the status crossing
  logic        status_request_ring;
  logic        status_ack;
  logic        status_capture;

  // Synchronize the handshakes
  mctf_sync u_cfg_request_sync (
    .clk (clk),
    .d   (cfg_request),
    .q   (cfg_request_core)
  );

  mctf_sync u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_ring)
  );

  mctf_sync u_reload_sync (
    .clk (ring_clk),
    .d   (reload),
    .q   (reload_ring)
  );

  mctf_sync u_status_request_sync (
    .clk (ring_clk),
    .d   (status_request),
    .q   (status_request_ring)
  );

  mctf_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  // Send the set after a write, a reload request or the ring reset
  assign cfg_start = cfg_dirty & ~cfg_request & ~cfg_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_dirty <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      cfg_dirty <= (cfg_dirty & ~cfg_start) | cfg_changed | reload_ring;
      if (cfg_start) begin
        cfg_request <= 1'b1;
      end
      if (cfg_request && cfg_ack_ring) begin
        cfg_request <= 1'b0;
      end
    end
  end

  // Hold the set while the request is up
  mctf_clock_gate u_cfg_hold_gate (
    .clk         (ring_clk),
    .enable      (cfg_start),
    .test_enable (test_en),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold <= cfg_set;
  end

  // Take the held set once the synchronized request is up. A request that
  // is already up when the core leaves reset is acknowledged but not taken,
  // because the ring side may have raised it before the reset and the reload
  // then follows as a fresh transfer.
  assign cfg_take = cfg_request_core & ~cfg_ack;
  assign cfg_capture = cfg_take & cfg_armed;

  mctf_clock_gate u_cfg_received_gate (
    .clk         (clk),
    .enable      (cfg_capture),
    .test_enable (test_en),
    .gated_clk   (cfg_received_clk)
  );

  always_ff @(posedge cfg_received_clk) begin
    cfg_received <= cfg_hold;
  end

  // Acknowledge, keep the set pending and ask for a reload after reset
  assign cfg_apply = cfg_pending & frame_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_armed <= 1'b0;
      cfg_pending <= 1'b0;
      cfg_valid <= 1'b0;
      reload <= 1'b1;
    end else begin
      if (cfg_take) begin
        cfg_ack <= 1'b1;
      end
      if (!cfg_request_core) begin
        cfg_ack <= 1'b0;
        cfg_armed <= 1'b1;
      end
      cfg_pending <= cfg_capture | (cfg_pending & ~cfg_apply);
      if (cfg_apply) begin
        cfg_valid <= 1'b1;
      end
      if (cfg_capture) begin
        reload <= 1'b0;
      end
    end
  end

  // Clamp the frame size to its legal range
  assign raw_bw = cfg_received[58:48];
  assign raw_bh = cfg_received[68:59];

  always_comb begin
    legal_bw = raw_bw;
    legal_bh = raw_bh;
    if (raw_bw < 11'(BW_MIN)) begin
      legal_bw = 11'(BW_MIN);
    end
    if (raw_bw > 11'(BW_MAX)) begin
      legal_bw = 11'(BW_MAX);
    end
    if (raw_bh < 10'(BH_MIN)) begin
      legal_bh = 10'(BH_MIN);
    end
    if (raw_bh > 10'(BH_MAX)) begin
      legal_bh = 10'(BH_MAX);
    end
  end

  assign size_clamped = legal_bw != raw_bw || legal_bh != raw_bh;

  // Apply the received set between frames
  mctf_clock_gate u_cfg_applied_gate (
    .clk         (clk),
    .enable      (cfg_apply | rst),
    .test_enable (test_en),
    .gated_clk   (cfg_applied_clk)
  );

  always_ff @(posedge cfg_applied_clk) begin
    if (rst) begin
      cfg_filter_en <= 1'b1;
      cfg_chroma_bypass <= 1'b0;
      cfg_bh <= 10'd2;
      cfg_bw <= 11'd2;
      cfg_noise <= 16'h0100;
      cfg_weights <= 32'h2040_80C0;
      size_error <= 1'b0;
    end else begin
      cfg_filter_en <= cfg_received[69];
      cfg_chroma_bypass <= cfg_received[70];
      cfg_bh <= legal_bh;
      cfg_bw <= legal_bw;
      cfg_noise <= cfg_received[47:32];
      cfg_weights <= cfg_received[31:0];
      size_error <= size_clamped;
    end
  end

  // Report a clamped size at every frame start that uses it
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_idle_last <= 1'b1;
    end else begin
      frame_idle_last <= frame_idle;
    end
  end

  assign size_event = size_error & frame_idle_last & ~frame_idle;

  // Collect status events and the frame count
  assign status_activity = st_clamped | size_event | frame_done;

  // The first status transfer after a core reset waits until the reload has
  // been taken and its acknowledge has gone round the ring side. That is at
  // least two ring_clk edges after the reset, so the ring side has seen the
  // status request that the reset dropped, and the held status never changes
  // while the ring side may still take it.
  assign status_start = status_dirty & ~status_request & ~status_ack_core & status_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
      status_dirty <= 1'b1;
      status_armed <= 1'b0;
      clamped_seen <= 1'b0;
      size_seen <= 1'b0;
      reset_seen <= 1'b1;
      frames <= 16'd0;
    end else begin
      if (frame_done) begin
        frames <= frames + 16'd1;
      end
      if (!reload && !cfg_ack) begin
        status_armed <= 1'b1;
      end
      if (status_start) begin
        status_request <= 1'b1;
        status_dirty <= status_activity;
        clamped_seen <= st_clamped;
        size_seen <= size_event;
        reset_seen <= 1'b0;
      end else begin
        status_dirty <= status_dirty | status_activity;
        clamped_seen <= clamped_seen | st_clamped;
        size_seen <= size_seen | size_event;
      end
      if (status_request && status_ack_core) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold <= {frames, reset_seen, size_seen, clamped_seen};
    end
  end

  // Take the status on the ring side
  assign status_capture = status_request_ring & ~status_ack;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
    end else begin
      if (status_capture) begin
        status_ack <= 1'b1;
      end
      if (!status_request_ring) begin
        status_ack <= 1'b0;
      end
    end
  end

  assign frames_load = status_capture;
  assign frames_value = status_hold[18:3];
  assign status_set = status_capture ? status_hold[2:0] : 3'b000;

endmodule
