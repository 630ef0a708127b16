// Window read alignment
module mctf_align
  import mctf_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [3:0] ip_grant,
  input  logic [3:0][3:0] ip_bank,
  input  logic [3:0][2:0] ip_offset,
  input  logic rf_grant,
  input  logic [3:0] rf_word_grant,
  input  logic [3:0] rf_bank,
  input  logic [2:0] rf_offset,
  input  logic [BANKS-1:0][63:0] bank_rdata,
  output logic [3:0] ip_rd_data_valid,
  output logic [3:0][129:0] ip_rd_data,
  output logic rf_rd_data_valid,
  output logic [139:0] rf_rd_data
);

  localparam int STAGES = 3;

  logic [STAGES-1:0][3:0] ip_valid_pipe;
  logic [STAGES-2:0][3:0][3:0] ip_bank_pipe;
  logic [STAGES-1:0][3:0][2:0] ip_offset_pipe;
  logic [STAGES-1:0] rf_valid_pipe;
  logic [STAGES-1:0][3:0] rf_word_pipe;
  logic [STAGES-2:0][3:0] rf_bank_pipe;
  logic [STAGES-1:0][2:0] rf_offset_pipe;
  logic [3:0][2:0][3:0] ip_select;
  logic [3:0][3:0] rf_select;

  logic [3:0] ip_word_valid;
  logic [3:0][2:0] ip_word_offset;
  logic [3:0][17:0][9:0] ip_words;
  logic [3:0][2:0][59:0] ip_crossed;
  logic [18:0][9:0] rf_crossed;
  logic rf_word_valid;
  logic [2:0] rf_word_offset;
  logic [18:0][9:0] rf_words;

  // Track grants through the SRAM latency
  always_ff @(posedge clk) begin
    if (rst) begin
      ip_valid_pipe <= '0;
      rf_valid_pipe <= '0;
      rf_word_pipe <= '0;
    end else begin
      rf_word_pipe <= {rf_word_pipe[STAGES-2:0], rf_word_grant};
      ip_valid_pipe <= {ip_valid_pipe[STAGES-2:0], ip_grant};
      rf_valid_pipe <= {rf_valid_pipe[STAGES-2:0], rf_grant};
    end
  end

  always_ff @(posedge clk) begin
    ip_bank_pipe <= {ip_bank_pipe[STAGES-3:0], ip_bank};
    ip_offset_pipe <= {ip_offset_pipe[STAGES-2:0], ip_offset};
    rf_bank_pipe <= {rf_bank_pipe[STAGES-3:0], rf_bank};
    rf_offset_pipe <= {rf_offset_pipe[STAGES-2:0], rf_offset};
  end

  // Compute the crossbar selects a cycle early
  // Each word gets its own select register, so no select bit drives more than
  // one word of the crossbar.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        ip_select[k][i] <= 4'(ip_bank_pipe[STAGES-2][k] + 4 * i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      rf_select[i] <= 4'(rf_bank_pipe[STAGES-2] + 4 * i);
    end
  end

  // Cross bank words into word order
  always_ff @(posedge clk) begin
    if (rst) begin
      ip_word_valid <= '0;
      rf_word_valid <= 1'b0;
    end else begin
      ip_word_valid <= ip_valid_pipe[STAGES-1];
      rf_word_valid <= rf_valid_pipe[STAGES-1];
    end
  end

  // Fourteen samples from offset 5 at most end on sample 0 of the fourth
  // refinement word, so only that sample of it is kept.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 3; i++) begin
        ip_crossed[k][i] = bank_rdata[ip_select[k][i]][59:0];
      end
    end
    for (int i = 0; i < 3; i++) begin
      rf_crossed[6*i +: 6] = bank_rdata[rf_select[i]][59:0];
    end
    rf_crossed[18] = bank_rdata[rf_select[3]][9:0];
  end

  always_ff @(posedge clk) begin
    ip_words <= ip_crossed;

    // Collect the words of a refinement read that was served over several cycles
    for (int i = 0; i < 3; i++) begin
      if (rf_word_pipe[STAGES-1][i]) begin
        rf_words[6*i +: 6] <= rf_crossed[6*i +: 6];
      end
    end
    if (rf_word_pipe[STAGES-1][3]) begin
      rf_words[18] <= rf_crossed[18];
    end
    ip_word_offset <= ip_offset_pipe[STAGES-1];
    rf_word_offset <= rf_offset_pipe[STAGES-1];
  end

  // Shift samples by the offset
  always_ff @(posedge clk) begin
    if (rst) begin
      ip_rd_data_valid <= '0;
      rf_rd_data_valid <= 1'b0;
    end else begin
      ip_rd_data_valid <= ip_word_valid;
      rf_rd_data_valid <= rf_word_valid;
    end
  end

  // Read offsets above 5, which lie outside the word, as 5
  logic [3:0][12:0][9:0] ip_shifted;
  logic [13:0][9:0] rf_shifted;

  always_comb begin
    for (int n = 0; n < 13; n++) begin
      for (int k = 0; k < 4; k++) begin
        ip_shifted[k][n] = ip_words[k][n + 5];
        for (int o = 0; o < 5; o++) begin
          if (ip_word_offset[k] == 3'(o)) begin
            ip_shifted[k][n] = ip_words[k][n + o];
          end
        end
      end
    end
    for (int n = 0; n < 14; n++) begin
      rf_shifted[n] = rf_words[n + 5];
      for (int o = 0; o < 5; o++) begin
        if (rf_word_offset == 3'(o)) begin
          rf_shifted[n] = rf_words[n + o];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ip_rd_data <= ip_shifted;
    rf_rd_data <= rf_shifted;
  end

endmodule
