// Lane-count smoke test of mctf
`timescale 1ns / 1ps

module lanes_tb #(parameter int LANES = 4);
  import mctf_case_pkg::*;

  localparam int NODE_ID = 5;
  localparam int MAX_CYCLES = 200000;

  logic clk;
  logic rst_n;
  logic n_vec_valid;
  logic n_vec_ready;
  logic [31:0] n_vec_data;
  logic n_rsrc_valid;
  logic n_rsrc_ready;
  logic [39:0] n_rsrc_data;
  logic n_bsrc_valid;
  logic n_bsrc_ready;
  logic [39:0] n_bsrc_data;
  logic s_out_valid;
  logic s_out_ready;
  logic [39:0] s_out_data;
  logic s_vec_valid;
  logic s_vec_ready;
  logic [31:0] s_vec_data;
  logic [31:0] scan_out;
  logic w_ref_valid;
  logic w_ref_ready;
  logic [319:0] w_ref_data;
  logic ring_clk;
  logic ring_rst_n;
  logic e_ring_in_valid;
  logic e_ring_in_ready;
  logic [31:0] e_ring_in_data;
  logic e_ring_out_valid;
  logic [31:0] e_ring_out_data;

  mctf #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .n_vec_valid(n_vec_valid),
    .n_vec_ready(n_vec_ready),
    .n_vec_data(n_vec_data),
    .n_rsrc_valid(n_rsrc_valid),
    .n_rsrc_ready(n_rsrc_ready),
    .n_rsrc_data(n_rsrc_data),
    .n_bsrc_valid(n_bsrc_valid),
    .n_bsrc_ready(n_bsrc_ready),
    .n_bsrc_data(n_bsrc_data),
    .s_out_valid(s_out_valid),
    .s_out_ready(s_out_ready),
    .s_out_data(s_out_data),
    .s_vec_valid(s_vec_valid),
    .s_vec_ready(s_vec_ready),
    .s_vec_data(s_vec_data),
    .scan_en(1'b0),
    .scan_in(32'h0),
    .scan_out(scan_out),
    .w_ref_valid(w_ref_valid),
    .w_ref_ready(w_ref_ready),
    .w_ref_data(w_ref_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .e_ring_in_valid(e_ring_in_valid),
    .e_ring_in_ready(e_ring_in_ready),
    .e_ring_in_data(e_ring_in_data),
    .e_ring_out_valid(e_ring_out_valid),
    .e_ring_out_ready(1'b1),
    .e_ring_out_data(e_ring_out_data)
  );

  int errors;
  int cycle;
  int vec_count;
  int rsrc_count;
  int bsrc_count;
  int ref_count;
  int out_count;
  int svec_count;
  int ring_responses;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    n_vec_valid = 1'b0;
    n_vec_data = '0;
    n_rsrc_valid = 1'b0;
    n_rsrc_data = '0;
    n_bsrc_valid = 1'b0;
    n_bsrc_data = '0;
    w_ref_valid = 1'b0;
    w_ref_data = '0;
    s_out_ready = 1'b1;
    s_vec_ready = 1'b1;
    e_ring_in_valid = 1'b0;
    e_ring_in_data = '0;
    errors = 0;
    cycle = 0;
    vec_count = 0;
    rsrc_count = 0;
    bsrc_count = 0;
    ref_count = 0;
    out_count = 0;
    svec_count = 0;
    ring_responses = 0;
  end

  // Clocks at the func periods
  always #0.4715 clk = !clk;
  always #5.0 ring_clk = !ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      $display("[lanes %0d] timeout: %0d of %0d s_out beats", LANES, out_count, cases[0].out_beats);
      $display("LANES FAIL");
      $finish;
    end
  end

  // Ring sender and response counter
  logic [31:0] ring_queue [$];

  always @(posedge ring_clk) begin
    if (e_ring_out_valid)
      ring_responses <= ring_responses + 1;
    if (!e_ring_in_valid || e_ring_in_ready) begin
      e_ring_in_valid <= ring_queue.size() > 0;
      if (ring_queue.size() > 0)
        e_ring_in_data <= ring_queue.pop_front();
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int expected;

    expected = ring_responses + 2;
    ring_queue.push_back({2'd1, 6'(NODE_ID), address, 16'(address)});
    ring_queue.push_back(data);
    while (ring_responses < expected)
      @(posedge ring_clk);
  endtask

  // Streams at full rate, w_ref in fabric order
  always @(posedge clk) begin : sources
    int strip;
    int column;
    int beat;
    int per_strip;

    if (n_vec_valid && n_vec_ready)
      vec_count++;
    if (n_rsrc_valid && n_rsrc_ready)
      rsrc_count++;
    if (n_bsrc_valid && n_bsrc_ready)
      bsrc_count++;
    if (w_ref_valid && w_ref_ready)
      ref_count++;

    n_vec_valid <= rst_n && vec_count < cases[0].vec_beats;
    n_vec_data <= vec_mem[vec_count];
    n_rsrc_valid <= rst_n && rsrc_count < cases[0].rsrc_beats;
    n_rsrc_data <= rsrc_mem[rsrc_count];
    n_bsrc_valid <= rst_n && bsrc_count < cases[0].bsrc_beats;
    n_bsrc_data <= bsrc_mem[bsrc_count];

    per_strip = strip_cols(0) * 15;
    strip = (ref_count % ref_beats_per_frame(0)) / per_strip - 1;
    column = (ref_count % per_strip) / 15;
    beat = ref_count % 15;
    w_ref_valid <= rst_n && ref_count < ref_beats_per_frame(0) * cases[0].frames;
    w_ref_data <= ref_beat(0, ref_count / ref_beats_per_frame(0), strip, column, beat);
  end

  // Compare both south streams with the case
  always @(posedge clk) begin : compare
    if (s_out_valid && s_out_ready) begin
      if (out_count >= cases[0].out_beats || s_out_data !== out_mem[out_count]) begin
        errors++;
        if (errors < 8)
          $display("[lanes %0d] s_out beat %0d: got %010h, expected %010h", LANES, out_count, s_out_data,
                   out_mem[out_count]);
      end
      out_count++;
      if (out_count % bsrc_per_frame(0) == 0)
        $display("[lanes %0d] frame %0d out at cycle %0d", LANES, out_count / bsrc_per_frame(0) - 1, cycle);
    end
    if (s_vec_valid && s_vec_ready) begin
      if (svec_count >= cases[0].vec_beats || s_vec_data !== svec_mem[svec_count]) begin
        errors++;
        if (errors < 8)
          $display("[lanes %0d] s_vec beat %0d: got %08h, expected %08h", LANES, svec_count, s_vec_data,
                   svec_mem[svec_count]);
      end
      svec_count++;
    end
  end

  initial begin
    string message;

    message = load_case(0, "small");
    if (message != "") begin
      $display("[lanes %0d] %s", LANES, message);
      $display("LANES FAIL");
      $finish;
    end

    // program the ring while the core is held in reset
    #53.0;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_write(8'h02, {6'd0, 10'(cases[0].bh), 5'd0, 11'(cases[0].bw)});
    ring_write(8'h03, cases[0].noise);
    ring_write(8'h04, cases[0].weights);
    ring_write(8'h01, cases[0].ctrl);
    $display("[lanes %0d] ring programmed", LANES);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    // wait for every beat, then for strays
    while (out_count < cases[0].out_beats || svec_count < cases[0].vec_beats)
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (out_count != cases[0].out_beats || svec_count != cases[0].vec_beats) begin
      $display("[lanes %0d] %0d s_out and %0d s_vec beats, expected %0d and %0d", LANES, out_count, svec_count,
               cases[0].out_beats, cases[0].vec_beats);
      errors++;
    end
    $display("[lanes %0d] %0d mismatches in %0d cycles", LANES, errors, cycle);
    if (errors == 0)
      $display("LANES PASS");
    else
      $display("LANES FAIL");
    $finish;
  end

endmodule
