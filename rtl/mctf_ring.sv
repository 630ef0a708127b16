// Register ring
module mctf_ring #(parameter int NODE_ID = 5) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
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

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [70:0] cfg_set;
  logic        cfg_changed;
  logic [2:0]  status_set;
  logic        frames_load;
  logic [15:0] frames_value;

  mctf_ring_node #(.NODE_ID(NODE_ID)) u_node (
    .clk         (ring_clk),
    .rst         (ring_rst),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  mctf_ring_regs u_regs (
    .clk          (ring_clk),
    .rst          (ring_rst),
    .test_en      (test_en),
    .reg_write    (reg_write),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .cfg_set      (cfg_set),
    .cfg_changed  (cfg_changed),
    .status_set   (status_set),
    .frames_load  (frames_load),
    .frames_value (frames_value)
  );

  mctf_ring_cross u_cross (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .clk           (clk),
    .rst           (rst),
    .test_en       (test_en),
    .cfg_set       (cfg_set),
    .cfg_changed   (cfg_changed),
    .status_set    (status_set),
    .frames_load   (frames_load),
    .frames_value  (frames_value),
    .frame_idle    (frame_idle),
    .frame_done    (frame_done),
    .st_clamped    (st_clamped),
    .cfg_valid     (cfg_valid),
    .cfg_pending   (cfg_pending),
    .cfg_bw        (cfg_bw),
    .cfg_bh        (cfg_bh),
    .cfg_noise     (cfg_noise),
    .cfg_weights   (cfg_weights),
    .cfg_filter_en (cfg_filter_en),
    .cfg_chroma_bypass (cfg_chroma_bypass)
  );

endmodule
