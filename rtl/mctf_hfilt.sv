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
  output logic [7:0][16:0]  row_taps
);

  logic [12:0][9:0] sample;
  logic [7:0][10:0] outer;
  logic [7:0][13:0] inner;

  assign sample = data;

  // Split each 6-tap into E + J and 4(G + H) - (F + I)
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      logic [10:0] middle;
      logic [10:0] side;
      middle = 11'(sample[p + 2]) + 11'(sample[p + 3]);
      side = 11'(sample[p + 1]) + 11'(sample[p + 4]);
      outer[p] <= 11'(sample[p]) + 11'(sample[p + 5]);
      inner[p] <= {1'b0, middle, 2'b00} - {3'b000, side};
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

  // Add the two halves as E + J + 5(4(G + H) - (F + I))
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      row_taps[p] = {6'd0, outer[p]} + 17'd5 * {{3{inner[p][13]}}, inner[p]};
    end
  end

endmodule
