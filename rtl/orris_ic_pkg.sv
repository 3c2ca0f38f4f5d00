// Orris-IC shared widths, codes and constants

package orris_ic_pkg;

  // Fetch and lane addresses
  localparam int FETCH_ADDR_WIDTH = 40;
  localparam int TAG_WIDTH = 26;
  localparam int SET_WIDTH = 5;
  localparam int SETS = 32;
  localparam int LANE_ADDR_WIDTH = TAG_WIDTH + SET_WIDTH + 1;
  localparam int LINE_WIDTH = TAG_WIDTH + SET_WIDTH;
  localparam int L2_LINE_ADDR_WIDTH = 34;
  localparam int DOMAIN_WIDTH = 2;
  localparam int DOMAINS = 4;

  // Partitioning
  localparam int PAIRS = 4;
  localparam int CORES = 2 * PAIRS;
  localparam int LANES = PAIRS;
  localparam int LANE_WIDTH = 2;
  localparam int BANKS = 8;
  localparam int BANK_WIDTH = 3;
  localparam int MISS_ID_WIDTH = BANK_WIDTH + LANE_WIDTH;
  localparam int MAX_WAYS = 6;

  // Flow control
  localparam int LANE_CREDITS = 2;
  localparam int LANE_INDEX_WIDTH = (LANE_CREDITS > 1) ? $clog2(LANE_CREDITS) : 1;
  localparam int LANE_COUNT_WIDTH = $clog2(LANE_CREDITS + 1);
  localparam int ORDER_FIFO_DEPTH = 16;

  // Data words
  localparam int DATA_WIDTH = 256;
  localparam int PARITY_WIDTH = DATA_WIDTH / 8;
  localparam int HALF_WIDTH = 128;

  // SRAM words and ECC
  localparam int TAG_SRAM_ADDR_WIDTH = 5;
  localparam int TAG_SRAM_WIDTH = 46;
  localparam int TAG_DATA_WIDTH = TAG_WIDTH + 1;
  localparam int TAG_CHECK_WIDTH = 7;
  localparam int TAG_CODE_WIDTH = TAG_DATA_WIDTH + TAG_CHECK_WIDTH;
  localparam int DATA_SRAM_ADDR_WIDTH = 6;
  localparam int DATA_CHECK_WIDTH = 9;
  localparam int CHECK_SRAM_WIDTH = 21;
  localparam int CHECK_CODE_WIDTH = 2 * DATA_CHECK_WIDTH;

  // (137,128) Hsiao code of a data half, one row of covered data bits per check
  // bit (row 0 last). It has all 84 weight-3 columns and 44 weight-5 columns,
  // picked so that every row covers 52 or 53 data bits.
  localparam logic [DATA_CHECK_WIDTH*HALF_WIDTH-1:0] DATA_CODE_ROWS = {
    128'h6b2d6acd5aaed348d221a4420d221040,
    128'h9ab35ab356adaaa4a91152210a910820,
    128'h66d4d6acd5ab65926488c91086488410,
    128'h59ad55ab35671c711c44388841c44208,
    128'hd66b356ad550fc0f03c20784203c2104,
    128'h35aacd5aad5003ff003e007c1003e082,
    128'hcd5ab356ab500000fffe0003f0001f81,
    128'hb356acd5aad000000001fffff000007f,
    128'hacd5ab356ab00000000000000fffffff
  };

  // Slot table
  localparam int SLOTS = 16;
  localparam int SLOT_WIDTH = 4;
  localparam int SLOT_SCRUB = 0;
  localparam int SLOT_FILL_A = 5;
  localparam int SLOT_FILL_B = 10;
  localparam int SLOT_FILL_C = 15;
  localparam logic [2*SLOTS-1:0] SLOT_TABLE_RESET = {
    2'd0, 2'd3, 2'd2, 2'd1, 2'd0, 2'd0, 2'd3, 2'd2,
    2'd1, 2'd0, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0, 2'd0
  };

  // Tag and data SRAM users are one slot op apart by this many cycles
  localparam int DATA_OFFSET = 3;

  // Slot operations inside a bank
  localparam int OP_KIND_WIDTH = 3;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_FILL_INVALIDATE = 3'd2;
  localparam logic [2:0] OP_FILL_ROW = 3'd3;
  localparam logic [2:0] OP_FILL_VALIDATE = 3'd4;
  localparam logic [2:0] OP_MAINT_READ = 3'd5;
  localparam logic [2:0] OP_MAINT_WRITE = 3'd6;

  // MSHR states
  localparam logic [1:0] MSHR_FREE = 2'd0;
  localparam logic [1:0] MSHR_WAIT_MISS = 2'd1;
  localparam logic [1:0] MSHR_WAIT_FILL = 2'd2;
  localparam logic [1:0] MSHR_WRITING = 2'd3;

  // Configuration packets (fill_config beat)
  localparam int CFG_CODE_WIDTH = 4;
  localparam logic [3:0] CFG_WAY_MASK = 4'd0;
  localparam logic [3:0] CFG_SLOT_TABLE = 4'd1;
  localparam logic [3:0] CFG_SCRUB_INTERVAL = 4'd2;
  localparam logic [3:0] CFG_INJECT = 4'd3;
  localparam int CFG_BROADCAST_BIT = 4;
  localparam int SCRUB_INTERVAL_WIDTH = 16;
  localparam logic [15:0] SCRUB_INTERVAL_RESET = 16'd1;

  // Injection targets
  localparam logic [1:0] INJECT_KIND_TAG = 2'd0;
  localparam logic [1:0] INJECT_KIND_DATA = 2'd1;
  localparam logic [1:0] INJECT_KIND_CHECK = 2'd2;

  // Injection status
  localparam int INJECT_STATUS_WIDTH = 3;
  localparam logic [2:0] INJECT_IDLE = 3'd0;
  localparam logic [2:0] INJECT_BUSY = 3'd1;
  localparam logic [2:0] INJECT_DONE = 3'd2;
  localparam logic [2:0] INJECT_CANCELLED = 3'd3;
  localparam logic [2:0] INJECT_REJECTED_TARGET = 3'd4;
  localparam logic [2:0] INJECT_REJECTED_BIST = 3'd5;

  // BIST results
  localparam int BIST_SRAM_WIDTH = 4;
  localparam int BIST_ADDR_WIDTH = 6;
  localparam logic [1:0] BIST_KIND_TAG = 2'd0;
  localparam logic [1:0] BIST_KIND_DATA = 2'd1;
  localparam logic [1:0] BIST_KIND_CHECK = 2'd2;

  // TAP
  localparam int IR_WIDTH = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_0001;
  localparam int BANK_STATUS_WIDTH = 14;
  localparam int BIST_STATUS_WIDTH = 3 + BANKS * BANK_STATUS_WIDTH;

endpackage
