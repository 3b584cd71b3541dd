package cataract_pkg;

  // sizing
  parameter int LANES = 4;
  parameter int SCAN_CHAINS = 16;
  parameter int BLOCK_INTERVAL = 384 / LANES;

  // pixels and blocks
  parameter int PIXEL_W = 30;
  parameter int BLOCK_PIXELS = 64;
  parameter int SLOTS = 8;

  typedef logic [PIXEL_W-1:0] pixel_t;

  // block buffer word: one block row of eight pixels
  parameter int BBUF_DATA_W = 8 * PIXEL_W;

  // palette
  parameter int PALETTE_SIZE = 8;
  parameter int PRED_SIZE = 32;

  // string matcher
  parameter int HIST_POS_W = 12;
  parameter int MIN_MATCH = 4;
  parameter int INSERT_BUDGET = 16;
  parameter int MERGE_LIMIT = 4;
  parameter int LINK_BUDGET = 6;
  parameter int BEAT_BUDGET = 8;
  parameter int MAX_MATCHES = 16;
  parameter logic [15:0] HEAD_EMPTY = 16'hFFFF;

  // bit counts fit in 12 bits (largest block is 2,494 bits)
  parameter int BITS_W = 12;

  // configuration register defaults
  parameter logic [11:0] DEFAULT_ESC_THRESHOLD = 12'd48;
  parameter logic [9:0] DEFAULT_ROW_BLOCKS = 10'd480;
  parameter logic [2:0] DEFAULT_MAX_LINKS = 3'd3;

  // block descriptor, one per pipeline stage
  typedef struct packed {
    logic       valid;
    logic [2:0] slot;
    logic       first;
    logic       last;
    logic [6:0] number;
    logic [5:0] base;
  } block_t;

  // configuration copied once per frame
  typedef struct packed {
    logic [11:0] esc_threshold;
    logic [9:0]  row_blocks;
    logic [2:0]  max_links;
  } frame_cfg_t;

  // palette unit result
  typedef struct packed {
    logic [3:0]              used_count;
    logic                    escape_any;
    logic [7:0][PIXEL_W-1:0] colors;
    logic [63:0][3:0]        symbols;
    logic [63:0]             escape_mask;
  } palette_t;

  // index-map coder result
  typedef struct packed {
    logic [63:0]       run_start;
    logic [63:0]       run_copy;
    logic [BITS_W-1:0] map_bits;
  } runs_t;

  // string matcher result
  typedef struct packed {
    logic [4:0]                      match_count;
    logic [MAX_MATCHES-1:0][5:0]     match_pos;
    logic [MAX_MATCHES-1:0][11:0]    match_dist;
    logic [MAX_MATCHES-1:0][5:0]     match_len;
    logic [BITS_W-1:0]               string_bits;
  } tokens_t;

  // mode decision result
  typedef struct packed {
    logic              string_mode;
    logic [7:0]        reuse;
    logic [7:0][4:0]   reuse_ref;
    logic [BITS_W-1:0] block_bits;
  } decision_t;

endpackage
