// Fill unit with one two-beat buffer. Once both beats are in, their byte parity is
// checked and the requested row answers the lane straight from the buffer, with
// the error flag set if the L2 or the parity said so. A clean fill of a domain that
// may allocate is then written in three slot operations (victim tag invalid with
// row 0, row 1, tag valid), and a fill for a lane without a waiting MSHR is dropped.
// A configuration packet is taken into row 0 too, which is free then because the
// packet needs the fill credit, and row 0's parity check tells the configuration
// registers in the next cycle whether the packet is whole.

module orris_ic_fill_unit
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        fill_valid,
  input  logic                        fill_config,
  input  logic [LANE_WIDTH-1:0]       fill_lane,
  input  logic                        fill_beat,
  input  logic [DATA_WIDTH-1:0]       fill_data,
  input  logic [PARITY_WIDTH-1:0]     fill_parity,
  input  logic                        fill_error,
  input  logic                        config_applied,
  output logic                        fill_free,
  output logic                        row0_parity_error,

  input  logic [LANES-1:0]            mshr_wait_fill,
  input  logic [LANES*LINE_WIDTH-1:0] mshr_line,
  input  logic [LANES-1:0]            mshr_row,
  input  logic [LANES*WAYS-1:0]       mshr_way,
  input  logic [LANES-1:0]            mshr_write_enable,
  output logic                        mshr_answer,
  output logic [LANE_WIDTH-1:0]       mshr_answer_lane,
  output logic                        mshr_answer_write,

  // Slot operations
  output logic                        request,
  output logic [OP_KIND_WIDTH-1:0]    kind,
  output logic [LANE_WIDTH-1:0]       lane,
  output logic [SET_WIDTH-1:0]        set,
  output logic [WAYS-1:0]             way,
  output logic [TAG_SRAM_WIDTH-1:0]   tag_word,
  output logic [DATA_WIDTH-1:0]       row0,
  output logic [DATA_WIDTH-1:0]       row1,
  input  logic                        grant,
  input  logic                        retire,

  // Answer into the lane queue
  output logic [LANES-1:0]            answer_load,
  output logic [LANES-1:0]            answer_commit,
  output logic [DATA_WIDTH-1:0]       answer_data,
  output logic [PARITY_WIDTH-1:0]     answer_parity,
  output logic                        answer_error,

  output logic                        idle
);

  typedef enum logic [1:0] {
    COLLECT,
    ANSWER,
    WRITE,
    RETIRE
  } phase_t;

  phase_t                      phase;
  logic [1:0]                  have;
  logic [1:0]                  beat_error;
  logic [PARITY_WIDTH-1:0]     row_parity [2];
  logic [DATA_WIDTH-1:0]       row_data [2];
  logic [1:0]                  operation;

  logic                        checking;
  logic                        matched;
  logic                        bad;
  logic                        requested_row;
  logic [PARITY_WIDTH-1:0]     computed_parity [2];
  logic [TAG_CHECK_WIDTH-1:0]  tag_check;
  logic [LINE_WIDTH-1:0]       line;

  logic                        matched_q;
  logic                        write_q;
  logic                        row_q;
  logic                        release_buffer;

  // Beat capture
  for (genvar beat = 0; beat < 2; beat++) begin : g_row
    logic                    row_clk;
    logic [DATA_WIDTH-1:0]   stored_data;
    logic [PARITY_WIDTH-1:0] stored_parity;

    orris_ic_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & (fill_config ? (beat == 0) : (fill_beat == 1'(beat)))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored_data <= fill_data;
      stored_parity <= fill_parity;
    end

    always_comb begin
      for (int index = 0; index < PARITY_WIDTH; index++) begin
        computed_parity[beat][index] = ^stored_data[8*index +: 8];
      end
    end

    assign row_data[beat] = stored_data;
    assign row_parity[beat] = stored_parity;
  end

  assign row0 = row_data[0];
  assign row1 = row_data[1];

  // Check, in the first cycle with both beats
  assign checking = (phase == COLLECT) & have[0] & have[1];
  assign matched = mshr_wait_fill[lane];
  assign line = mshr_line[lane*LINE_WIDTH +: LINE_WIDTH];
  assign requested_row = mshr_row[lane];
  assign row0_parity_error = computed_parity[0] != row_parity[0];
  assign bad = (|beat_error) | row0_parity_error | (computed_parity[1] != row_parity[1]);

  orris_ic_ecc_tag_encode u_tag_encode (
    .data  ({1'b1, line[LINE_WIDTH-1 -: TAG_WIDTH]}),
    .check (tag_check)
  );

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      answer_load[index] = checking & matched & (lane == LANE_WIDTH'(index));
      answer_commit[index] = (phase == ANSWER) & matched_q & (lane == LANE_WIDTH'(index));
    end
  end

  assign mshr_answer = (phase == ANSWER) & matched_q;
  assign mshr_answer_lane = lane;
  assign mshr_answer_write = write_q;
  assign answer_data = row_data[row_q];

  always_ff @(posedge clk) begin
    if (checking) begin
      matched_q <= matched;
      write_q <= matched & ~bad & mshr_write_enable[lane];
      row_q <= requested_row;
      answer_parity <= computed_parity[requested_row];
      answer_error <= bad;
      set <= line[SET_WIDTH-1:0];
      way <= mshr_way[lane*WAYS +: WAYS];
      tag_word <= {{(TAG_SRAM_WIDTH-TAG_CODE_WIDTH){1'b0}}, tag_check, 1'b1, line[LINE_WIDTH-1 -: TAG_WIDTH]};
    end
  end

  // Write operations
  assign request = phase == WRITE;

  always_comb begin
    case (operation)
      2'd0: kind = OP_FILL_INVALIDATE;
      2'd1: kind = OP_FILL_ROW;
      default: kind = OP_FILL_VALIDATE;
    endcase
  end

  assign release_buffer = ((phase == ANSWER) & ~write_q) | ((phase == RETIRE) & retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= COLLECT;
      have <= 2'b00;
      beat_error <= 2'b00;
      lane <= '0;
      operation <= 2'd0;
      fill_free <= 1'b0;
    end else begin
      if (fill_valid && !fill_config) begin
        have[fill_beat] <= 1'b1;
        beat_error[fill_beat] <= fill_error;
        lane <= fill_lane;
      end
      case (phase)
        COLLECT: begin
          if (checking) begin
            phase <= ANSWER;
          end
        end
        ANSWER: begin
          if (write_q) begin
            phase <= WRITE;
          end else begin
            phase <= COLLECT;
          end
          operation <= 2'd0;
        end
        WRITE: begin
          if (grant) begin
            operation <= operation + 2'd1;
            if (operation == 2'd2) begin
              phase <= RETIRE;
            end
          end
        end
        default: begin
          if (retire) begin
            phase <= COLLECT;
          end
        end
      endcase
      if (release_buffer) begin
        have <= 2'b00;
      end
      fill_free <= release_buffer | config_applied;
    end
  end

  assign idle = (phase == COLLECT) & (have == 2'b00);

endmodule
