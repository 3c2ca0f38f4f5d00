// One request lane of a bank. It keeps requests in arrival order until they are
// answered, with an issue pointer that rewinds when the pipeline cancels a lookup,
// and it stays blocked while its oldest request is a miss. Eligibility and the
// owner match for the coming slot are registered a cycle ahead in two versions,
// without and with the request arriving in that cycle, and the registered arrival
// picks one in cycle 3, since the lane port leaves little of its cycle. The next
// state is likewise formed with and without the issue grant, which settles late,
// and the grant only picks one.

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
  lane_state_t                 next_issued;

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

  // Next state without this cycle's arrival and issue, and then with the issue. A
  // cycle can bring a new request, an answer, an issue and a rewind, and the rewind
  // position is taken after this cycle's pop.
  always_comb begin
    logic popped;
    popped = pop | answer;
    next = state;
    if (popped) begin
      next.head = advance(state.head);
    end
    next.count = state.count - LANE_COUNT_WIDTH'(popped);
    next.issued = state.issued - LANE_COUNT_WIDTH'(popped);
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

  always_comb begin
    next_issued = next;
    if (!rewind) begin
      next_issued.issued = next.issued + 1'b1;
    end
  end

  function automatic lane_state_t arrive(input lane_state_t current);
    lane_state_t grown;
    grown = current;
    grown.count = current.count + 1'b1;
    return grown;
  endfunction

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

  // Domain of each entry against the coming slot's owner, as stored and with this
  // cycle's arrival
  logic [DEPTH-1:0] stored_match;
  logic [DEPTH-1:0] arriving_match;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_match[entry] = entry_domain[entry] == next_owner;
      if (tail == LANE_INDEX_WIDTH'(entry)) begin
        arriving_match[entry] = push_domain == next_owner;
      end else begin
        arriving_match[entry] = stored_match[entry];
      end
    end
  end

  // Slot view for the coming cycle, without and with the arrival
  logic arrived;
  logic eligible_stay;
  logic eligible_arrive;
  logic match_stay;
  logic match_arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      state <= '0;
      arrived <= 1'b0;
      eligible_stay <= 1'b0;
      eligible_arrive <= 1'b0;
      match_stay <= 1'b0;
      match_arrive <= 1'b0;
      issue_entry <= '0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (issue) begin
        state <= push ? arrive(next_issued) : next_issued;
        eligible_stay <= ready_to_issue(next_issued, mshr_busy);
        eligible_arrive <= ready_to_issue(arrive(next_issued), mshr_busy);
        match_stay <= stored_match[position(next_issued)];
        match_arrive <= arriving_match[position(next_issued)];
        issue_entry <= position(next_issued);
      end else begin
        state <= push ? arrive(next) : next;
        eligible_stay <= ready_to_issue(next, mshr_busy);
        eligible_arrive <= ready_to_issue(arrive(next), mshr_busy);
        match_stay <= stored_match[position(next)];
        match_arrive <= arriving_match[position(next)];
        issue_entry <= position(next);
      end
      arrived <= push;
    end
  end

  assign eligible = arrived ? eligible_arrive : eligible_stay;
  assign owner_match = arrived ? match_arrive : match_stay;

endmodule
