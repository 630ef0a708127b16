// Window bank, 128 x 64
module mctf_sram_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_last;
  logic        rdata_clk;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Register the macro output in the pin channel, clocked only after a read
  always_ff @(posedge clk) begin
    read_last <= ce & ~we;
  end

  mctf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_last),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
