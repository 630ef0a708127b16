// Two-entry skid buffer
module mctf_skid #(
  parameter int WIDTH = 32,
  parameter bit FROM_PIN = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic       push;
  logic       pop;
  logic [1:0] held;
  logic [1:0] held_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = held[0];

  // Count the entries as a thermometer code
  always_comb begin
    held_next = held;
    if (push && !pop) begin
      held_next = {held[0], 1'b1};
    end
    if (pop && !push) begin
      held_next = {1'b0, held[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
      in_ready <= 1'b0;
    end else begin
      held <= held_next;
      in_ready <= enable & ~held_next[1];
    end
  end

  if (FROM_PIN) begin : g_from_pin

    // Load both entries straight from the pins, so an input port has no
    // logic ahead of its register, and select the older one on the way out.
    logic             write_select;
    logic             read_select;
    logic [WIDTH-1:0] entry0;
    logic [WIDTH-1:0] entry1;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_select <= 1'b0;
        read_select <= 1'b0;
      end else begin
        write_select <= write_select ^ push;
        read_select <= read_select ^ pop;
      end
    end

    // Load the free entry in every ready cycle, valid or not, so the valid
    // pin drives the count alone and not the enable of every entry. An entry
    // that is written while ready is never one that still holds a beat.
    always_ff @(posedge clk) begin
      if (in_ready && !write_select) begin
        entry0 <= in_data;
      end
      if (in_ready && write_select) begin
        entry1 <= in_data;
      end
    end

    assign out_data = read_select ? entry1 : entry0;

  end else begin : g_to_pin

    // Keep the older entry in the head register, so an output port is driven
    // straight from a register.
    logic [WIDTH-1:0] head;
    logic [WIDTH-1:0] spare;

    always_ff @(posedge clk) begin
      if (pop || !held[0]) begin
        head <= held[1] ? spare : in_data;
      end
      if (push) begin
        spare <= in_data;
      end
    end

    assign out_data = head;

  end

endmodule
