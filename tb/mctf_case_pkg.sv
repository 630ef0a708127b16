// Test case memories and fabric model
`timescale 1ns / 1ps
package mctf_case_pkg;

  localparam int SLOTS = 4;
  localparam int MAX_FRAMES = 16;
  localparam int VEC_SIZE = 2048;
  localparam int RSRC_SIZE = 32768;
  localparam int BSRC_SIZE = 49152;
  localparam int REF_SIZE = 65536;

  // Fill padding words with a non-zero pattern so that a fill which stores them shows up.
  localparam logic [63:0] PAD_WORD = 64'h0fff_ffff_ffff_ffff;

  typedef struct {
    string name;
    int bw;
    int bh;
    int frames;
    logic [31:0] noise;
    logic [31:0] weights;
    logic [31:0] ctrl;
    int vec_beats;
    int rsrc_beats;
    int bsrc_beats;
    int out_beats;
    int ref_samples;
  } case_t;

  case_t cases [SLOTS];

  logic [31:0] meta_mem [16];
  logic [31:0] vec_mem [SLOTS*VEC_SIZE];
  logic [39:0] rsrc_mem [SLOTS*RSRC_SIZE];
  logic [39:0] bsrc_mem [SLOTS*BSRC_SIZE];
  logic [39:0] out_mem [SLOTS*BSRC_SIZE];
  logic [31:0] svec_mem [SLOTS*VEC_SIZE];
  logic [9:0] ref_mem [SLOTS*REF_SIZE];
  logic [31:0] ctrl_mem [SLOTS*MAX_FRAMES];

  // Load one case folder into a slot, or return what is wrong
  function automatic string load_case(int slot, string name);
    string dir;
    case_t c;

    dir = {"tests/cases/", name, "/"};
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_mem);
    if (meta_mem[10] === '1)
      return {dir, "meta.hex is missing or short"};
    c.name = name;
    c.bw = int'(meta_mem[0]);
    c.bh = int'(meta_mem[1]);
    c.frames = int'(meta_mem[2]);
    c.noise = meta_mem[3];
    c.weights = meta_mem[4];
    c.ctrl = meta_mem[5];
    c.vec_beats = int'(meta_mem[6]);
    c.rsrc_beats = int'(meta_mem[7]);
    c.bsrc_beats = int'(meta_mem[8]);
    c.out_beats = int'(meta_mem[9]);
    c.ref_samples = int'(meta_mem[10]);

    // check the sizes against the frame geometry
    if (c.bw < 2 || c.bh < 2 || c.frames < 1)
      return {name, ": bad frame size in meta.hex"};
    if (c.vec_beats != c.bw * c.bh * c.frames || c.rsrc_beats != 16 * c.vec_beats
        || c.bsrc_beats != 24 * c.vec_beats || c.out_beats != c.bsrc_beats)
      return {name, ": beat counts in meta.hex do not match the frame size"};
    if (c.ref_samples != 96 * c.bw * c.bh)
      return {name, ": REF_SAMPLES does not match the frame size"};
    if (c.vec_beats > VEC_SIZE || c.bsrc_beats > BSRC_SIZE || c.rsrc_beats > RSRC_SIZE
        || c.ref_samples * c.frames > REF_SIZE || c.frames > MAX_FRAMES)
      return {name, ": case too large for the testbench memories"};

    // load the streams at the slot offsets
    $readmemh({dir, "vec.hex"}, vec_mem, slot * VEC_SIZE, slot * VEC_SIZE + c.vec_beats - 1);
    $readmemh({dir, "rsrc.hex"}, rsrc_mem, slot * RSRC_SIZE, slot * RSRC_SIZE + c.rsrc_beats - 1);
    $readmemh({dir, "bsrc.hex"}, bsrc_mem, slot * BSRC_SIZE, slot * BSRC_SIZE + c.bsrc_beats - 1);
    $readmemh({dir, "out.hex"}, out_mem, slot * BSRC_SIZE, slot * BSRC_SIZE + c.out_beats - 1);
    $readmemh({dir, "svec.hex"}, svec_mem, slot * VEC_SIZE, slot * VEC_SIZE + c.vec_beats - 1);
    $readmemh({dir, "ref.hex"}, ref_mem, slot * REF_SIZE, slot * REF_SIZE + c.ref_samples * c.frames - 1);
    for (int f = 0; f < c.frames; f++)
      ctrl_mem[slot * MAX_FRAMES + f] = c.ctrl;
    cases[slot] = c;
    return "";
  endfunction

  // Load the CTRL of each frame of a case that changes it between frames
  function automatic string load_frame_ctrl(int slot);
    string dir;

    dir = {"tests/cases/", cases[slot].name, "/"};
    for (int f = 0; f < cases[slot].frames; f++)
      ctrl_mem[slot * MAX_FRAMES + f] = '1;
    $readmemh({dir, "ctrl.hex"}, ctrl_mem, slot * MAX_FRAMES, slot * MAX_FRAMES + cases[slot].frames - 1);
    for (int f = 0; f < cases[slot].frames; f++)
      if (ctrl_mem[slot * MAX_FRAMES + f] === '1)
        return {dir, "ctrl.hex is missing or short"};
    if (ctrl_mem[slot * MAX_FRAMES] !== cases[slot].ctrl)
      return {dir, "ctrl.hex does not start with the CTRL of meta.hex"};
    return "";
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // beats of one frame on each stream
  function automatic int vec_per_frame(int slot);
    return cases[slot].bw * cases[slot].bh;
  endfunction

  function automatic int rsrc_per_frame(int slot);
    return 16 * vec_per_frame(slot);
  endfunction

  function automatic int bsrc_per_frame(int slot);
    return 24 * vec_per_frame(slot);
  endfunction

  // word columns of a strip
  function automatic int strip_cols(int slot);
    return (8 * cases[slot].bw + 43) / 6 + 9;
  endfunction

  function automatic int ref_beats_per_frame(int slot);
    return (cases[slot].bh + 1) * strip_cols(slot) * 15;
  endfunction

  function automatic logic [31:0] vec_beat(int slot, int frame, int beat);
    return vec_mem[slot * VEC_SIZE + frame * vec_per_frame(slot) + beat];
  endfunction

  function automatic logic [39:0] rsrc_beat(int slot, int frame, int beat);
    return rsrc_mem[slot * RSRC_SIZE + frame * rsrc_per_frame(slot) + beat];
  endfunction

  function automatic logic [39:0] bsrc_beat(int slot, int frame, int beat);
    return bsrc_mem[slot * BSRC_SIZE + frame * bsrc_per_frame(slot) + beat];
  endfunction

  function automatic logic [39:0] out_beat(int slot, int frame, int beat);
    return out_mem[slot * BSRC_SIZE + frame * bsrc_per_frame(slot) + beat];
  endfunction

  function automatic logic [31:0] svec_beat(int slot, int frame, int beat);
    return svec_mem[slot * VEC_SIZE + frame * vec_per_frame(slot) + beat];
  endfunction

  function automatic logic [31:0] frame_ctrl(int slot, int frame);
    return ctrl_mem[slot * MAX_FRAMES + frame];
  endfunction

  // One window word of the reference picture. Coordinates outside the
  // picture take the nearest edge sample, as the frame-store fabric does.
  function automatic logic [63:0] ref_word(int slot, int frame, int strip, int column, int row);
    int width;
    int height;
    int base;
    int y;
    int x;
    int plane;
    logic [63:0] word;

    width = 8 * cases[slot].bw;
    height = 8 * cases[slot].bh;
    base = slot * REF_SIZE + frame * cases[slot].ref_samples;
    word = '0;

    // luma rows
    if (row < 48) begin
      y = clamp(8 * strip - 16 + row, 0, height - 1);
      for (int i = 0; i < 6; i++) begin
        x = clamp(6 * column - 48 + i, 0, width - 1);
        word[10*i +: 10] = ref_mem[base + y * width + x];
      end
      return word;
    end

    // interleaved Cb and Cr rows
    y = clamp(4 * strip - 8 + row - 48, 0, height / 2 - 1);
    for (int i = 0; i < 6; i++) begin
      x = clamp(3 * column - 24 + i / 2, 0, width / 2 - 1);
      plane = width * height + (i % 2) * (width / 2) * (height / 2);
      word[10*i +: 10] = ref_mem[base + plane + y * (width / 2) + x];
    end
    return word;
  endfunction

  // One beat of a word column, five rows top to bottom
  function automatic logic [319:0] ref_beat(int slot, int frame, int strip, int column, int beat);
    logic [319:0] data;
    int row;

    for (int j = 0; j < 5; j++) begin
      row = 5 * beat + j;
      if (row < 72)
        data[64*j +: 64] = ref_word(slot, frame, strip, column, row);
      else
        data[64*j +: 64] = PAD_WORD;
    end
    return data;
  endfunction

  // Look for vectors beyond the clamp range
  function automatic bit has_clamped_vector(int slot);
    logic signed [15:0] x;
    logic signed [15:0] y;

    for (int i = 0; i < cases[slot].vec_beats; i++) begin
      x = vec_mem[slot * VEC_SIZE + i][15:0];
      y = vec_mem[slot * VEC_SIZE + i][31:16];
      if (x > 40 || x < -40 || y > 12 || y < -12)
        return 1;
    end
    return 0;
  endfunction

endpackage
