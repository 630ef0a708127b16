// Prediction path
module mctf_predict #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic [10:0]           cfg_bw,
  input  logic [9:0]            cfg_bh,
  input  logic [15:0]           cfg_noise,
  input  logic [31:0]           cfg_weights,
  input  logic                  cfg_filter_en,
  input  logic                  cfg_chroma_bypass,
  input  logic                  frame_start,
  input  logic signed [10:0]    strip,
  input  logic                  strip_active,
  input  logic [10:0]           fill_cols,
  output logic [10:0]           next_col,
  output logic                  row_done,
  output logic [3:0]            ip_rd_valid,
  input  logic [3:0]            ip_rd_ready,
  output logic [3:0][10:0]      ip_rd_col,
  output logic [3:0][6:0]       ip_rd_row,
  output logic [3:0][2:0]       ip_rd_offset,
  output logic [3:0][2:0]       ip_rd_mask,
  input  logic [3:0]            ip_rd_data_valid,
  input  logic [3:0][129:0]     ip_rd_data,
  output logic                  nb_req_valid,
  input  logic                  nb_req_ready,
  output logic [9:0]            nb_req_row,
  output logic [10:0]           nb_req_col,
  input  logic                  nb_valid,
  input  logic [8:0][15:0]      nb_vec,
  input  logic [15:0]           nb_sad,
  input  logic                  src_valid,
  output logic                  src_ready,
  input  logic [39:0]           src_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [39:0]           out_data,
  input  logic                  vec_shown
);

  logic                        src_ok;
  logic                        room_ok;
  logic                        row_claim;
  logic                        blk_start;
  logic [15:0]                 blk_sad;
  logic                        blk_parity;
  logic                        pr_valid;
  logic [1:0]                  pr_group;
  logic [3:0]                  pr_index;
  logic [1:0]                  pr_next_group;
  logic [3:0]                  pr_next_index;
  logic                        pr_parity;
  logic [4:0]                  pr_stamp;
  logic [LANES-1:0][3:0][9:0]  pr_pred;
  logic [4:0]                  cycle;
  logic                        bl_early;
  logic                        bl_valid;
  logic [1:0]                  bl_group;
  logic                        bl_parity;
  logic                        bl_chroma;
  logic [4:0]                  bl_stamp;
  logic [LANES-1:0][22:0]      bl_sum;
  logic [LANES-1:0][22:0]      bl_carry;

  mctf_interp #(.LANES(LANES)) u_interp (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .cfg_bw           (cfg_bw),
    .strip            (strip),
    .strip_active     (strip_active),
    .fill_cols        (fill_cols),
    .next_col         (next_col),
    .row_done         (row_done),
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
    .src_ok           (src_ok),
    .room_ok          (room_ok),
    .row_claim        (row_claim),
    .blk_start        (blk_start),
    .blk_sad          (blk_sad),
    .blk_parity       (blk_parity),
    .pr_valid         (pr_valid),
    .pr_group         (pr_group),
    .pr_index         (pr_index),
    .pr_next_group    (pr_next_group),
    .pr_next_index    (pr_next_index),
    .pr_parity        (pr_parity),
    .pr_stamp         (pr_stamp),
    .pr_pred          (pr_pred),
    .cycle            (cycle)
  );

  mctf_blend #(.LANES(LANES)) u_blend (
    .clk       (clk),
    .rst       (rst),
    .pr_valid  (pr_valid),
    .pr_group  (pr_group),
    .pr_index  (pr_index),
    .pr_next_group (pr_next_group),
    .pr_next_index (pr_next_index),
    .pr_parity (pr_parity),
    .pr_stamp  (pr_stamp),
    .pr_pred   (pr_pred),
    .bl_early  (bl_early),
    .bl_valid  (bl_valid),
    .bl_group  (bl_group),
    .bl_parity (bl_parity),
    .bl_chroma (bl_chroma),
    .bl_stamp  (bl_stamp),
    .bl_sum    (bl_sum),
    .bl_carry  (bl_carry)
  );

  mctf_tfilt #(.LANES(LANES)) u_tfilt (
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .cfg_noise     (cfg_noise),
    .cfg_weights   (cfg_weights),
    .cfg_filter_en (cfg_filter_en),
    .cfg_chroma_bypass (cfg_chroma_bypass),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .vec_shown     (vec_shown),
    .src_ok        (src_ok),
    .room_ok       (room_ok),
    .row_claim     (row_claim),
    .blk_start     (blk_start),
    .blk_sad       (blk_sad),
    .blk_parity    (blk_parity),
    .bl_early      (bl_early),
    .bl_valid      (bl_valid),
    .bl_group      (bl_group),
    .bl_parity     (bl_parity),
    .bl_chroma     (bl_chroma),
    .bl_stamp      (bl_stamp),
    .bl_sum        (bl_sum),
    .bl_carry      (bl_carry),
    .cycle         (cycle)
  );

endmodule
