// Register ring node
module mctf_ring_node #(parameter int NODE_ID = 5) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  logic       data_beat;
  logic       owned;
  logic       write_kind;
  logic       reply;
  logic       take;
  logic [1:0] kind;
  logic       addressed;

  // Decode the header fields
  assign kind = in_data[31:30];
  assign addressed = (kind == KIND_WRITE || kind == KIND_READ) && in_data[29:24] == 6'(NODE_ID);

  // Pass beats through, swallow an owned data beat, then send the value
  assign in_ready = out_ready & ~reply;
  assign take = in_valid & in_ready;
  assign out_valid = reply | (in_valid & ~(data_beat & owned));

  always_comb begin
    out_data = in_data;
    if (!data_beat && addressed) begin
      out_data = {KIND_RESPONSE, in_data[29:0]};
    end
    if (reply) begin
      out_data = reg_rdata;
    end
  end

  // Track the two beats of a transaction
  always_ff @(posedge clk) begin
    if (rst) begin
      data_beat <= 1'b0;
      owned <= 1'b0;
      write_kind <= 1'b0;
      reply <= 1'b0;
    end else begin
      if (take && !data_beat) begin
        data_beat <= 1'b1;
        owned <= addressed;
        write_kind <= kind == KIND_WRITE;
      end
      if (take && data_beat) begin
        data_beat <= 1'b0;
        reply <= owned;
      end
      if (reply && out_ready) begin
        reply <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !data_beat) begin
      reg_address <= in_data[23:16];
    end
  end

  // Write on the data beat, so the reply reads the value after the write
  assign reg_write = take & data_beat & owned & write_kind;
  assign reg_wdata = in_data;

endmodule
