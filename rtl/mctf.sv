// Motion-compensated temporal filter
module mctf #(parameter int LANES = 4, parameter int NODE_ID = 5) (
  input  logic clk, input logic rst_n,
  input  logic n_vec_valid, output logic n_vec_ready, input logic [31:0] n_vec_data,
  input  logic n_rsrc_valid, output logic n_rsrc_ready, input logic [39:0] n_rsrc_data,
  input  logic n_bsrc_valid, output logic n_bsrc_ready, input logic [39:0] n_bsrc_data,
  output logic s_out_valid, input logic s_out_ready, output logic [39:0] s_out_data,
  output logic s_vec_valid, input logic s_vec_ready, output logic [31:0] s_vec_data,
  input  logic scan_en, input logic [31:0] scan_in, output logic [31:0] scan_out,
  input  logic w_ref_valid, output logic w_ref_ready, input logic [319:0] w_ref_data,
  input  logic ring_clk, input logic ring_rst_n,
  input  logic e_ring_in_valid, output logic e_ring_in_ready, input logic [31:0] e_ring_in_data,
  output logic e_ring_out_valid, input logic e_ring_out_ready, output logic [31:0] e_ring_out_data);

  // resets
  logic rst;
  logic port_rst;
  logic ring_rst;
  logic ring_port_rst;

  // configuration
  logic              cfg_valid;
  logic              cfg_pending;
  logic [10:0]       cfg_bw;
  logic [9:0]        cfg_bh;
  logic [15:0]       cfg_noise;
  logic [31:0]       cfg_weights;
  logic              cfg_filter_en;
  logic              cfg_chroma_bypass;

  // streams behind the ports
  logic              vec_valid;
  logic              vec_ready;
  logic [31:0]       vec_data;
  logic              rsrc_valid;
  logic              rsrc_ready;
  logic [39:0]       rsrc_data;
  logic              bsrc_valid;
  logic              bsrc_ready;
  logic [39:0]       bsrc_data;
  logic              ref_valid;
  logic              ref_ready;
  logic [319:0]      ref_data;
  logic              out_valid;
  logic              out_ready;
  logic [39:0]       out_data;
  logic              svec_valid;
  logic              svec_ready;
  logic [31:0]       svec_data;
  logic              svec_kept;
  logic              svec_shown;
  logic              ring_in_valid;
  logic              ring_in_ready;
  logic [31:0]       ring_in_data;
  logic              ring_out_valid;
  logic              ring_out_ready;
  logic [31:0]       ring_out_data;

  // frame and window state
  logic              frame_idle;
  logic              frame_start;
  logic              frame_done;
  logic signed [10:0] strip;
  logic              strip_active;
  logic [10:0]       fill_cols;
  logic [10:0]       rf_next_col;
  logic              rf_row_done;
  logic [10:0]       ip_next_col;
  logic              ip_row_done;
  logic              bsrc_taken;
  logic [4:0]        bsrc_beat;
  logic              bsrc_block;
  logic              out_taken;
  logic [4:0]        out_beat;
  logic              out_block;

  // window writes and reads
  logic              fill_wr_valid;
  logic              fill_wr_ready;
  logic [10:0]       fill_wr_col;
  logic [4:0]        fill_wr_slot;
  logic              fill_wr_ahead;
  logic [4:0]        ring_offset;
  logic [6:0]        fill_wr_row;
  logic [2:0]        fill_wr_count;
  logic [319:0]      fill_wr_data;
  logic              rf_rd_valid;
  logic              rf_rd_ready;
  logic [10:0]       rf_rd_col;
  logic [6:0]        rf_rd_row;
  logic [2:0]        rf_rd_offset;
  logic [3:0]        rf_rd_mask;
  logic              rf_rd_data_valid;
  logic [139:0]      rf_rd_data;
  logic [3:0]        ip_rd_valid;
  logic [3:0]        ip_rd_ready;
  logic [3:0][10:0]  ip_rd_col;
  logic [3:0][6:0]   ip_rd_row;
  logic [3:0][2:0]   ip_rd_offset;
  logic [3:0][2:0]   ip_rd_mask;
  logic [3:0]        ip_rd_data_valid;
  logic [3:0][129:0] ip_rd_data;
  logic [15:0]       bank_ce;
  logic [15:0]       bank_we;
  logic [15:0][6:0]  bank_addr;
  logic [15:0][63:0] bank_wdata;
  logic [15:0][63:0] bank_rdata;

  // refined vectors
  logic              res_valid;
  logic [9:0]        res_row;
  logic [10:0]       res_col;
  logic [31:0]       res_data;
  logic              clamped;
  logic              nb_req_valid;
  logic              nb_req_ready;
  logic [9:0]        nb_req_row;
  logic [10:0]       nb_req_col;
  logic              nb_valid;
  logic [8:0][15:0]  nb_vec;
  logic [15:0]       nb_sad;

  // Synchronize the resets
  mctf_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .port_rst (port_rst)
  );

  mctf_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .rst      (ring_rst),
    .port_rst (ring_port_rst)
  );

  // Register the north and west inputs, closed until a set is applied
  mctf_skid #(.WIDTH(32), .FROM_PIN(1'b1)) u_n_vec_skid (
    .clk       (clk),
    .rst       (port_rst),
    .enable    (cfg_valid),
    .in_valid  (n_vec_valid),
    .in_ready  (n_vec_ready),
    .in_data   (n_vec_data),
    .out_valid (vec_valid),
    .out_ready (vec_ready),
    .out_data  (vec_data)
  );

  mctf_skid #(.WIDTH(40), .FROM_PIN(1'b1)) u_n_rsrc_skid (
    .clk       (clk),
    .rst       (port_rst),
    .enable    (cfg_valid),
    .in_valid  (n_rsrc_valid),
    .in_ready  (n_rsrc_ready),
    .in_data   (n_rsrc_data),
    .out_valid (rsrc_valid),
    .out_ready (rsrc_ready),
    .out_data  (rsrc_data)
  );

  mctf_skid #(.WIDTH(40), .FROM_PIN(1'b1)) u_n_bsrc_skid (
    .clk       (clk),
    .rst       (port_rst),
    .enable    (cfg_valid),
    .in_valid  (n_bsrc_valid),
    .in_ready  (n_bsrc_ready),
    .in_data   (n_bsrc_data),
    .out_valid (bsrc_valid),
    .out_ready (bsrc_ready),
    .out_data  (bsrc_data)
  );

  mctf_skid #(.WIDTH(320), .FROM_PIN(1'b1)) u_w_ref_skid (
    .clk       (clk),
    .rst       (port_rst),
    .enable    (cfg_valid),
    .in_valid  (w_ref_valid),
    .in_ready  (w_ref_ready),
    .in_data   (w_ref_data),
    .out_valid (ref_valid),
    .out_ready (ref_ready),
    .out_data  (ref_data)
  );

  // Count the n_bsrc blocks taken at the port, which bound how far refinement may take its streams
  // The count runs a cycle behind the port, so that the pin meets one gate and a register, and
  // the lag only holds refinement back.
  always_ff @(posedge clk) begin
    if (rst) begin
      bsrc_taken <= 1'b0;
      bsrc_beat <= '0;
      bsrc_block <= 1'b0;
    end else begin
      bsrc_taken <= n_bsrc_valid & n_bsrc_ready;
      bsrc_block <= 1'b0;
      if (bsrc_taken) begin
        bsrc_beat <= (bsrc_beat == 5'd23) ? 5'd0 : bsrc_beat + 5'd1;
        bsrc_block <= (bsrc_beat == 5'd23);
      end
    end
  end

  // Count the s_out blocks started at the port, which bound how far s_vec may run ahead
  // The count runs a cycle behind the port like the n_bsrc count, and the lag only holds s_vec back.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_taken <= 1'b0;
      out_beat <= '0;
      out_block <= 1'b0;
    end else begin
      out_taken <= s_out_valid & s_out_ready;
      out_block <= 1'b0;
      if (out_taken) begin
        out_beat <= (out_beat == 5'd23) ? 5'd0 : out_beat + 5'd1;
        out_block <= (out_beat == 5'd0);
      end
    end
  end

  // Register the south outputs
  mctf_skid #(.WIDTH(40), .FROM_PIN(1'b0)) u_s_out_skid (
    .clk       (clk),
    .rst       (port_rst),
    .enable    (1'b1),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .out_valid (s_out_valid),
    .out_ready (s_out_ready),
    .out_data  (s_out_data)
  );

  mctf_skid #(.WIDTH(32), .FROM_PIN(1'b0)) u_s_vec_skid (
    .clk       (clk),
    .rst       (port_rst),
    .enable    (1'b1),
    .in_valid  (svec_valid),
    .in_ready  (svec_ready),
    .in_data   (svec_data),
    .out_valid (s_vec_valid),
    .out_ready (s_vec_ready),
    .out_data  (s_vec_data)
  );

  // Mark each s_vec beat in the first cycle it is offered
  always_ff @(posedge clk) begin
    if (port_rst) begin
      svec_kept <= 1'b0;
    end else begin
      svec_kept <= s_vec_valid & ~s_vec_ready;
    end
  end

  assign svec_shown = s_vec_valid & ~svec_kept;

  // Register the ring ports on ring_clk
  mctf_skid #(.WIDTH(32), .FROM_PIN(1'b1)) u_ring_in_skid (
    .clk       (ring_clk),
    .rst       (ring_port_rst),
    .enable    (1'b1),
    .in_valid  (e_ring_in_valid),
    .in_ready  (e_ring_in_ready),
    .in_data   (e_ring_in_data),
    .out_valid (ring_in_valid),
    .out_ready (ring_in_ready),
    .out_data  (ring_in_data)
  );

  mctf_skid #(.WIDTH(32), .FROM_PIN(1'b0)) u_ring_out_skid (
    .clk       (ring_clk),
    .rst       (ring_port_rst),
    .enable    (1'b1),
    .in_valid  (ring_out_valid),
    .in_ready  (ring_out_ready),
    .in_data   (ring_out_data),
    .out_valid (e_ring_out_valid),
    .out_ready (e_ring_out_ready),
    .out_data  (e_ring_out_data)
  );

  // Register ring and configuration
  mctf_ring #(.NODE_ID(NODE_ID)) u_ring (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .in_valid      (ring_in_valid),
    .in_ready      (ring_in_ready),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_ready     (ring_out_ready),
    .out_data      (ring_out_data),
    .frame_idle    (frame_idle),
    .frame_done    (frame_done),
    .st_clamped    (clamped),
    .cfg_valid     (cfg_valid),
    .cfg_pending   (cfg_pending),
    .cfg_bw        (cfg_bw),
    .cfg_bh        (cfg_bh),
    .cfg_noise     (cfg_noise),
    .cfg_weights   (cfg_weights),
    .cfg_filter_en (cfg_filter_en),
    .cfg_chroma_bypass (cfg_chroma_bypass)
  );

  // Window fill
  mctf_win_fill u_fill (
    .clk           (clk),
    .rst           (rst),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .ref_data      (ref_data),
    .cfg_bw        (cfg_bw),
    .cfg_bh        (cfg_bh),
    .cfg_valid     (cfg_valid),
    .cfg_pending   (cfg_pending),
    .frame_idle    (frame_idle),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .strip         (strip),
    .strip_active  (strip_active),
    .fill_cols     (fill_cols),
    .strip_cols    (),
    .ring_offset   (ring_offset),
    .rf_next_col   (rf_next_col),
    .rf_row_done   (rf_row_done),
    .ip_next_col   (ip_next_col),
    .ip_row_done   (ip_row_done),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_ready (fill_wr_ready),
    .fill_wr_col   (fill_wr_col),
    .fill_wr_slot  (fill_wr_slot),
    .fill_wr_ahead (fill_wr_ahead),
    .fill_wr_row   (fill_wr_row),
    .fill_wr_count (fill_wr_count),
    .fill_wr_data  (fill_wr_data)
  );

  // Bank scheduler and window banks
  mctf_win_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .ip_rd_valid      (ip_rd_valid),
    .ip_rd_ready      (ip_rd_ready),
    .ip_rd_col        (ip_rd_col),
    .ip_rd_row        (ip_rd_row),
    .ip_rd_offset     (ip_rd_offset),
    .ip_rd_mask       (ip_rd_mask),
    .ip_rd_data_valid (ip_rd_data_valid),
    .ip_rd_data       (ip_rd_data),
    .fill_wr_valid    (fill_wr_valid),
    .fill_wr_ready    (fill_wr_ready),
    .fill_wr_col      (fill_wr_col),
    .fill_wr_slot     (fill_wr_slot),
    .fill_wr_ahead    (fill_wr_ahead),
    .fill_wr_row      (fill_wr_row),
    .fill_wr_count    (fill_wr_count),
    .fill_wr_data     (fill_wr_data),
    .rf_rd_valid      (rf_rd_valid),
    .rf_rd_ready      (rf_rd_ready),
    .rf_rd_col        (rf_rd_col),
    .rf_rd_row        (rf_rd_row),
    .rf_rd_offset     (rf_rd_offset),
    .rf_rd_mask       (rf_rd_mask),
    .rf_rd_data_valid (rf_rd_data_valid),
    .rf_rd_data       (rf_rd_data),
    .strip            (strip),
    .fill_cols        (fill_cols),
    .ring_offset      (ring_offset),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  for (genvar bank = 0; bank < 16; bank++) begin : g_wbank
    mctf_sram_128x64 u_sram (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata[bank]),
      .rdata   (bank_rdata[bank])
    );
  end

  // Refinement
  mctf_refine u_refine (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .src_valid     (rsrc_valid),
    .src_ready     (rsrc_ready),
    .src_data      (rsrc_data),
    .cfg_bw        (cfg_bw),
    .cfg_bh        (cfg_bh),
    .frame_start   (frame_start),
    .strip         (strip),
    .strip_active  (strip_active),
    .fill_cols     (fill_cols),
    .bsrc_block    (bsrc_block),
    .rd_valid      (rf_rd_valid),
    .rd_ready      (rf_rd_ready),
    .rd_col        (rf_rd_col),
    .rd_row        (rf_rd_row),
    .rd_offset     (rf_rd_offset),
    .rd_mask       (rf_rd_mask),
    .rd_data_valid (rf_rd_data_valid),
    .rd_data       (rf_rd_data),
    .res_valid     (res_valid),
    .res_row       (res_row),
    .res_col       (res_col),
    .res_data      (res_data),
    .next_col      (rf_next_col),
    .row_done      (rf_row_done),
    .clamped       (clamped)
  );

  // Vector store
  mctf_vstore u_vstore (
    .clk          (clk),
    .rst          (rst),
    .test_en      (scan_en),
    .cfg_bw       (cfg_bw),
    .cfg_bh       (cfg_bh),
    .frame_start  (frame_start),
    .res_valid    (res_valid),
    .res_row      (res_row),
    .res_col      (res_col),
    .res_data     (res_data),
    .nb_req_valid (nb_req_valid),
    .nb_req_ready (nb_req_ready),
    .nb_req_row   (nb_req_row),
    .nb_req_col   (nb_req_col),
    .nb_valid     (nb_valid),
    .nb_vec       (nb_vec),
    .nb_sad       (nb_sad),
    .out_block    (out_block),
    .svec_valid   (svec_valid),
    .svec_ready   (svec_ready),
    .svec_data    (svec_data)
  );

  // Interpolator, blender and temporal filter
  mctf_predict #(.LANES(LANES)) u_predict (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .cfg_bw           (cfg_bw),
    .cfg_bh           (cfg_bh),
    .cfg_noise        (cfg_noise),
    .cfg_weights      (cfg_weights),
    .cfg_filter_en    (cfg_filter_en),
    .cfg_chroma_bypass (cfg_chroma_bypass),
    .frame_start      (frame_start),
    .strip            (strip),
    .strip_active     (strip_active),
    .fill_cols        (fill_cols),
    .next_col         (ip_next_col),
    .row_done         (ip_row_done),
    .ip_rd_valid      (ip_rd_valid),
    .ip_rd_ready      (ip_rd_ready),
    .ip_rd_col        (ip_rd_col),
    .ip_rd_row        (ip_rd_row),
    .ip_rd_offset     (ip_rd_offset),
    .ip_rd_mask       (ip_rd_mask),
    .ip_rd_data_valid (ip_rd_data_valid),
    .ip_rd_data       (ip_rd_data),
    .nb_req_valid     (nb_req_valid),
    .nb_req_ready     (nb_req_ready),
    .nb_req_row       (nb_req_row),
    .nb_req_col       (nb_req_col),
    .nb_valid         (nb_valid),
    .nb_vec           (nb_vec),
    .nb_sad           (nb_sad),
    .src_valid        (bsrc_valid),
    .src_ready        (bsrc_ready),
    .src_data         (bsrc_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .vec_shown        (svec_shown)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 32'd0;

  // Check that no beat moves on a port while its logic is in reset. The
  // first edge is skipped ($past of a constant is 0 there) because the
  // registers still hold their power-up values.
  always_ff @(posedge clk) begin
    if (rst && $past(1'b1)) begin
      n_vec_in_reset: assert (!(n_vec_valid && n_vec_ready))
        else $error("n_vec beat while the core is in reset");
      n_rsrc_in_reset: assert (!(n_rsrc_valid && n_rsrc_ready))
        else $error("n_rsrc beat while the core is in reset");
      n_bsrc_in_reset: assert (!(n_bsrc_valid && n_bsrc_ready))
        else $error("n_bsrc beat while the core is in reset");
      w_ref_in_reset: assert (!(w_ref_valid && w_ref_ready))
        else $error("w_ref beat while the core is in reset");
      s_out_in_reset: assert (!(s_out_valid && s_out_ready))
        else $error("s_out beat while the core is in reset");
      s_vec_in_reset: assert (!(s_vec_valid && s_vec_ready))
        else $error("s_vec beat while the core is in reset");
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst && $past(1'b1)) begin
      ring_in_in_reset: assert (!(e_ring_in_valid && e_ring_in_ready))
        else $error("e_ring_in beat while the ring is in reset");
      ring_out_in_reset: assert (!(e_ring_out_valid && e_ring_out_ready))
        else $error("e_ring_out beat while the ring is in reset");
    end
  end

endmodule
