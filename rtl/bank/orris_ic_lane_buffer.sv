// One request lane of a bank. It keeps requests in arrival order until they are
// answered, with an issue pointer that rewinds when the pipeline cancels a lookup,
// and it stays blocked while its oldest request is a miss. Eligibility and the
// owner match for the coming slot are registered a cycle ahead, so that cycle 3
// starts from flops.

module orris_ic_lane_buffer
  import orris_ic_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        push,
  input  logic [LANE_ADDR_WIDTH-1:0]  push_addr,
  input  logic [DOMAIN_WIDTH-1:0]     push_domain,
  input  logic                        answer,
  input  logic [LANES-1:0]            mshr_busy,
  input  logic [DOMAIN_WIDTH-1:0]     next_owner,

  input  logic                        issue,
  input  logic                        pop,
  input  logic                        rewind,
  input  logic [LANE_INDEX_WIDTH-1:0] rewind_entry,
  input  logic                        rewind_blocked,
  input  logic [LANES-1:0]            rewind_wait,

  output logic                        eligible,
  output logic                        owner_match,
  output logic [LANE_INDEX_WIDTH-1:0] issue_entry,
  output logic [LANE_ADDR_WIDTH-1:0]  issue_addr,
  output logic [DOMAIN_WIDTH-1:0]     issue_domain,
  output logic                        empty
);

  localparam int DEPTH = LANE_CREDITS;

  typedef struct packed {
    logic [LANE_INDEX_WIDTH-1:0] head;
    logic [LANE_COUNT_WIDTH-1:0] count;
    logic [LANE_COUNT_WIDTH-1:0] issued;
    logic                        blocked;
    logic [LANES-1:0]            wait_mask;
  } lane_state_t;

  logic [LANE_ADDR_WIDTH-1:0]  entry_addr [DEPTH];
  logic [DOMAIN_WIDTH-1:0]     entry_domain [DEPTH];
  logic [LANE_INDEX_WIDTH-1:0] tail;
  lane_state_t                 state;
  lane_state_t                 next;

  function automatic logic [LANE_INDEX_WIDTH-1:0] advance(input logic [LANE_INDEX_WIDTH-1:0] index);
    if (32'(index) == DEPTH - 1) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // Distance from the head, modulo the depth
  function automatic logic [LANE_COUNT_WIDTH-1:0] offset(input logic [LANE_INDEX_WIDTH-1:0] entry,
                                                         input logic [LANE_INDEX_WIDTH-1:0] head);
    if (entry >= head) begin
      return LANE_COUNT_WIDTH'(entry - head);
    end
    return LANE_COUNT_WIDTH'(32'(entry) + DEPTH - 32'(head));
  endfunction

  // Next state. A cycle can bring a new request, an answer, an issue and a rewind,
  // and the rewind position is taken after this cycle's pop.
  always_comb begin
    logic popped;
    popped = pop | answer;
    next = state;
    if (popped) begin
      next.head = advance(state.head);
    end
    next.count = state.count + LANE_COUNT_WIDTH'(push) - LANE_COUNT_WIDTH'(popped);
    next.issued = state.issued + LANE_COUNT_WIDTH'(issue) - LANE_COUNT_WIDTH'(popped);
    next.wait_mask = state.wait_mask & mshr_busy;
    if (answer) begin
      next.blocked = 1'b0;
    end
    if (rewind) begin
      next.issued = offset(rewind_entry, next.head) + LANE_COUNT_WIDTH'(rewind_blocked);
      next.blocked = rewind_blocked;
      next.wait_mask = rewind_wait;
    end
  end

  function automatic logic [LANE_INDEX_WIDTH-1:0] position(input lane_state_t current);
    logic [LANE_COUNT_WIDTH:0] sum;
    sum = (LANE_COUNT_WIDTH+1)'(current.head) + (LANE_COUNT_WIDTH+1)'(current.issued);
    if (sum >= (LANE_COUNT_WIDTH+1)'(DEPTH)) begin
      sum = sum - (LANE_COUNT_WIDTH+1)'(DEPTH);
    end
    return LANE_INDEX_WIDTH'(sum);
  endfunction

  function automatic logic ready_to_issue(input lane_state_t current,
                                          input logic [LANES-1:0] busy);
    return (current.issued < current.count) & ~current.blocked & ~(|(current.wait_mask & busy));
  endfunction

  assign issue_addr = entry_addr[issue_entry];
  assign issue_domain = entry_domain[issue_entry];
  assign empty = state.count == '0;

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[tail] <= push_addr;
      entry_domain[tail] <= push_domain;
    end
  end

  // Domain of each entry after this cycle's arrival, against the coming slot's owner
  logic [DEPTH-1:0] entry_match;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && tail == LANE_INDEX_WIDTH'(entry)) begin
        entry_match[entry] = push_domain == next_owner;
      end else begin
        entry_match[entry] = entry_domain[entry] == next_owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      state <= '0;
      eligible <= 1'b0;
      owner_match <= 1'b0;
      issue_entry <= '0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      state <= next;
      eligible <= ready_to_issue(next, mshr_busy);
      owner_match <= entry_match[position(next)];
      issue_entry <= position(next);
    end
  end

endmodule
