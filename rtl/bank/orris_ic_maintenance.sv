// Scrubber and injection slot engine. In slot 0 it reads one way, set and row,
// judges the words a cycle after the data read, and writes back in the next slot 0.
// Any fill write to the same way and set in between cancels the write-back, because
// the word it holds may be stale by then. Injection goes ahead of the scrubber.

module orris_ic_maintenance
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        park,
  input  logic                        abort,

  input  logic                        scrub_due,
  input  logic [WAYS-1:0]             scrub_way,
  input  logic [SET_WIDTH-1:0]        scrub_set,
  input  logic                        scrub_row,
  output logic                        scrub_step,

  input  logic                        inject_pending,
  input  logic [1:0]                  inject_kind,
  input  logic [WAYS-1:0]             inject_way,
  input  logic [SET_WIDTH-1:0]        inject_set,
  input  logic                        inject_row,
  input  logic [DATA_WIDTH-1:0]       inject_mask,
  output logic                        inject_start,
  output logic                        inject_finish,
  output logic                        inject_cancel,

  output logic                        request,
  input  logic                        grant,
  output logic                        write,
  output logic [WAYS-1:0]             way,
  output logic [SET_WIDTH-1:0]        set,
  output logic                        row,
  output logic                        tag_write,
  output logic                        data_write,
  output logic                        check_write,
  output logic [TAG_SRAM_WIDTH-1:0]   tag_word,
  output logic [DATA_WIDTH-1:0]       data,
  output logic [CHECK_SRAM_WIDTH-1:0] check,

  input  logic                        write_valid,
  input  logic [WAYS-1:0]             write_way,
  input  logic [SET_WIDTH-1:0]        write_set,

  input  logic                        tag_valid,
  input  logic [TAG_CODE_WIDTH-1:0]   tag_raw,
  input  logic [TAG_DATA_WIDTH-1:0]   tag_decoded,
  input  logic                        tag_corrected,
  input  logic                        tag_uncorrectable,
  input  logic                        data_valid,
  input  logic [DATA_WIDTH-1:0]       data_raw,
  input  logic [CHECK_SRAM_WIDTH-1:0] check_raw,
  input  logic [DATA_WIDTH-1:0]       data_fixed,  // corrected word, one cycle after data_valid
  input  logic                        data_corrected,
  input  logic                        data_uncorrectable,

  output logic                        ecc_corrected,
  output logic                        ecc_uncorrectable,
  output logic                        idle
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE_BACK
  } state_t;

  state_t                     state;
  logic                       injecting;
  logic [1:0]                 kind;
  logic [WAYS-1:0]            target_way;
  logic [SET_WIDTH-1:0]       target_set;
  logic                       target_row;
  logic                       cancelled;
  logic                       collision;
  logic                       line_valid;
  logic                       tag_fix;
  logic                       tag_bad;
  logic                       tag_invalid;
  logic [TAG_CODE_WIDTH-1:0]  tag_candidate;

  logic [TAG_CHECK_WIDTH-1:0] fixed_check;
  logic [TAG_CHECK_WIDTH-1:0] invalid_check;
  logic                       start_read;
  logic                       decide;
  logic                       scrub_tag_write;
  logic                       scrub_tag_invalid;
  logic                       scrub_row_write;
  logic                       judge;
  logic                       row_corrected;
  logic                       row_uncorrectable;

  orris_ic_ecc_tag_encode u_fixed_encode (
    .data  (tag_candidate[TAG_DATA_WIDTH-1:0]),
    .check (fixed_check)
  );

  orris_ic_ecc_tag_encode u_invalid_encode (
    .data  ('0),
    .check (invalid_check)
  );

  // Slot 0 request and the operation it gets
  assign request = ~park & ((state == WRITE_BACK) | ((state == IDLE) & (inject_pending | scrub_due)));
  assign write = state == WRITE_BACK;
  assign start_read = grant & (state == IDLE);

  always_comb begin
    if (state != IDLE) begin
      way = target_way;
      set = target_set;
      row = target_row;
    end else if (inject_pending) begin
      way = inject_way;
      set = inject_set;
      row = inject_row;
    end else begin
      way = scrub_way;
      set = scrub_set;
      row = scrub_row;
    end
  end

  assign scrub_step = start_read & ~inject_pending;
  assign inject_start = start_read & inject_pending;

  // Fill writes to the target between read and write-back
  assign collision = (state != IDLE) & write_valid & (|(write_way & target_way)) & (write_set == target_set);

  // Write-back choice, from the flags of the data read registered once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      judge <= 1'b0;
    end else begin
      judge <= (state == READ) & data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      row_corrected <= data_corrected;
      row_uncorrectable <= data_uncorrectable;
    end
  end

  assign decide = (state == READ) & judge;
  assign scrub_tag_write = tag_fix | tag_bad | (line_valid & row_uncorrectable);
  assign scrub_tag_invalid = tag_bad | (line_valid & row_uncorrectable);
  assign scrub_row_write = line_valid & row_corrected & ~row_uncorrectable;

  always_ff @(posedge clk) begin
    if (start_read) begin
      injecting <= inject_pending;
      kind <= inject_kind;
      target_way <= way;
      target_set <= set;
      target_row <= row;
    end
    // A corrected tag gets its check bits at the decision, from the registered
    // word, to keep the encoder off the decode path.
    if ((state == READ) && tag_valid) begin
      line_valid <= tag_decoded[TAG_WIDTH] & ~tag_uncorrectable;
      tag_fix <= tag_corrected;
      tag_bad <= tag_uncorrectable;
      tag_candidate <= injecting ? (tag_raw ^ inject_mask[TAG_CODE_WIDTH-1:0]) : {tag_raw[TAG_CODE_WIDTH-1:TAG_DATA_WIDTH], tag_decoded};
    end
    if ((state == READ) && data_valid && injecting) begin
      data <= data_raw ^ inject_mask;
      check <= check_raw ^ inject_mask[CHECK_SRAM_WIDTH-1:0];
    end
    if (decide) begin
      if (injecting) begin
        tag_write <= kind == INJECT_KIND_TAG;
        tag_invalid <= 1'b0;
        data_write <= kind == INJECT_KIND_DATA;
        check_write <= kind == INJECT_KIND_CHECK;
      end else begin
        data <= data_fixed;
        tag_candidate[TAG_CODE_WIDTH-1:TAG_DATA_WIDTH] <= fixed_check;
        tag_write <= scrub_tag_write;
        tag_invalid <= scrub_tag_invalid;
        data_write <= scrub_row_write;
        check_write <= scrub_row_write;
      end
    end
  end

  assign tag_word[TAG_SRAM_WIDTH-1:TAG_CODE_WIDTH] = '0;
  assign tag_word[TAG_CODE_WIDTH-1:0] = tag_invalid ? {invalid_check, {TAG_DATA_WIDTH{1'b0}}} : tag_candidate;

  // Engine state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cancelled <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      cancelled <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          cancelled <= 1'b0;
          if (start_read) begin
            state <= READ;
          end
        end
        READ: begin
          if (collision) begin
            cancelled <= 1'b1;
          end
          if (decide) begin
            if (cancelled || collision) begin
              state <= IDLE;
            end else if (injecting || scrub_tag_write || scrub_row_write) begin
              state <= WRITE_BACK;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (collision || grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign inject_finish = (state == WRITE_BACK) & grant & injecting;
  assign inject_cancel = injecting & (((state == WRITE_BACK) & collision) | (decide & (cancelled | collision)));

  // Scrubber ECC reports, where invalid lines' data are not judged
  assign ecc_corrected = ~injecting & (((state == READ) & tag_valid & tag_corrected)
                                       | (decide & line_valid & row_corrected));
  assign ecc_uncorrectable = ~injecting & (((state == READ) & tag_valid & tag_uncorrectable)
                                           | (decide & line_valid & row_uncorrectable));

  assign idle = state != READ;

endmodule
