// Miss status registers, one per lane, and the miss request register.
// An MSHR is taken at cycle 7 by a miss or an uncorrectable hit of its lane. It
// stays live until its fill is answered without a write, or until the fill's final
// tag write has passed cycle 5, so that no lookup can miss on a line in between.

module orris_ic_mshr
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        alloc_load,
  input  logic                        alloc_valid,
  input  logic                        alloc_miss,
  input  logic [LANE_WIDTH-1:0]       alloc_lane,
  input  logic [LINE_WIDTH-1:0]       alloc_line,
  input  logic                        alloc_row,
  input  logic [WAYS-1:0]             alloc_way,
  input  logic [WAYS-1:0]             victim,
  input  logic                        has_way,

  input  logic                        answer,
  input  logic [LANE_WIDTH-1:0]       answer_lane,
  input  logic                        answer_write,
  input  logic                        retire,
  input  logic [LANE_WIDTH-1:0]       retire_lane,

  output logic [LANES-1:0]            live,
  output logic [LANES-1:0]            wait_fill,
  output logic [LANES*LINE_WIDTH-1:0] line,
  output logic [LANES-1:0]            row,
  output logic [LANES*WAYS-1:0]       way,
  output logic [LANES-1:0]            write_enable,
  output logic                        all_free,

  output logic                        miss_valid,
  output logic [LINE_WIDTH-1:0]       miss_line,
  output logic [LANE_WIDTH-1:0]       miss_lane,
  input  logic                        miss_take
);

  logic [1:0]       state [LANES];
  logic [LANES-1:0] wait_miss;
  logic [LANES-1:0] next_request;
  logic             present;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      live[lane] = state[lane] != MSHR_FREE;
      wait_miss[lane] = state[lane] == MSHR_WAIT_MISS;
      wait_fill[lane] = state[lane] == MSHR_WAIT_FILL;
    end
  end

  assign all_free = ~(|live);

  // Fields. A miss takes the round-robin victim, a conversion refills its own way.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (alloc_load && alloc_lane == LANE_WIDTH'(lane) && state[lane] == MSHR_FREE) begin
        line[lane*LINE_WIDTH +: LINE_WIDTH] <= alloc_line;
        row[lane] <= alloc_row;
        way[lane*WAYS +: WAYS] <= alloc_miss ? victim : alloc_way;
        write_enable[lane] <= alloc_miss ? has_way : 1'b1;
      end
    end
  end

  // Lowest lane with a miss not yet presented
  always_comb begin
    logic [LANES-1:0] candidates;
    candidates = wait_miss;
    if (miss_valid) begin
      candidates[miss_lane] = 1'b0;
    end
    next_request = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (candidates[lane]) begin
        next_request = '0;
        next_request[lane] = 1'b1;
      end
    end
  end

  assign present = ~miss_valid | miss_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_line <= '0;
      miss_lane <= '0;
    end else if (present) begin
      miss_valid <= |next_request;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next_request[lane]) begin
          miss_line <= line[lane*LINE_WIDTH +: LINE_WIDTH];
          miss_lane <= LANE_WIDTH'(lane);
        end
      end
    end
  end

  // States
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        state[lane] <= MSHR_FREE;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (state[lane])
          MSHR_FREE: begin
            if (alloc_valid && alloc_lane == LANE_WIDTH'(lane)) begin
              state[lane] <= MSHR_WAIT_MISS;
            end
          end
          MSHR_WAIT_MISS: begin
            if (miss_take && miss_valid && miss_lane == LANE_WIDTH'(lane)) begin
              state[lane] <= MSHR_WAIT_FILL;
            end
          end
          MSHR_WAIT_FILL: begin
            if (answer && answer_lane == LANE_WIDTH'(lane)) begin
              state[lane] <= answer_write ? MSHR_WRITING : MSHR_FREE;
            end
          end
          default: begin
            if (retire && retire_lane == LANE_WIDTH'(lane)) begin
              state[lane] <= MSHR_FREE;
            end
          end
        endcase
      end
    end
  end

endmodule
