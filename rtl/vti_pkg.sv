package vti_pkg;

  // miss queue size: 16, the nearest of 16 to 28 to the planned cell count
  localparam int MQ_ENTRIES = 16;
  localparam int CQ_DEPTH = MQ_ENTRIES + 8;
  localparam int MQ_ID_W = 5;
  localparam int CQ_ID_W = $clog2(CQ_DEPTH);

  localparam int NUM_PIXELS = 4;
  localparam int NUM_LANES = 4;
  localparam int NUM_BANKS = 8;
  localparam int NUM_SETS = 128;
  localparam int NUM_TABLES = 8;

  localparam int COORD_W = 24;
  localparam int KEY_W = 27;
  localparam int LINE_KEY_W = 24;
  localparam int LINE_INDEX_W = 21;
  localparam int ENTRY_W = 32;
  localparam int LINE_W = 256;
  localparam int PIXEL_OUT_W = 60;
  localparam int FB_W = 34;
  localparam int ADDR_W = 40;
  localparam int RING_W = 48;
  localparam int SCAN_CHAINS = 24;

  // after a core reset, no L2 read for the fabric's maximum response time
  localparam int L2_MAX_RESPONSE_CYCLES = 512;

  localparam logic [31:0] ID_VALUE = 32'h5654_4902;

  // page key: {pt_sel, mip, page y, page x}
  function automatic logic [2:0] key_bank(input logic [KEY_W-1:0] key);
    return {key[10], key[1:0]};
  endfunction

  function automatic logic [LINE_KEY_W-1:0] key_line(input logic [KEY_W-1:0] key);
    return {key[26:24], key[23:20], key[19:11], key[9:2]};
  endfunction

  function automatic logic [6:0] line_set(input logic [LINE_KEY_W-1:0] line_key);
    return line_key[6:0] ^ line_key[13:7] ^ line_key[20:14] ^ {4'b0, line_key[23:21]};
  endfunction

  function automatic logic [KEY_W-1:0] line_page_key(input logic [LINE_KEY_W-1:0] line_key, input logic [2:0] bank);
    return {line_key[23:17], line_key[16:8], bank[2], line_key[7:0], bank[1:0]};
  endfunction

  // quad fields that travel from the input register to the address generator
  typedef struct packed {
    logic [NUM_PIXELS-1:0][COORD_W-1:0] u;
    logic [NUM_PIXELS-1:0][COORD_W-1:0] v;
    logic [3:0] mip;
    logic [NUM_PIXELS-1:0][1:0] pixel_lane;
  } quad_payload_t;

  typedef struct packed {
    logic valid;
    logic [KEY_W-1:0] key;
  } lane_t;

endpackage
