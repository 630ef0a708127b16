// Horizontal filter of one read slot
module mctf_hfilt (
  input  logic              clk,
  input  logic              rst,
  input  logic              data_valid,
  input  logic [129:0]      data,
  input  logic [10:0]       tag,
  output logic              row_valid,
  output logic [10:0]       row_tag,
  output logic [9:0][9:0]   row_ints,
  output logic [7:0][15:0]  row_taps
);

  logic [12:0][9:0] sample;

  assign sample = data;

  // Filter each tap as E + J + 5(4(G + H) - (F + I))
  // Store the sum plus 10240 so that it fits 16 bits unsigned. The filter
  // spans -10230 to 42966 on 10-bit samples.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [10:0] middle;
      logic [10:0] side;
      logic [10:0] outer;
      logic [13:0] inner;
      middle = 11'(sample[p + 2]) + 11'(sample[p + 3]);
      side = 11'(sample[p + 1]) + 11'(sample[p + 4]);
      outer = 11'(sample[p]) + 11'(sample[p + 5]);
      inner = {1'b0, middle, 2'b00} - {3'b000, side};
      row_taps[p] <= {5'd0, outer} + 16'd5 * {{2{inner[13]}}, inner} + 16'd10240;
    end
    row_tag <= tag;
  end

  // Keep the integer samples
  // Luma reads start two samples early for the 6-tap margin, chroma reads do not.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 10; p++) begin
      row_ints[p] <= tag[3] ? sample[p] : sample[p + 2];
    end
  end

  // Follow the read valid
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= data_valid;
    end
  end

endmodule
