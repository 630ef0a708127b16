// Register ring register file
module mctf_ring_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic [70:0] cfg_set,
  output logic        cfg_changed,
  input  logic [2:0]  status_set,
  input  logic        frames_load,
  input  logic [15:0] frames_value
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h02;
  localparam logic [7:0] ADDR_NOISE = 8'h03;
  localparam logic [7:0] ADDR_WEIGHTS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_FRAMES = 8'h06;

  localparam logic [31:0] BLOCK_ID = 32'h4D43_5446;
  localparam logic [31:0] WEIGHTS_RESET = 32'h2040_80C0;

  logic        filter_en;
  logic        chroma_bypass;
  logic [10:0] frame_bw;
  logic [9:0]  frame_bh;
  logic [15:0] noise;
  logic [31:0] weights;
  logic [2:0]  status;
  logic [15:0] frames;
  logic        write_weights;
  logic        weights_clk;
  logic [2:0]  status_clear;

  // Write the narrow registers
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_en <= 1'b1;
      frame_bw <= 11'd2;
      frame_bh <= 10'd2;
      noise <= 16'h0100;
    end else if (reg_write) begin
      if (reg_address == ADDR_CTRL) begin
        filter_en <= reg_wdata[0];
      end
      if (reg_address == ADDR_FRAME_SIZE) begin
        frame_bw <= reg_wdata[10:0];
        frame_bh <= reg_wdata[25:16];
      end
      if (reg_address == ADDR_NOISE) begin
        noise <= reg_wdata[15:0];
      end
    end
  end

  // Write CHROMA_BYPASS
  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_bypass <= 1'b0;
    end else if (reg_write && reg_address == ADDR_CTRL) begin
      chroma_bypass <= reg_wdata[1];
    end
  end

  // Gate the clock of WEIGHTS
  assign write_weights = reg_write && reg_address == ADDR_WEIGHTS;

  mctf_clock_gate u_weights_gate (
    .clk         (clk),
    .enable      (write_weights | rst),
    .test_enable (test_en),
    .gated_clk   (weights_clk)
  );

  always_ff @(posedge weights_clk) begin
    if (rst) begin
      weights <= WEIGHTS_RESET;
    end else begin
      weights <= reg_wdata;
    end
  end

  // Keep STATUS sticky and let a core report win over a clear
  assign status_clear = (reg_write && reg_address == ADDR_STATUS) ? reg_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 3'b000;
      frames <= 16'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (frames_load) begin
        frames <= frames_value;
      end
    end
  end

  // Read back
  always_comb begin
    case (reg_address)
      ADDR_ID: reg_rdata = BLOCK_ID;
      ADDR_CTRL: reg_rdata = {30'd0, chroma_bypass, filter_en};
      ADDR_FRAME_SIZE: reg_rdata = {6'd0, frame_bh, 5'd0, frame_bw};
      ADDR_NOISE: reg_rdata = {16'd0, noise};
      ADDR_WEIGHTS: reg_rdata = weights;
      ADDR_STATUS: reg_rdata = {29'd0, status};
      ADDR_FRAMES: reg_rdata = {16'd0, frames};
      default: reg_rdata = 32'd0;
    endcase
  end

  // Offer the configuration set to the crossing
  assign cfg_set = {chroma_bypass, filter_en, frame_bh, frame_bw, noise, weights};
  assign cfg_changed = reg_write && (reg_address == ADDR_CTRL || reg_address == ADDR_FRAME_SIZE
                                     || reg_address == ADDR_NOISE || reg_address == ADDR_WEIGHTS);

endmodule
