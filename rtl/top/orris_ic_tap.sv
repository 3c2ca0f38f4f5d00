// IEEE 1149.1 TAP with IDCODE, BYPASS, BIST_START and BIST_STATUS.
// There is no boundary-scan register, so every other instruction is BYPASS.
// BIST_START raises the request level at Update-IR, and BIST_STATUS toggles
// the status request there. Every register is reset asynchronously by trst_n,
// as the standard requires, and tdo is launched on the falling edge of tck.

module orris_ic_tap
  import orris_ic_pkg::*;
(
  input  logic                         tck,
  input  logic                         trst_n,
  input  logic                         tms,
  input  logic                         tdi,
  output logic                         tdo,
  output logic                         bist_request,
  output logic                         status_request,
  input  logic                         bist_ack,
  input  logic                         status_ack,
  input  logic [BIST_STATUS_WIDTH-1:1] status_snapshot
);

  // State codes of the standard
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [IR_WIDTH-1:0] IR_CAPTURE = 4'b0001;

  logic [3:0]                   state;
  logic [3:0]                   state_next;
  logic [IR_WIDTH-1:0]          ir_shift;
  logic [IR_WIDTH-1:0]          instruction;
  logic [BIST_STATUS_WIDTH-1:0] dr_shift;
  logic [BIST_STATUS_WIDTH-1:0] dr_capture;
  logic [BIST_STATUS_WIDTH-1:0] dr_shifted;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[IR_WIDTH-1:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Data registers share one shift register. Its length follows the
  // instruction, so tdi enters at bit 31 for IDCODE, at the top bit for
  // BIST_STATUS and at bit 0 for BYPASS and BIST_START.
  always_comb begin
    case (instruction)
      IR_IDCODE:      dr_capture = BIST_STATUS_WIDTH'(IDCODE_VALUE);
      IR_BIST_STATUS: dr_capture = (status_ack == status_request) ? {status_snapshot, 1'b1} : '0;
      default:        dr_capture = '0;
    endcase
  end

  assign dr_shifted[BIST_STATUS_WIDTH-1] = tdi;
  assign dr_shifted[BIST_STATUS_WIDTH-2:32] = dr_shift[BIST_STATUS_WIDTH-1:33];
  assign dr_shifted[31] = (instruction == IR_IDCODE) ? tdi : dr_shift[32];
  assign dr_shifted[30:1] = dr_shift[31:2];
  assign dr_shifted[0] = ((instruction == IR_IDCODE) | (instruction == IR_BIST_STATUS)) ? dr_shift[1] : tdi;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // BIST requests. A start is taken only while the previous one has been
  // acknowledged and released, and the request level drops once the clk
  // side has seen it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (bist_ack | (state == TEST_LOGIC_RESET)) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_IR) & (ir_shift == IR_BIST_START)) begin
      bist_request <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_request <= 1'b0;
    end else if ((state == UPDATE_IR) & (ir_shift == IR_BIST_STATUS)) begin
      status_request <= ~status_request;
    end
  end

endmodule
