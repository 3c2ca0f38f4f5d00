// Orris-IC bank partition, 8 KB of instruction cache in WAYS ways of 32 sets

module orris_ic_bank
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LANES-1:0]                    lane_req_valid,
  input  logic [LANES*LANE_ADDR_WIDTH-1:0]    lane_req_addr,
  input  logic [LANES*DOMAIN_WIDTH-1:0]       lane_req_domain,
  output logic [LANES-1:0]                    lane_req_ready,

  output logic [LANES-1:0]                    lane_rsp_queued,
  input  logic [LANES-1:0]                    lane_rsp_take,
  output logic [LANES-1:0]                    lane_rsp_valid,
  output logic [LANES*DATA_WIDTH-1:0]         lane_rsp_data,
  output logic [LANES*PARITY_WIDTH-1:0]       lane_rsp_parity,
  output logic [LANES-1:0]                    lane_rsp_error,

  output logic                                miss_valid,
  output logic [LINE_WIDTH-1:0]               miss_line,
  output logic [LANE_WIDTH-1:0]               miss_lane,
  input  logic                                miss_take,

  input  logic                                fill_valid,
  input  logic [LANE_WIDTH-1:0]               fill_lane,
  input  logic                                fill_beat,
  input  logic [DATA_WIDTH-1:0]               fill_data,
  input  logic [PARITY_WIDTH-1:0]             fill_parity,
  input  logic                                fill_error,
  input  logic                                fill_config,
  output logic                                fill_free,

  input  logic                                bist_start,
  output logic                                bist_busy,
  output logic                                bist_done,
  output logic                                bist_fail,
  output logic [BIST_SRAM_WIDTH-1:0]          bist_fail_sram,
  output logic [BIST_ADDR_WIDTH-1:0]          bist_fail_addr,
  output logic [INJECT_STATUS_WIDTH-1:0]      inject_status,
  output logic                                ecc_corrected,
  output logic                                ecc_uncorrected,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [15:0]                         scan_in,
  output logic [15:0]                         scan_out
);

  // Reset, registered once more at the bank edge
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

  // Lanes
  logic [LANES-1:0]                  lane_eligible;
  logic [LANES-1:0]                  lane_owner_match;
  logic [DOMAIN_WIDTH-1:0]           next_owner;
  logic [LANES*LANE_INDEX_WIDTH-1:0] lane_entry;
  logic [LANES*LANE_ADDR_WIDTH-1:0]  lane_addr;
  logic [LANES*DOMAIN_WIDTH-1:0]     lane_domain;
  logic [LANES-1:0]                  lane_empty;
  logic [LANES-1:0]                  lane_issue;
  logic [LANES-1:0]                  lane_pop;
  logic [LANES-1:0]                  lane_rewind;
  logic [LANES*LANE_INDEX_WIDTH-1:0] lane_rewind_entry;
  logic [LANES-1:0]                  lane_rewind_blocked;
  logic [LANES*LANES-1:0]            lane_rewind_wait;
  logic [LANES-1:0]                  miss_pending;
  logic [LANES-1:0]                  queue_offer;
  logic                              queue_good;
  logic [LANES-1:0]                  queue_empty;
  logic [DATA_WIDTH-1:0]             response_data;
  logic [PARITY_WIDTH-1:0]           response_parity;

  // MSHRs and replacement
  logic [LANES-1:0]                  mshr_live;
  logic [LANES-1:0]                  mshr_wait_fill;
  logic [LANES*LINE_WIDTH-1:0]       mshr_line;
  logic [LANES-1:0]                  mshr_row;
  logic [LANES*WAYS-1:0]             mshr_way;
  logic [LANES-1:0]                  mshr_write_enable;
  logic                              mshr_all_free;
  logic                              alloc_load;
  logic                              alloc_valid;
  logic                              alloc_miss;
  logic [LANE_WIDTH-1:0]             alloc_lane;
  logic [LINE_WIDTH-1:0]             alloc_line;
  logic                              alloc_row;
  logic [DOMAIN_WIDTH-1:0]           alloc_domain;
  logic [WAYS-1:0]                   alloc_way;
  logic [WAYS-1:0]                   victim;
  logic                              has_way;

  // Fill unit
  logic                              fill_request;
  logic [OP_KIND_WIDTH-1:0]          fill_kind;
  logic [LANE_WIDTH-1:0]             fill_op_lane;
  logic [SET_WIDTH-1:0]              fill_set;
  logic [WAYS-1:0]                   fill_way;
  logic [TAG_SRAM_WIDTH-1:0]         fill_tag_word;
  logic [DATA_WIDTH-1:0]             fill_row0;
  logic [DATA_WIDTH-1:0]             fill_row1;
  logic                              fill_retire;
  logic [LANE_WIDTH-1:0]             fill_retire_lane;
  logic                              fill_idle;
  logic                              mshr_answer;
  logic [LANE_WIDTH-1:0]             mshr_answer_lane;
  logic                              mshr_answer_write;
  logic [LANES-1:0]                  answer_load;
  logic [LANES-1:0]                  answer_commit;
  logic [DATA_WIDTH-1:0]             answer_data;
  logic [PARITY_WIDTH-1:0]           answer_parity;
  logic                              answer_error;
  logic                              write_valid;
  logic [WAYS-1:0]                   write_way;
  logic [SET_WIDTH-1:0]              write_set;

  // Arbitration
  logic [LANES-1:0]                  grant_lane;
  logic                              grant_fill;
  logic                              grant_maint;
  logic                              rotation;

  // Configuration
  logic [DOMAINS*WAYS-1:0]           way_mask;
  logic                              table_write;
  logic [2*SLOTS-1:0]                table_value;
  logic [SCRUB_INTERVAL_WIDTH-1:0]   scrub_interval;
  logic                              scrub_interval_write;
  logic                              inject_request;
  logic [1:0]                        inject_request_kind;
  logic [2:0]                        inject_request_way;
  logic [SET_WIDTH-1:0]              inject_request_set;
  logic                              inject_request_row;
  logic [7:0]                        inject_request_bit_a;
  logic [7:0]                        inject_request_bit_b;
  logic                              inject_request_two;
  logic                              config_applied;
  logic                              config_parity_error;

  // Scrubber and injection
  logic                              scrub_due;
  logic [WAYS-1:0]                   scrub_way;
  logic [SET_WIDTH-1:0]              scrub_set;
  logic                              scrub_row;
  logic                              scrub_step;
  logic                              inject_pending;
  logic [1:0]                        inject_kind;
  logic [WAYS-1:0]                   inject_way;
  logic [SET_WIDTH-1:0]              inject_set;
  logic                              inject_row;
  logic [DATA_WIDTH-1:0]             inject_mask;
  logic                              inject_start;
  logic                              inject_finish;
  logic                              inject_cancel;
  logic                              maint_request;
  logic                              maint_write;
  logic [WAYS-1:0]                   maint_way;
  logic [SET_WIDTH-1:0]              maint_set;
  logic                              maint_row;
  logic                              maint_tag_write;
  logic                              maint_data_write;
  logic                              maint_check_write;
  logic [TAG_SRAM_WIDTH-1:0]         maint_tag_word;
  logic [DATA_WIDTH-1:0]             maint_data;
  logic [CHECK_SRAM_WIDTH-1:0]       maint_check;
  logic                              maint_tag_valid;
  logic [TAG_CODE_WIDTH-1:0]         maint_tag_raw;
  logic [TAG_DATA_WIDTH-1:0]         maint_tag_decoded;
  logic                              maint_tag_corrected;
  logic                              maint_tag_uncorrectable;
  logic                              maint_data_valid;
  logic [DATA_WIDTH-1:0]             maint_data_raw;
  logic [CHECK_SRAM_WIDTH-1:0]       maint_check_raw;
  logic                              maint_data_corrected;
  logic                              maint_data_uncorrectable;
  logic                              maint_ecc_corrected;
  logic                              maint_ecc_uncorrectable;
  logic                              maint_idle;

  // Mode and ECC
  logic                              pipeline_busy;
  logic                              lookup_ecc_corrected;
  logic                              lookup_ecc_uncorrectable;
  logic                              drained;
  logic                              ready;
  logic                              mode_active;
  logic                              park;
  logic                              sram_owned;
  logic                              slots_open;
  logic                              march_start;

  // SRAM functional side
  logic [WAYS-1:0]                   tag_ce;
  logic                              tag_we;
  logic [TAG_SRAM_ADDR_WIDTH-1:0]    tag_addr;
  logic [TAG_SRAM_WIDTH-1:0]         tag_wd;
  logic [WAYS*TAG_SRAM_WIDTH-1:0]    tag_rd;
  logic [WAYS-1:0]                   data_ce;
  logic                              data_we;
  logic [DATA_SRAM_ADDR_WIDTH-1:0]   data_addr;
  logic [DATA_WIDTH-1:0]             data_wd;
  logic [WAYS*DATA_WIDTH-1:0]        data_rd;
  logic [WAYS-1:0]                   check_ce;
  logic                              check_we;
  logic [DATA_SRAM_ADDR_WIDTH-1:0]   check_addr;
  logic [CHECK_SRAM_WIDTH-1:0]       check_wd;
  logic [WAYS*CHECK_SRAM_WIDTH-1:0]  check_rd;

  // SRAM BIST side
  logic                              engine_busy;
  logic                              engine_done;
  logic                              engine_fail;
  logic [BIST_SRAM_WIDTH-1:0]        engine_fail_sram;
  logic [BIST_ADDR_WIDTH-1:0]        engine_fail_addr;
  logic [WAYS-1:0]                   bist_tag_ce;
  logic                              bist_tag_we;
  logic [TAG_SRAM_ADDR_WIDTH-1:0]    bist_tag_addr;
  logic [TAG_SRAM_WIDTH-1:0]         bist_tag_wd;
  logic [WAYS-1:0]                   bist_data_ce;
  logic                              bist_data_we;
  logic [DATA_SRAM_ADDR_WIDTH-1:0]   bist_data_addr;
  logic [DATA_WIDTH-1:0]             bist_data_wd;
  logic [WAYS-1:0]                   bist_check_ce;
  logic                              bist_check_we;
  logic [DATA_SRAM_ADDR_WIDTH-1:0]   bist_check_addr;
  logic [CHECK_SRAM_WIDTH-1:0]       bist_check_wd;

  // Lane buffers and output queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    orris_ic_lane_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .push           (lane_req_valid[lane]),
      .push_addr      (lane_req_addr[lane*LANE_ADDR_WIDTH +: LANE_ADDR_WIDTH]),
      .push_domain    (lane_req_domain[lane*DOMAIN_WIDTH +: DOMAIN_WIDTH]),
      .answer         (answer_commit[lane]),
      .mshr_busy      (mshr_live | miss_pending),
      .next_owner     (next_owner),
      .issue          (lane_issue[lane]),
      .pop            (lane_pop[lane]),
      .rewind         (lane_rewind[lane]),
      .rewind_entry   (lane_rewind_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH]),
      .rewind_blocked (lane_rewind_blocked[lane]),
      .rewind_wait    (lane_rewind_wait[lane*LANES +: LANES]),
      .eligible       (lane_eligible[lane]),
      .owner_match    (lane_owner_match[lane]),
      .issue_entry    (lane_entry[lane*LANE_INDEX_WIDTH +: LANE_INDEX_WIDTH]),
      .issue_addr     (lane_addr[lane*LANE_ADDR_WIDTH +: LANE_ADDR_WIDTH]),
      .issue_domain   (lane_domain[lane*DOMAIN_WIDTH +: DOMAIN_WIDTH]),
      .empty          (lane_empty[lane])
    );

    orris_ic_lane_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .test_mode     (test_mode),
      .offer_lookup  (queue_offer[lane]),
      .lookup_good   (queue_good),
      .lookup_data   (response_data),
      .lookup_parity (response_parity),
      .load_fill     (answer_load[lane]),
      .commit_fill   (answer_commit[lane]),
      .fill_data     (answer_data),
      .fill_parity   (answer_parity),
      .fill_error    (answer_error),
      .take          (lane_rsp_take[lane]),
      .rsp_valid     (lane_rsp_valid[lane]),
      .rsp_data      (lane_rsp_data[lane*DATA_WIDTH +: DATA_WIDTH]),
      .rsp_parity    (lane_rsp_parity[lane*PARITY_WIDTH +: PARITY_WIDTH]),
      .rsp_error     (lane_rsp_error[lane]),
      .queued        (lane_rsp_queued[lane]),
      .empty         (queue_empty[lane])
    );
  end

  // Slot table
  orris_ic_slot_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .enable           (slots_open),
    .table_write      (table_write),
    .table_value      (table_value),
    .lane_eligible    (lane_eligible),
    .lane_owner_match (lane_owner_match),
    .fill_request     (fill_request),
    .maint_request    (maint_request),
    .grant_lane       (grant_lane),
    .grant_fill       (grant_fill),
    .grant_maint      (grant_maint),
    .rotation         (rotation),
    .next_owner       (next_owner)
  );

  // Lookup pipeline
  orris_ic_pipeline #(
    .WAYS (WAYS)
  ) u_pipeline (
    .clk                      (clk),
    .rst_n                    (rst_n_q),
    .test_mode                (test_mode),
    .grant_lane               (grant_lane),
    .grant_fill               (grant_fill),
    .grant_maint              (grant_maint),
    .lane_entry               (lane_entry),
    .lane_addr                (lane_addr),
    .lane_domain              (lane_domain),
    .lane_issue               (lane_issue),
    .lane_pop                 (lane_pop),
    .lane_rewind              (lane_rewind),
    .lane_rewind_entry        (lane_rewind_entry),
    .lane_rewind_blocked      (lane_rewind_blocked),
    .lane_rewind_wait         (lane_rewind_wait),
    .miss_pending             (miss_pending),
    .mshr_live                (mshr_live),
    .mshr_line                (mshr_line),
    .alloc_load               (alloc_load),
    .alloc_valid              (alloc_valid),
    .alloc_miss               (alloc_miss),
    .alloc_lane               (alloc_lane),
    .alloc_line               (alloc_line),
    .alloc_row                (alloc_row),
    .alloc_domain             (alloc_domain),
    .alloc_way                (alloc_way),
    .fill_kind                (fill_kind),
    .fill_lane                (fill_op_lane),
    .fill_set                 (fill_set),
    .fill_way                 (fill_way),
    .fill_tag_word            (fill_tag_word),
    .fill_row0                (fill_row0),
    .fill_row1                (fill_row1),
    .fill_retire              (fill_retire),
    .fill_retire_lane         (fill_retire_lane),
    .write_valid              (write_valid),
    .write_way                (write_way),
    .write_set                (write_set),
    .maint_write              (maint_write),
    .maint_way                (maint_way),
    .maint_set                (maint_set),
    .maint_row                (maint_row),
    .maint_tag_write          (maint_tag_write),
    .maint_data_write         (maint_data_write),
    .maint_check_write        (maint_check_write),
    .maint_tag_word           (maint_tag_word),
    .maint_data               (maint_data),
    .maint_check              (maint_check),
    .maint_tag_valid          (maint_tag_valid),
    .maint_tag_raw            (maint_tag_raw),
    .maint_tag_decoded        (maint_tag_decoded),
    .maint_tag_corrected      (maint_tag_corrected),
    .maint_tag_uncorrectable  (maint_tag_uncorrectable),
    .maint_data_valid         (maint_data_valid),
    .maint_data_raw           (maint_data_raw),
    .maint_check_raw          (maint_check_raw),
    .maint_data_corrected     (maint_data_corrected),
    .maint_data_uncorrectable (maint_data_uncorrectable),
    .queue_offer              (queue_offer),
    .queue_good               (queue_good),
    .response_data            (response_data),
    .response_parity          (response_parity),
    .ecc_corrected            (lookup_ecc_corrected),
    .ecc_uncorrectable        (lookup_ecc_uncorrectable),
    .busy                     (pipeline_busy),
    .tag_ce                   (tag_ce),
    .tag_we                   (tag_we),
    .tag_addr                 (tag_addr),
    .tag_wd                   (tag_wd),
    .tag_rd                   (tag_rd),
    .data_ce                  (data_ce),
    .data_we                  (data_we),
    .data_addr                (data_addr),
    .data_wd                  (data_wd),
    .data_rd                  (data_rd),
    .check_ce                 (check_ce),
    .check_we                 (check_we),
    .check_addr               (check_addr),
    .check_wd                 (check_wd),
    .check_rd                 (check_rd)
  );

  // MSHRs
  orris_ic_replacement #(
    .WAYS (WAYS)
  ) u_replacement (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .way_mask (way_mask),
    .domain   (alloc_domain),
    .set      (alloc_line[SET_WIDTH-1:0]),
    .advance  (alloc_load & alloc_miss),
    .victim   (victim),
    .has_way  (has_way)
  );

  orris_ic_mshr #(
    .WAYS (WAYS)
  ) u_mshr (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .alloc_load   (alloc_load),
    .alloc_valid  (alloc_valid),
    .alloc_miss   (alloc_miss),
    .alloc_lane   (alloc_lane),
    .alloc_line   (alloc_line),
    .alloc_row    (alloc_row),
    .alloc_way    (alloc_way),
    .victim       (victim),
    .has_way      (has_way),
    .answer       (mshr_answer),
    .answer_lane  (mshr_answer_lane),
    .answer_write (mshr_answer_write),
    .retire       (fill_retire),
    .retire_lane  (fill_retire_lane),
    .live         (mshr_live),
    .wait_fill    (mshr_wait_fill),
    .line         (mshr_line),
    .row          (mshr_row),
    .way          (mshr_way),
    .write_enable (mshr_write_enable),
    .all_free     (mshr_all_free),
    .miss_valid   (miss_valid),
    .miss_line    (miss_line),
    .miss_lane    (miss_lane),
    .miss_take    (miss_take)
  );

  // Fills
  orris_ic_fill_unit #(
    .WAYS (WAYS)
  ) u_fill (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .test_mode         (test_mode),
    .fill_valid        (fill_valid),
    .fill_config       (fill_config),
    .fill_lane         (fill_lane),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_parity       (fill_parity),
    .fill_error        (fill_error),
    .config_applied    (config_applied),
    .fill_free         (fill_free),
    .row0_parity_error (config_parity_error),
    .mshr_wait_fill    (mshr_wait_fill),
    .mshr_line         (mshr_line),
    .mshr_row          (mshr_row),
    .mshr_way          (mshr_way),
    .mshr_write_enable (mshr_write_enable),
    .mshr_answer       (mshr_answer),
    .mshr_answer_lane  (mshr_answer_lane),
    .mshr_answer_write (mshr_answer_write),
    .request           (fill_request),
    .kind              (fill_kind),
    .lane              (fill_op_lane),
    .set               (fill_set),
    .way               (fill_way),
    .tag_word          (fill_tag_word),
    .row0              (fill_row0),
    .row1              (fill_row1),
    .grant             (grant_fill),
    .retire            (fill_retire),
    .answer_load       (answer_load),
    .answer_commit     (answer_commit),
    .answer_data       (answer_data),
    .answer_parity     (answer_parity),
    .answer_error      (answer_error),
    .idle              (fill_idle)
  );

  // Configuration
  orris_ic_config #(
    .WAYS (WAYS)
  ) u_config (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .fill_valid           (fill_valid),
    .fill_config          (fill_config),
    .fill_code            (fill_data[CFG_CODE_WIDTH-1:0]),
    .fill_value           (fill_data[39:8]),
    .fill_error           (fill_error),
    .parity_error         (config_parity_error),
    .way_mask             (way_mask),
    .table_write          (table_write),
    .table_value          (table_value),
    .scrub_interval       (scrub_interval),
    .scrub_interval_write (scrub_interval_write),
    .inject_request       (inject_request),
    .inject_kind          (inject_request_kind),
    .inject_way           (inject_request_way),
    .inject_set           (inject_request_set),
    .inject_row           (inject_request_row),
    .inject_bit_a         (inject_request_bit_a),
    .inject_bit_b         (inject_request_bit_b),
    .inject_two           (inject_request_two),
    .applied              (config_applied)
  );

  // Scrubber and error injection
  orris_ic_scrubber #(
    .WAYS (WAYS)
  ) u_scrubber (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .interval       (scrub_interval),
    .interval_write (scrub_interval_write),
    .rotation       (rotation),
    .step           (scrub_step),
    .due            (scrub_due),
    .way            (scrub_way),
    .set            (scrub_set),
    .row            (scrub_row)
  );

  orris_ic_inject #(
    .WAYS (WAYS)
  ) u_inject (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .request       (inject_request),
    .request_kind  (inject_request_kind),
    .request_way   (inject_request_way),
    .request_set   (inject_request_set),
    .request_row   (inject_request_row),
    .request_bit_a (inject_request_bit_a),
    .request_bit_b (inject_request_bit_b),
    .request_two   (inject_request_two),
    .bist_active   (mode_active),
    .start         (inject_start),
    .finish        (inject_finish),
    .cancel        (inject_cancel),
    .abort         (march_start),
    .pending       (inject_pending),
    .kind          (inject_kind),
    .way           (inject_way),
    .set           (inject_set),
    .row           (inject_row),
    .mask          (inject_mask),
    .status        (inject_status)
  );

  orris_ic_maintenance #(
    .WAYS (WAYS)
  ) u_maintenance (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .park               (park),
    .abort              (march_start),
    .scrub_due          (scrub_due),
    .scrub_way          (scrub_way),
    .scrub_set          (scrub_set),
    .scrub_row          (scrub_row),
    .scrub_step         (scrub_step),
    .inject_pending     (inject_pending),
    .inject_kind        (inject_kind),
    .inject_way         (inject_way),
    .inject_set         (inject_set),
    .inject_row         (inject_row),
    .inject_mask        (inject_mask),
    .inject_start       (inject_start),
    .inject_finish      (inject_finish),
    .inject_cancel      (inject_cancel),
    .request            (maint_request),
    .grant              (grant_maint),
    .write              (maint_write),
    .way                (maint_way),
    .set                (maint_set),
    .row                (maint_row),
    .tag_write          (maint_tag_write),
    .data_write         (maint_data_write),
    .check_write        (maint_check_write),
    .tag_word           (maint_tag_word),
    .data               (maint_data),
    .check              (maint_check),
    .write_valid        (write_valid),
    .write_way          (write_way),
    .write_set          (write_set),
    .tag_valid          (maint_tag_valid),
    .tag_raw            (maint_tag_raw),
    .tag_decoded        (maint_tag_decoded),
    .tag_corrected      (maint_tag_corrected),
    .tag_uncorrectable  (maint_tag_uncorrectable),
    .data_valid         (maint_data_valid),
    .data_raw           (maint_data_raw),
    .check_raw          (maint_check_raw),
    .data_fixed         (response_data),
    .data_corrected     (maint_data_corrected),
    .data_uncorrectable (maint_data_uncorrectable),
    .ecc_corrected      (maint_ecc_corrected),
    .ecc_uncorrectable  (maint_ecc_uncorrectable),
    .idle               (maint_idle)
  );

  // Inputs that only the flow or the engine's own status use
  logic unused;

  assign unused = scan_en ^ (^scan_in) ^ engine_done;

  // BIST mode and reports
  assign drained = (&lane_empty) & (&queue_empty) & mshr_all_free & fill_idle & ~pipeline_busy & maint_idle;

  orris_ic_bank_mode u_mode (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .bist_start       (bist_start),
    .drained          (drained),
    .engine_busy      (engine_busy),
    .engine_fail      (engine_fail),
    .engine_fail_sram (engine_fail_sram),
    .engine_fail_addr (engine_fail_addr),
    .march_start      (march_start),
    .lane_req_ready   (ready),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_sram   (bist_fail_sram),
    .bist_fail_addr   (bist_fail_addr),
    .active           (mode_active),
    .park             (park),
    .sram_owned       (sram_owned),
    .slots_open       (slots_open)
  );

  assign lane_req_ready = {LANES{ready}};

  orris_ic_ecc_report u_ecc_report (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .mask                 (sram_owned),
    .lookup_corrected     (lookup_ecc_corrected),
    .lookup_uncorrectable (lookup_ecc_uncorrectable),
    .maint_corrected      (maint_ecc_corrected),
    .maint_uncorrectable  (maint_ecc_uncorrectable),
    .ecc_corrected        (ecc_corrected),
    .ecc_uncorrected      (ecc_uncorrected)
  );

  // SRAMs, found by the floorplan as g_way[w].u_tag.u_ram and so on
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    orris_ic_sram_tag u_tag (
      .clk         (clk),
      .bist_select (engine_busy),
      .func_ce     (tag_ce[way]),
      .func_we     (tag_we),
      .func_addr   (tag_addr),
      .func_wd     (tag_wd),
      .bist_ce     (bist_tag_ce[way]),
      .bist_we     (bist_tag_we),
      .bist_addr   (bist_tag_addr),
      .bist_wd     (bist_tag_wd),
      .rd          (tag_rd[way*TAG_SRAM_WIDTH +: TAG_SRAM_WIDTH])
    );

    orris_ic_sram_data u_data (
      .clk         (clk),
      .bist_select (engine_busy),
      .func_ce     (data_ce[way]),
      .func_we     (data_we),
      .func_addr   (data_addr),
      .func_wd     (data_wd),
      .bist_ce     (bist_data_ce[way]),
      .bist_we     (bist_data_we),
      .bist_addr   (bist_data_addr),
      .bist_wd     (bist_data_wd),
      .rd          (data_rd[way*DATA_WIDTH +: DATA_WIDTH])
    );

    orris_ic_sram_check u_check (
      .clk         (clk),
      .bist_select (engine_busy),
      .func_ce     (check_ce[way]),
      .func_we     (check_we),
      .func_addr   (check_addr),
      .func_wd     (check_wd),
      .bist_ce     (bist_check_ce[way]),
      .bist_we     (bist_check_we),
      .bist_addr   (bist_check_addr),
      .bist_wd     (bist_check_wd),
      .rd          (check_rd[way*CHECK_SRAM_WIDTH +: CHECK_SRAM_WIDTH])
    );
  end

  // BIST engine
  orris_ic_bist #(
    .WAYS (WAYS)
  ) u_bist (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_mode   (test_mode),
    .march_start (march_start),
    .busy        (engine_busy),
    .done        (engine_done),
    .fail        (engine_fail),
    .fail_sram   (engine_fail_sram),
    .fail_addr   (engine_fail_addr),
    .tag_ce      (bist_tag_ce),
    .tag_we      (bist_tag_we),
    .tag_addr    (bist_tag_addr),
    .tag_wd      (bist_tag_wd),
    .tag_rd      (tag_rd),
    .data_ce     (bist_data_ce),
    .data_we     (bist_data_we),
    .data_addr   (bist_data_addr),
    .data_wd     (bist_data_wd),
    .data_rd     (data_rd),
    .check_ce    (bist_check_ce),
    .check_we    (bist_check_we),
    .check_addr  (bist_check_addr),
    .check_wd    (bist_check_wd),
    .check_rd    (check_rd)
  );

endmodule
