// Lookup pipeline of a bank, cycles 3 to 7. Every slot operation drives the tag
// SRAMs in its slot cycle and the data and check SRAMs DATA_OFFSET cycles later, so
// two operations never meet on one SRAM. A lookup that misses or waits at cycle 5
// registers that outcome and cancels, in cycle 6, the younger lookups of its lane.
// One that finds uncorrectable data cancels, a cycle after its read, every younger
// lookup of its lane and every lookup of its set. The lane buffers then replay the
// cancelled lookups in order. Only the queue commit waits for the late
// uncorrectable flag within cycle 7.

module orris_ic_pipeline
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Cycle 3 grants
  input  logic [LANES-1:0]                  grant_lane,
  input  logic                              grant_fill,
  input  logic                              grant_maint,

  // Lane buffers
  input  logic [LANES*LANE_INDEX_WIDTH-1:0] lane_entry,
  input  logic [LANES*LANE_ADDR_WIDTH-1:0]  lane_addr,
  input  logic [LANES*DOMAIN_WIDTH-1:0]     lane_domain,
  output logic [LANES-1:0]                  lane_issue,
  output logic [LANES-1:0]                  lane_pop,
  output logic [LANES-1:0]                  lane_rewind,
  output logic [LANES*LANE_INDEX_WIDTH-1:0] lane_rewind_entry,
  output logic [LANES-1:0]                  lane_rewind_blocked,
  output logic [LANES*LANES-1:0]            lane_rewind_wait,
  output logic [LANES-1:0]                  miss_pending,

  // MSHRs
  input  logic [LANES-1:0]                  mshr_live,
  input  logic [LANES*LINE_WIDTH-1:0]       mshr_line,
  output logic                              alloc_load,
  output logic                              alloc_valid,
  output logic                              alloc_miss,
  output logic [LANE_WIDTH-1:0]             alloc_lane,
  output logic [LINE_WIDTH-1:0]             alloc_line,
  output logic                              alloc_row,
  output logic [DOMAIN_WIDTH-1:0]           alloc_domain,
  output logic [WAYS-1:0]                   alloc_way,

  // Fill unit
  input  logic [OP_KIND_WIDTH-1:0]          fill_kind,
  input  logic [LANE_WIDTH-1:0]             fill_lane,
  input  logic [SET_WIDTH-1:0]              fill_set,
  input  logic [WAYS-1:0]                   fill_way,
  input  logic [TAG_SRAM_WIDTH-1:0]         fill_tag_word,
  input  logic [DATA_WIDTH-1:0]             fill_row0,
  input  logic [DATA_WIDTH-1:0]             fill_row1,
  output logic                              fill_retire,
  output logic [LANE_WIDTH-1:0]             fill_retire_lane,
  output logic                              write_valid,
  output logic [WAYS-1:0]                   write_way,
  output logic [SET_WIDTH-1:0]              write_set,

  // Scrubber and injection
  input  logic                              maint_write,
  input  logic [WAYS-1:0]                   maint_way,
  input  logic [SET_WIDTH-1:0]              maint_set,
  input  logic                              maint_row,
  input  logic                              maint_tag_write,
  input  logic                              maint_data_write,
  input  logic                              maint_check_write,
  input  logic [TAG_SRAM_WIDTH-1:0]         maint_tag_word,
  input  logic [DATA_WIDTH-1:0]             maint_data,
  input  logic [CHECK_SRAM_WIDTH-1:0]       maint_check,
  output logic                              maint_tag_valid,
  output logic [TAG_CODE_WIDTH-1:0]         maint_tag_raw,
  output logic [TAG_DATA_WIDTH-1:0]         maint_tag_decoded,
  output logic                              maint_tag_corrected,
  output logic                              maint_tag_uncorrectable,
  output logic                              maint_data_valid,
  output logic [DATA_WIDTH-1:0]             maint_data_raw,
  output logic [CHECK_SRAM_WIDTH-1:0]       maint_check_raw,
  output logic                              maint_data_corrected,
  output logic                              maint_data_uncorrectable,

  // Responses
  output logic [LANES-1:0]                  queue_offer,
  output logic                              queue_good,
  output logic [DATA_WIDTH-1:0]             response_data,
  output logic [PARITY_WIDTH-1:0]           response_parity,

  output logic                              ecc_corrected,
  output logic                              ecc_uncorrectable,
  output logic                              busy,

  // SRAM functional ports
  output logic [WAYS-1:0]                   tag_ce,
  output logic                              tag_we,
  output logic [TAG_SRAM_ADDR_WIDTH-1:0]    tag_addr,
  output logic [TAG_SRAM_WIDTH-1:0]         tag_wd,
  input  logic [WAYS*TAG_SRAM_WIDTH-1:0]    tag_rd,
  output logic [WAYS-1:0]                   data_ce,
  output logic                              data_we,
  output logic [DATA_SRAM_ADDR_WIDTH-1:0]   data_addr,
  output logic [DATA_WIDTH-1:0]             data_wd,
  input  logic [WAYS*DATA_WIDTH-1:0]        data_rd,
  output logic [WAYS-1:0]                   check_ce,
  output logic                              check_we,
  output logic [DATA_SRAM_ADDR_WIDTH-1:0]   check_addr,
  output logic [CHECK_SRAM_WIDTH-1:0]       check_wd,
  input  logic [WAYS*CHECK_SRAM_WIDTH-1:0]  check_rd
);

  typedef struct packed {
    logic [OP_KIND_WIDTH-1:0]    kind;
    logic [LANE_WIDTH-1:0]       lane;
    logic [LANE_INDEX_WIDTH-1:0] entry;
    logic [TAG_WIDTH-1:0]        tag;
    logic [SET_WIDTH-1:0]        set;
    logic                        row;
    logic [DOMAIN_WIDTH-1:0]     domain;
    logic [WAYS-1:0]             way;
    logic                        data_write;
    logic                        check_write;
  } operation_t;

  operation_t op3;
  operation_t op4;
  operation_t op5;
  operation_t op6;
  operation_t op7;
  logic       valid4;
  logic       valid5;
  logic       valid6;
  logic       valid7;
  logic       tag_read4;
  logic       hit6;
  logic       miss6;
  logic       hit7;
  logic       miss7;

  logic [TAG_SRAM_WIDTH-1:0] invalid_word;
  logic [TAG_CHECK_WIDTH-1:0] invalid_check;

  // Tag word of an invalid line
  orris_ic_ecc_tag_encode u_invalid_encode (
    .data  ('0),
    .check (invalid_check)
  );

  assign invalid_word = {{(TAG_SRAM_WIDTH-TAG_CODE_WIDTH){1'b0}}, invalid_check, {TAG_DATA_WIDTH{1'b0}}};

  // Cycle 3 operation and tag SRAMs

  logic                        lookup3;
  logic                        tag_read3;
  logic                        tag_write3;
  logic [LANE_ADDR_WIDTH-1:0]  addr3;
  logic [LANE_WIDTH-1:0]       lane3;
  logic [LANE_INDEX_WIDTH-1:0] entry3;
  logic [DOMAIN_WIDTH-1:0]     domain3;

  assign lookup3 = |grant_lane;

  always_comb begin
    addr3 = '0;
    lane3 = '0;
    entry3 = '0;
    domain3 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      addr3 = addr3 | (lane_addr[lane*LANE_ADDR_WIDTH +: LANE_ADDR_WIDTH] & {LANE_ADDR_WIDTH{grant_lane[lane]}});
      lane3 = lane3 | (LANE_WIDTH'(lane) & {LANE_WIDTH{grant_lane[lane]}});
      entry3 = entry3 | (lane_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH] & {LANE_INDEX_WIDTH{grant_lane[lane]}});
      domain3 = domain3 | (lane_domain[lane*DOMAIN_WIDTH +: DOMAIN_WIDTH] & {DOMAIN_WIDTH{grant_lane[lane]}});
    end
  end

  // The set, which is the tag SRAM address, is an AND-OR of the users' registered
  // sets under their one-hot grants, so that it is only a few gates behind the grant.
  always_comb begin
    op3.entry = entry3;
    op3.tag = addr3[LANE_ADDR_WIDTH-1 -: TAG_WIDTH];
    op3.domain = domain3;
    op3.set = addr3[SET_WIDTH:1] | (fill_set & {SET_WIDTH{grant_fill}}) | (maint_set & {SET_WIDTH{grant_maint}});
    if (lookup3) begin
      op3.kind = OP_LOOKUP;
      op3.lane = lane3;
      op3.row = addr3[0];
      op3.way = '0;
      op3.data_write = 1'b0;
      op3.check_write = 1'b0;
    end else if (grant_fill) begin
      op3.kind = fill_kind;
      op3.lane = fill_lane;
      op3.row = fill_kind == OP_FILL_ROW;
      op3.way = fill_way;
      op3.data_write = fill_kind != OP_FILL_VALIDATE;
      op3.check_write = fill_kind != OP_FILL_VALIDATE;
    end else begin
      op3.kind = maint_write ? OP_MAINT_WRITE : OP_MAINT_READ;
      op3.lane = '0;
      op3.row = maint_row;
      op3.way = maint_way;
      op3.data_write = maint_write & maint_data_write;
      op3.check_write = maint_write & maint_check_write;
    end
  end

  assign tag_read3 = lookup3 | (grant_maint & ~maint_write);
  assign tag_write3 = (grant_fill & (fill_kind != OP_FILL_ROW)) | (grant_maint & maint_write & maint_tag_write);

  assign tag_ce = {WAYS{tag_read3}} | ({WAYS{tag_write3}} & op3.way);
  assign tag_we = tag_write3;
  assign tag_addr = op3.set;
  assign tag_wd = grant_maint ? maint_tag_word : ((fill_kind == OP_FILL_VALIDATE) ? fill_tag_word : invalid_word);

  // Every fill operation writes its way and set, which cancels a scrubber write-back there
  assign write_valid = grant_fill;
  assign write_way = fill_way;
  assign write_set = fill_set;

  // Cancellation. An uncorrectable hit acts from a flop a cycle after its read,
  // here called cycle 8, and cancels the lookups then in cycles 3 to 7 of its lane
  // and of its set. A cycle-5 miss or wait acts from flops in cycle 6 and cancels
  // the younger lookups of its lane then in cycles 3 to 5.

  logic                  lookup4;
  logic                  lookup5;
  logic                  lookup6;
  logic                  lookup7;
  logic                  valid8;
  logic                  bad8;
  logic                  miss8;
  operation_t            op8;
  logic                  own_live8;
  logic                  stage5_wait;
  logic                  stage5_miss;
  logic [LANES-1:0]      stage5_wait_mask;
  logic                  event6;
  logic                  event6_miss;
  logic [LANES-1:0]      event6_wait_mask;
  logic [LANES-1:0]      stage6_event;
  logic [LANES-1:0]      same_lane8;
  logic [LANES-1:0]      same_set3;
  logic [LANES-1:0]      same_set4;
  logic [LANES-1:0]      same_set5;
  logic [LANES-1:0]      same_set6;
  logic [LANES-1:0]      same_set7;
  logic [LANES-1:0]      kill3;
  logic [LANES-1:0]      kill4;
  logic [LANES-1:0]      kill5;
  logic [LANES-1:0]      kill6;
  logic [LANES-1:0]      kill7;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage6_event[lane] = event6 & (op6.lane == LANE_WIDTH'(lane));
      same_lane8[lane] = bad8 & (op8.lane == LANE_WIDTH'(lane));
      same_set3[lane] = bad8 & lookup3 & (op3.lane == LANE_WIDTH'(lane)) & (op3.set == op8.set);
      same_set4[lane] = bad8 & lookup4 & (op4.lane == LANE_WIDTH'(lane)) & (op4.set == op8.set);
      same_set5[lane] = bad8 & lookup5 & (op5.lane == LANE_WIDTH'(lane)) & (op5.set == op8.set);
      same_set6[lane] = bad8 & lookup6 & (op6.lane == LANE_WIDTH'(lane)) & (op6.set == op8.set);
      same_set7[lane] = bad8 & lookup7 & (op7.lane == LANE_WIDTH'(lane)) & (op7.set == op8.set);
    end
  end

  assign kill7 = same_lane8 | same_set7;
  assign kill6 = kill7 | same_set6;
  assign kill5 = kill6 | stage6_event | same_set5;
  assign kill4 = kill5 | same_set4;
  assign kill3 = kill4 | same_set3;

  assign lane_issue = grant_lane & ~kill3;

  // Rewind to the oldest cancelled lookup of each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rewind[lane] = 1'b1;
      lane_rewind_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH] = op4.entry;
      lane_rewind_blocked[lane] = 1'b0;
      lane_rewind_wait[lane*LANES +: LANES] = '0;
      if (same_lane8[lane]) begin
        lane_rewind_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH] = op8.entry;
        lane_rewind_blocked[lane] = ~own_live8;
        lane_rewind_wait[lane*LANES + lane] = own_live8;
      end else if (same_set7[lane]) begin
        lane_rewind_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH] = op7.entry;
      end else if (same_set6[lane]) begin
        lane_rewind_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH] = op6.entry;
      end else if (stage6_event[lane]) begin
        lane_rewind_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH] = op6.entry;
        lane_rewind_blocked[lane] = event6_miss;
        lane_rewind_wait[lane*LANES +: LANES] = event6_wait_mask;
      end else if (same_set5[lane]) begin
        lane_rewind_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH] = op5.entry;
      end else if (!same_set4[lane]) begin
        lane_rewind[lane] = 1'b0;
      end
    end
  end

  // Cycle 4 tag read

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      tag_read4 <= 1'b0;
      op4 <= '0;
    end else begin
      valid4 <= (lookup3 & ~kill3[op3.lane]) | grant_fill | grant_maint;
      tag_read4 <= tag_read3;
      op4 <= op3;
    end
  end

  assign lookup4 = valid4 & (op4.kind == OP_LOOKUP);

  // Bits above the code word are written 0 and never read
  logic [WAYS*TAG_CODE_WIDTH-1:0] raw5;

  always_ff @(posedge clk) begin
    if (tag_read4) begin
      for (int way = 0; way < WAYS; way++) begin
        raw5[way*TAG_CODE_WIDTH +: TAG_CODE_WIDTH] <= tag_rd[way*TAG_SRAM_WIDTH +: TAG_CODE_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      op5 <= '0;
    end else begin
      valid5 <= valid4 & ~(lookup4 & kill4[op4.lane]);
      op5 <= op4;
    end
  end

  // Cycle 5 tag check and MSHR match

  logic [WAYS-1:0]                hit5;
  logic [WAYS*TAG_DATA_WIDTH-1:0] decoded5;
  logic [WAYS-1:0]                corrected5;
  logic [WAYS-1:0]                uncorrectable5;
  logic [LINE_WIDTH-1:0]          line5;
  logic [LANES-1:0]               line_busy5;
  logic                           own_live5;
  logic                           any_hit5;

  orris_ic_tag_check #(
    .WAYS (WAYS)
  ) u_tag_check (
    .raw           (raw5),
    .tag           (op5.tag),
    .hit           (hit5),
    .decoded       (decoded5),
    .corrected     (corrected5),
    .uncorrectable (uncorrectable5)
  );

  assign lookup5 = valid5 & (op5.kind == OP_LOOKUP);
  assign line5 = {op5.tag, op5.set};
  assign own_live5 = mshr_live[op5.lane];
  assign any_hit5 = |hit5;

  // Live MSHRs and misses of cycles 6 to 8 that will allocate one
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line_busy5[lane] = mshr_live[lane] & (mshr_line[lane*LINE_WIDTH +: LINE_WIDTH] == line5);
      if (lookup6 && miss6 && op6.lane == LANE_WIDTH'(lane) && {op6.tag, op6.set} == line5) begin
        line_busy5[lane] = 1'b1;
      end
      if (lookup7 && miss7 && op7.lane == LANE_WIDTH'(lane) && {op7.tag, op7.set} == line5) begin
        line_busy5[lane] = 1'b1;
      end
      if (valid8 && miss8 && op8.lane == LANE_WIDTH'(lane) && {op8.tag, op8.set} == line5) begin
        line_busy5[lane] = 1'b1;
      end
    end
  end

  // A line in flight waits for its MSHR, and so does a miss behind its own lane's fill
  always_comb begin
    stage5_wait = 1'b0;
    stage5_miss = 1'b0;
    stage5_wait_mask = '0;
    if (lookup5) begin
      if (|line_busy5) begin
        stage5_wait = 1'b1;
        stage5_wait_mask = line_busy5;
      end else if (!any_hit5 && own_live5) begin
        stage5_wait = 1'b1;
        stage5_wait_mask[op5.lane] = 1'b1;
      end else if (!any_hit5) begin
        stage5_miss = 1'b1;
      end
    end
  end

  // Scrubber and injection read one way
  logic [WAYS-1:0] way5;

  assign way5 = op5.way;

  always_comb begin
    maint_tag_raw = '0;
    maint_tag_decoded = '0;
    maint_tag_corrected = 1'b0;
    maint_tag_uncorrectable = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      maint_tag_raw = maint_tag_raw | (raw5[way*TAG_CODE_WIDTH +: TAG_CODE_WIDTH] & {TAG_CODE_WIDTH{way5[way]}});
      maint_tag_decoded = maint_tag_decoded | (decoded5[way*TAG_DATA_WIDTH +: TAG_DATA_WIDTH] & {TAG_DATA_WIDTH{way5[way]}});
      maint_tag_corrected = maint_tag_corrected | (corrected5[way] & way5[way]);
      maint_tag_uncorrectable = maint_tag_uncorrectable | (uncorrectable5[way] & way5[way]);
    end
  end

  assign maint_tag_valid = valid5 & (op5.kind == OP_MAINT_READ);

  // The final tag write of a fill has now passed the point where lookups check MSHRs
  assign fill_retire = valid5 & (op5.kind == OP_FILL_VALIDATE);
  assign fill_retire_lane = op5.lane;

  // The miss or wait of a lookup that is itself being cancelled is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
      hit6 <= 1'b0;
      miss6 <= 1'b0;
      event6 <= 1'b0;
      event6_miss <= 1'b0;
      event6_wait_mask <= '0;
      op6 <= '0;
    end else begin
      valid6 <= valid5 & ~(lookup5 & (stage5_wait | kill5[op5.lane]));
      hit6 <= lookup5 & ~(|line_busy5) & any_hit5;
      miss6 <= stage5_miss;
      event6 <= (stage5_wait | stage5_miss) & ~kill5[op5.lane];
      event6_miss <= stage5_miss;
      event6_wait_mask <= stage5_wait_mask;
      op6 <= op5;
      if (op5.kind == OP_LOOKUP) begin
        op6.way <= hit5;
      end
    end
  end

  // Check bits of a row to be written, encoded in cycle 5 and registered. The fill
  // buffer and the scrubber's word hold still until their write has passed cycle 6.
  logic [DATA_WIDTH-1:0]       write_row5;
  logic [CHECK_CODE_WIDTH-1:0] write_check5;
  logic [CHECK_CODE_WIDTH-1:0] write_check6;

  always_comb begin
    if (op5.kind == OP_FILL_INVALIDATE || op5.kind == OP_FILL_ROW) begin
      write_row5 = op5.row ? fill_row1 : fill_row0;
    end else begin
      write_row5 = maint_data;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_encode
    orris_ic_ecc_data_encode u_encode (
      .data  (write_row5[half*HALF_WIDTH +: HALF_WIDTH]),
      .check (write_check5[half*DATA_CHECK_WIDTH +: DATA_CHECK_WIDTH])
    );
  end

  always_ff @(posedge clk) begin
    write_check6 <= write_check5;
  end

  // Cycle 6 data and check SRAMs of one way

  logic                          data_read6;
  logic                          data_write6;
  logic                          check_write6;
  logic [DATA_WIDTH-1:0]         write_row6;

  assign lookup6 = valid6 & (op6.kind == OP_LOOKUP);
  assign data_read6 = (lookup6 & hit6) | (valid6 & (op6.kind == OP_MAINT_READ));
  assign data_write6 = valid6 & op6.data_write;
  assign check_write6 = valid6 & op6.check_write;

  assign data_ce = op6.way & {WAYS{data_read6 | data_write6}};
  assign data_we = data_write6;
  assign data_addr = {op6.set, op6.row};
  assign check_ce = op6.way & {WAYS{data_read6 | check_write6}};
  assign check_we = check_write6;
  assign check_addr = {op6.set, op6.row};

  always_comb begin
    if (op6.kind == OP_FILL_INVALIDATE || op6.kind == OP_FILL_ROW) begin
      write_row6 = op6.row ? fill_row1 : fill_row0;
    end else begin
      write_row6 = maint_data;
    end
  end

  // An injected check word goes in as it is, without a data write
  assign data_wd = write_row6;
  assign check_wd = op6.data_write ? CHECK_SRAM_WIDTH'(write_check6) : maint_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      hit7 <= 1'b0;
      miss7 <= 1'b0;
      op7 <= '0;
    end else begin
      valid7 <= valid6 & ~(lookup6 & kill6[op6.lane]);
      hit7 <= hit6;
      miss7 <= miss6;
      op7 <= op6;
    end
  end

  // Cycle 7 check, and the correction on the way out in cycle 8

  logic                    read7;
  logic                    hit_valid7;
  logic                    corrected7;
  logic                    uncorrectable7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read7 <= 1'b0;
    end else begin
      read7 <= data_read6;
    end
  end

  // The corrected word and its byte parity are formed in cycle 8 on the way into a
  // lane queue entry, before any take can reach it.
  orris_ic_data_correct #(
    .WAYS (WAYS)
  ) u_data_correct (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .way_next      (op6.way),
    .read          (read7),
    .data_rd       (data_rd),
    .check_rd      (check_rd),
    .raw_data      (maint_data_raw),
    .raw_check     (maint_check_raw),
    .corrected     (corrected7),
    .uncorrectable (uncorrectable7),
    .data          (response_data)
  );

  always_comb begin
    for (int index = 0; index < PARITY_WIDTH; index++) begin
      response_parity[index] = ^response_data[8*index +: 8];
    end
  end

  assign lookup7 = valid7 & (op7.kind == OP_LOOKUP);
  assign hit_valid7 = lookup7 & hit7 & ~kill7[op7.lane];

  // The uncorrectable flag is the last signal of the cycle, so it goes to the
  // queues apart from the offer and is the last gate before their registers.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      queue_offer[lane] = hit_valid7 & (op7.lane == LANE_WIDTH'(lane));
    end
  end

  assign queue_good = ~uncorrectable7;

  // Cycle 8 bookkeeping from flops
  logic [LANES-1:0] committed8;
  logic             corrected8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
      bad8 <= 1'b0;
      corrected8 <= 1'b0;
      miss8 <= 1'b0;
      committed8 <= '0;
      op8 <= '0;
    end else begin
      valid8 <= lookup7 & ~kill7[op7.lane];
      bad8 <= hit_valid7 & uncorrectable7;
      corrected8 <= hit_valid7 & corrected7;
      miss8 <= miss7;
      committed8 <= queue_offer & {LANES{queue_good}};
      op8 <= op7;
    end
  end

  assign lane_pop = committed8;
  assign own_live8 = mshr_live[op8.lane];

  // Misses and conversions take their lane's MSHR
  assign alloc_load = valid8;
  assign alloc_valid = valid8 & (miss8 | (bad8 & ~own_live8));
  assign alloc_miss = miss8;
  assign alloc_lane = op8.lane;
  assign alloc_line = {op8.tag, op8.set};
  assign alloc_row = op8.row;
  assign alloc_domain = op8.domain;
  assign alloc_way = op8.way;

  assign maint_data_valid = valid7 & (op7.kind == OP_MAINT_READ);
  assign maint_data_corrected = corrected7;
  assign maint_data_uncorrectable = uncorrectable7;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      miss_pending[lane] = (lookup6 & miss6 & (op6.lane == LANE_WIDTH'(lane)))
                           | (lookup7 & miss7 & (op7.lane == LANE_WIDTH'(lane)))
                           | (valid8 & miss8 & (op8.lane == LANE_WIDTH'(lane)));
    end
  end

  // Lookup ECC reports, from any way's tag at cycle 5 and the hit row's flags
  // registered at cycle 8. A lookup behind a cycle-6 miss or wait of its lane is
  // left out, as it is cancelled and reads its tags again.
  logic report5;

  assign report5 = lookup5 & ~stage6_event[op5.lane];
  assign ecc_corrected = (report5 & (|corrected5)) | corrected8;
  assign ecc_uncorrectable = (report5 & (|uncorrectable5)) | bad8;

  assign busy = valid4 | valid5 | valid6 | event6 | valid7 | valid8;

endmodule
