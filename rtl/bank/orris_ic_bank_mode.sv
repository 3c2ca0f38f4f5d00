// Bank mode, which is functional operation, BIST drain or BIST run. A start closes
// the lanes and waits until every accepted request is answered and every MSHR, the
// fill buffer and the pipeline are empty. Only then are the SRAMs handed to the
// BIST engine, whose run ends with the tag sweep. The same sweep after reset holds
// the lanes shut.

module orris_ic_bank_mode
  import orris_ic_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_start,
  input  logic                       drained,

  input  logic                       engine_busy,
  input  logic                       engine_fail,
  input  logic [BIST_SRAM_WIDTH-1:0] engine_fail_sram,
  input  logic [BIST_ADDR_WIDTH-1:0] engine_fail_addr,
  output logic                       march_start,

  output logic                       lane_req_ready,
  output logic                       bist_busy,
  output logic                       bist_done,
  output logic                       bist_fail,
  output logic [BIST_SRAM_WIDTH-1:0] bist_fail_sram,
  output logic [BIST_ADDR_WIDTH-1:0] bist_fail_addr,
  output logic                       active,
  output logic                       park,
  output logic                       sram_owned,
  output logic                       slots_open
);

  typedef enum logic [1:0] {
    NORMAL,
    DRAIN,
    RUN
  } mode_t;

  // Requests that the top sent before it saw ready fall arrive within this many cycles
  localparam int QUIET_CYCLES = 4;

  mode_t      mode;
  mode_t      mode_next;
  logic [2:0] quiet;
  logic       engine_seen;
  logic       drain_done;
  logic       run_done;

  assign drain_done = (mode == DRAIN) & (32'(quiet) >= QUIET_CYCLES) & drained & ~engine_busy;
  assign run_done = (mode == RUN) & engine_seen & ~engine_busy;

  always_comb begin
    mode_next = mode;
    case (mode)
      NORMAL: begin
        if (bist_start) begin
          mode_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          mode_next = RUN;
        end
      end
      default: begin
        if (run_done) begin
          mode_next = NORMAL;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= NORMAL;
      quiet <= '0;
      engine_seen <= 1'b0;
      march_start <= 1'b0;
      lane_req_ready <= 1'b0;
      bist_busy <= 1'b0;
      slots_open <= 1'b0;
    end else begin
      mode <= mode_next;
      if (mode != DRAIN) begin
        quiet <= '0;
      end else if (32'(quiet) < QUIET_CYCLES) begin
        quiet <= quiet + 1'b1;
      end
      if (mode != RUN) begin
        engine_seen <= 1'b0;
      end else if (engine_busy) begin
        engine_seen <= 1'b1;
      end
      march_start <= drain_done;
      lane_req_ready <= (mode_next == NORMAL) & ~engine_busy;
      bist_busy <= mode_next != NORMAL;
      // Grants stop as the run begins, before the engine takes the SRAMs, and
      // resume a cycle after it hands them back. The flop keeps the mode off the
      // cycle-3 path.
      slots_open <= (mode_next != RUN) & ~engine_busy;
    end
  end

  // Results, cleared by the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_sram <= '0;
      bist_fail_addr <= '0;
    end else if ((mode == NORMAL) && bist_start) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_sram <= '0;
      bist_fail_addr <= '0;
    end else if (run_done) begin
      bist_done <= 1'b1;
      bist_fail <= engine_fail;
      bist_fail_sram <= engine_fail_sram;
      bist_fail_addr <= engine_fail_addr;
    end
  end

  assign active = mode != NORMAL;
  assign park = (mode != NORMAL) | engine_busy;
  assign sram_owned = (mode == RUN) | engine_busy;

endmodule
