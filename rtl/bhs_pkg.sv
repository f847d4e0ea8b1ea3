package bhs_pkg;

  localparam int BEAMS = 8;
  localparam int SAMPLE_BITS = 10;
  localparam int TAG_BITS = 9;
  localparam int BLOCK_SAMPLES = 64;
  localparam int BLOCK_CYCLES = 66;
  localparam int SWAP_CYCLES = 2;
  localparam int MIN_DWELL_CYCLES = 2 * BLOCK_CYCLES;

  // context word layout
  localparam int CTX_PHASE_LSB = 0;
  localparam int CTX_PHASE_BITS = 14;
  localparam int CTX_RATE_LSB = 14;
  localparam int CTX_RATE_BITS = 2;
  localparam int CTX_OFFSET_LSB = 16;
  localparam int CTX_OFFSET_BITS = 10;
  localparam int CTX_TIMING_LSB = 26;
  localparam int CTX_TIMING_BITS = 9;
  localparam int CTX_SCALE_LSB = 35;
  localparam int CTX_SCALE_BITS = 16;
  localparam int CTX_SHIFT_LSB = 51;
  localparam int CTX_SHIFT_BITS = 5;
  localparam int CTX_COUNT_LSB = 56;
  localparam int CTX_COUNT_BITS = 8;

  typedef struct packed {
    logic [7:0] symbol_count;
    logic [4:0] shift;
    logic [15:0] scale;
    logic [8:0] timing_offset;
    logic [9:0] freq_offset;
    logic [1:0] rate_index;
    logic [13:0] phase;
  } context_t;

  localparam logic [15:0] F_START = 16'h8000;

  function automatic int lane_delay(int lanes);
    return lanes + 4;
  endfunction

endpackage
