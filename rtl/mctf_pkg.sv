// Shared sizes and window geometry
package mctf_pkg;

  // frame limits
  localparam int MAX_BW = 1024;
  localparam int MAX_BH = 540;
  localparam int BW_BITS = 11;
  localparam int BH_BITS = 10;

  // vector limits, integer pel
  localparam int VEC_MAX_X = 40;
  localparam int VEC_MAX_Y = 12;

  // reference window
  localparam int WIN_COLS = 24;
  localparam int WIN_ROWS = 72;
  localparam int WIN_LUMA_ROWS = 48;
  localparam int BANKS = 16;
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int WORD_SAMPLES = 6;
  localparam int COL_BITS = 11;
  localparam int ROW_BITS = 7;
  localparam int BEATS_PER_COL = 15;

  // read latency from the request handshake to aligned data
  localparam int RD_LAT = 4;

  // vector store
  localparam int VBANKS = 6;
  localparam int VBANK_WORDS = 256;

  // strip word columns for a frame BW blocks wide: floor((8*BW + 43) / 6) + 9
  function automatic logic [COL_BITS-1:0] strip_cols(input logic [BW_BITS-1:0] bw);
    logic [COL_BITS+3:0] luma;
    luma = {bw, 3'b000} + 14'd43;
    return COL_BITS'(luma / 6 + 9);
  endfunction

  // first word column that block column c reads: floor((8c + 4) / 6)
  function automatic logic [COL_BITS-1:0] col_lo(input logic [BW_BITS-1:0] c);
    logic [COL_BITS+3:0] luma;
    luma = {c, 3'b000} + 14'd4;
    return COL_BITS'(luma / 6);
  endfunction

  // last word column that block column c reads: floor((8c + 99) / 6)
  function automatic logic [COL_BITS-1:0] col_hi(input logic [BW_BITS-1:0] c);
    logic [COL_BITS+3:0] luma;
    luma = {c, 3'b000} + 14'd99;
    return COL_BITS'(luma / 6);
  endfunction

  // bank of word column u, window row v
  function automatic logic [3:0] bank_of(input logic [COL_BITS-1:0] u, input logic [ROW_BITS-1:0] v);
    return 4'((u << 2) + v);
  endfunction

  // address of word column u, window row v inside its bank, for a strip whose
  // column 0 lies in ring slot offset
  function automatic logic [BANK_ADDR_BITS-1:0] addr_of(input logic [COL_BITS-1:0] u, input logic [ROW_BITS-1:0] v,
                                                        input logic [4:0] offset);
    logic [4:0] slot;
    slot = 5'((u % WIN_COLS + offset) % WIN_COLS);
    return BANK_ADDR_BITS'(slot * 5 + (v >> 4));
  endfunction

endpackage
