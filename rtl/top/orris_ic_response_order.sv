// Response order of one pair: lane credits, order FIFO, queued counts and takes.
// Each issued request spends a credit of its (pair, bank) lane and, one cycle
// later from a pending register, pushes its bank number into the order FIFO.
// The registered one-hot FIFO head names the one bank that may answer next, and
// that bank gets a take as soon as its lane output queue holds a response,
// counted earlier or pulsed in this cycle. The take pops the FIFO and returns
// the credit.

module orris_ic_response_order
  import orris_ic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue,
  input  logic [BANKS-1:0]      issue_select,
  input  logic [BANKS-1:0]      rsp_queued,
  output logic [BANKS-1:0]      credit_available,
  output logic                  order_room,
  output logic [BANKS-1:0]      take
);

  localparam int COUNT_WIDTH = $clog2(LANE_CREDITS + 1);
  localparam int POINTER_WIDTH = $clog2(ORDER_FIFO_DEPTH);
  localparam logic [POINTER_WIDTH:0] FULL = (POINTER_WIDTH + 1)'(ORDER_FIFO_DEPTH);

  logic [BANKS-1:0][COUNT_WIDTH-1:0]            credit;
  logic [BANKS-1:0][COUNT_WIDTH-1:0]            credit_next;
  logic [BANKS-1:0][COUNT_WIDTH-1:0]            queued;
  logic [BANKS-1:0]                            queued_any;
  logic [ORDER_FIFO_DEPTH-1:0][BANK_WIDTH-1:0] order;
  logic [POINTER_WIDTH-1:0]                    write_pointer;
  logic [POINTER_WIDTH-1:0]                    second_pointer;
  logic [POINTER_WIDTH:0]                      order_count;
  logic [POINTER_WIDTH:0]                      count_next;
  logic                                        full_next;
  logic                                        nearly_full_next;
  logic                                        pending;
  logic [BANKS-1:0]                            pending_select;
  logic [BANK_WIDTH-1:0]                       pending_bank;
  logic [BANKS-1:0]                            head;
  logic [BANKS-1:0]                            head_held;
  logic [BANKS-1:0]                            head_popped;
  logic [BANK_WIDTH-1:0]                       second;
  logic [BANKS-1:0]                            spend;
  logic [BANKS-1:0]                            take_next;
  logic                                        pop;

  // Take select
  // Only the queued pulses come from the banks in this cycle, so the select
  // is one AND-OR per bank and the pop one wide OR.
  assign take_next = head & (queued_any | rsp_queued);
  assign pop = |take_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= '0;
    end else begin
      take <= take_next;
    end
  end

  // Pending issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    pending_select <= issue_select;
  end

  always_comb begin
    pending_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pending_bank = pending_bank | (BANK_WIDTH'(bank) & {BANK_WIDTH{pending_select[bank]}});
    end
  end

  // Credits and queued responses
  // The credit register takes the issue a cycle late from the pending
  // register. The registered credit_available already counts that issue, so
  // the request port sees a flag and no arithmetic.
  assign spend = pending_select & {BANKS{pending}};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_next[bank] = credit[bank] - COUNT_WIDTH'(spend[bank]) + COUNT_WIDTH'(take_next[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {BANKS{COUNT_WIDTH'(LANE_CREDITS)}};
      credit_available <= '1;
      queued <= '0;
      queued_any <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= credit_next[bank];
        credit_available[bank] <= (credit_next[bank] > COUNT_WIDTH'(1)) |
                                  ((credit_next[bank] == COUNT_WIDTH'(1)) & ~(issue & issue_select[bank]));
        queued[bank] <= queued[bank] + COUNT_WIDTH'(rsp_queued[bank]) - COUNT_WIDTH'(take_next[bank]);
        queued_any[bank] <= (queued[bank] + COUNT_WIDTH'(rsp_queued[bank]) - COUNT_WIDTH'(take_next[bank])) != '0;
      end
    end
  end

  // Order FIFO storage
  always_ff @(posedge clk) begin
    if (pending) begin
      order[write_pointer] <= pending_bank;
    end
  end

  // Pointers and count
  // The pop is the late signal, so it only selects between values that are
  // ready before it arrives, and the room flag is decoded from the count
  // rather than from the sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      second_pointer <= POINTER_WIDTH'(1);
      order_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(pending);
      if (pop) begin
        second_pointer <= second_pointer + POINTER_WIDTH'(1);
      end
      order_count <= count_next;
    end
  end

  always_comb begin
    case ({pending, pop})
      2'b10:   count_next = order_count + (POINTER_WIDTH + 1)'(1);
      2'b01:   count_next = order_count - (POINTER_WIDTH + 1)'(1);
      default: count_next = order_count;
    endcase
  end

  assign full_next = ((order_count == FULL) & (pending == pop)) |
                     ((order_count == FULL - 1) & pending & ~pop);
  assign nearly_full_next = ((order_count == FULL - 1) & (pending == pop)) |
                            ((order_count == FULL - 2) & pending & ~pop) |
                            ((order_count == FULL) & ~pending & pop);

  // The room flag counts this cycle's issue, which enters the FIFO a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_room <= 1'b1;
    end else begin
      order_room <= ~full_next & ~(nearly_full_next & issue);
    end
  end

  // Registered head, one-hot and zero when empty. The entry behind the head
  // is read ahead so that a pop only has to switch the final mux.
  assign second = order[second_pointer];
  assign head_popped = (order_count > (POINTER_WIDTH + 1)'(1)) ? (BANKS'(1) << second) : spend;
  assign head_held = (order_count == '0) ? spend : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= pop ? head_popped : head_held;
    end
  end

endmodule
