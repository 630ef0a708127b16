// Reset synchronizer
module mctf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_rst
);

  logic released;

  // Synchronize the pin
  mctf_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // Delay the logic reset by one stage
  always_ff @(posedge clk) begin
    rst <= ~released;
  end

  // The port registers are cleared one edge before the logic behind them and
  // released with it, so a registered ready never accepts a beat that the
  // logic would drop.
  assign port_rst = ~released | rst;

endmodule
