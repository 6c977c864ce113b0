// Testbench types, register map and random draws
`timescale 1ns / 1ps

package fbc_tb_pkg;

  localparam int IMAGES_MAX = 16;
  localparam int RECORDS_MAX = 64;
  localparam int DECODE_SETS_MAX = 8;
  localparam int PLAN_MAX = 112;
  localparam int DECODE_TILES_MAX = 64;

  localparam string SIZES_FILE = "tests/cases/sizes.hex";
  localparam string PIXEL_FILE = "tests/cases/pixel_tiles.hex";
  localparam string RECORD_FILE = "tests/cases/encode_records.hex";
  localparam string CODE_FILE = "tests/cases/encode_codes.hex";
  localparam string DECODE_CODE_FILE = "tests/cases/decode_codes.hex";
  localparam string DECODE_BEAT_FILE = "tests/cases/decode_beats.hex";

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CAND_EN = 12'h004;
  localparam logic [11:0] REG_ENC_BASE = 12'h008;
  localparam logic [11:0] REG_DEC_BASE = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_ENC_TILES = 12'h014;
  localparam logic [11:0] REG_ENC_CODES = 12'h018;
  localparam logic [11:0] REG_DEC_TILES = 12'h01C;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h020;
  localparam logic [11:0] REG_BRESP_ERRORS = 12'h024;
  localparam logic [11:0] REG_RRESP_ERRORS = 12'h028;
  localparam logic [11:0] REG_ID = 12'h02C;
  localparam logic [11:0] REG_ENC_COUNT = 12'h030;
  localparam logic [11:0] REG_DEC_COUNT = 12'h034;
  localparam logic [11:0] REG_START = 12'h038;
  localparam logic [31:0] BLOCK_ID = 32'h4642_4331;

  localparam int CTRL_ENC_EN = 1;
  localparam int CTRL_DEC_EN = 2;
  localparam logic [1:0] START_ENC = 2'b01;
  localparam logic [1:0] START_DEC = 2'b10;
  localparam logic [31:0] COUNT_MASK = 32'h003F_FFFF;

  localparam logic [4:0] STATUS_FRAME_ERR = 5'b00001;
  localparam logic [4:0] STATUS_BRESP_ERR = 5'b00010;
  localparam logic [4:0] STATUS_RRESP_ERR = 5'b00100;
  localparam logic [4:0] STATUS_ENC_OPEN = 5'b01000;
  localparam logic [4:0] STATUS_DEC_OPEN = 5'b10000;
  localparam logic [4:0] STATUS_ERRORS = 5'b00111;

  // Latencies in pclk cycles: a write reaches the core, a core value reaches prdata, a cleared
  // error bit reads 0
  localparam int WRITE_CYCLES = 40;
  localparam int SNAPSHOT_CYCLES = 40;
  localparam int CLEAR_CYCLES = 80;

  // Pixel tile framing. An abandoned tile stops part way, and a start follows it. A run of lasts
  // is tile_cut beats that each carry pix_last, so every beat ends a tile early.
  typedef enum logic [2:0] {
    FRAME_GOOD,
    FRAME_EARLY_LAST,
    FRAME_MISSING_LAST,
    FRAME_ABANDONED,
    FRAME_LAST_RUN
  } framing_t;

  // xorshift32, so every simulator draws the same sequence for a seed
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state = x;
    return x;
  endfunction

  function automatic logic [31:0] seed_state(int unsigned seed, int unsigned stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 * (seed + 1) ^ (stream * 32'h85EB_CA6B);
    if (state == 0)
      state = 32'h1;
    for (int i = 0; i < 4; i++)
      void'(next_random(state));
    return state;
  endfunction

  // True with the given chance in percent
  function automatic logic chance(inout logic [31:0] state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic int draw(inout logic [31:0] state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

endpackage
