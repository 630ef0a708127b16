// Running best candidate
module mctf_refine_best #(
  parameter int COUNT = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [15:0] cand_sad [COUNT],
  input  logic signed [2:0] cand_dx [COUNT],
  input  logic signed [2:0] cand_dy [COUNT],
  input  logic [15:0] init_sad,
  input  logic signed [2:0] init_dx,
  input  logic signed [2:0] init_dy,
  output logic [15:0] best_sad,
  output logic signed [2:0] best_dx,
  output logic signed [2:0] best_dy,
  output logic done
);

  localparam int INDEX_W = $clog2(COUNT);

  logic active;
  logic [INDEX_W-1:0] index;
  logic [INDEX_W-1:0] pick;
  logic take;
  logic replace;
  logic next_valid, next_last;
  logic [15:0] next_sad;
  logic signed [2:0] next_dx, next_dy;

  // Step through the candidates in order, the first one in the start cycle
  assign pick = start ? '0 : index;

  assign take = start || active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= '0;
      next_valid <= 1'b0;
      next_last <= 1'b0;
    end else begin
      next_valid <= take;
      next_last <= take && (pick == INDEX_W'(COUNT - 1));
      if (take) begin
        index <= (pick == INDEX_W'(COUNT - 1)) ? '0 : pick + 1'b1;
        active <= (pick != INDEX_W'(COUNT - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (pick == INDEX_W'(i)) begin
        next_sad <= cand_sad[i];
        next_dx <= cand_dx[i];
        next_dy <= cand_dy[i];
      end
    end
  end

  // Keep the earlier candidate on equal SADs
  assign replace = next_valid && (next_sad < best_sad);

  always_ff @(posedge clk) begin
    if (start) begin
      best_sad <= init_sad;
      best_dx <= init_dx;
      best_dy <= init_dy;
    end else if (replace) begin
      best_sad <= next_sad;
      best_dx <= next_dx;
      best_dy <= next_dy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= next_valid && next_last;
    end
  end

endmodule
