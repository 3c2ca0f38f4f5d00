// Response order of one pair: lane credits, order FIFO, queued counts and takes.
// Each issued request spends a credit of its (pair, bank) lane and pushes its
// bank number into the order FIFO. The registered FIFO head names the one bank
// that may answer next, and that bank gets a take as soon as its lane output
// queue holds a response, counted earlier or pulsed in this cycle. The take
// pops the FIFO and returns the credit.

module orris_ic_response_order
  import orris_ic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  issue,
  input  logic [BANK_WIDTH-1:0] issue_bank,
  input  logic [BANKS-1:0]      rsp_queued,
  output logic [BANKS-1:0]      credit_available,
  output logic                  order_room,
  output logic [BANKS-1:0]      take
);

  localparam int COUNT_WIDTH = $clog2(LANE_CREDITS + 1);
  localparam int POINTER_WIDTH = $clog2(ORDER_FIFO_DEPTH);

  logic [BANKS-1:0][COUNT_WIDTH-1:0]            credit;
  logic [BANKS-1:0][COUNT_WIDTH-1:0]            queued;
  logic [ORDER_FIFO_DEPTH-1:0][BANK_WIDTH-1:0] order;
  logic [POINTER_WIDTH-1:0]                    write_pointer;
  logic [POINTER_WIDTH-1:0]                    read_pointer;
  logic [POINTER_WIDTH:0]                      order_count;
  logic [BANKS-1:0]                            head;
  logic [BANK_WIDTH-1:0]                       second;
  logic [BANKS-1:0]                            issue_select;
  logic [BANKS-1:0]                            take_next;
  logic                                        pop;

  assign issue_select = (BANKS'(1) << issue_bank) & {BANKS{issue}};

  // Take select
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      take_next[bank] = head[bank] & ((queued[bank] != '0) | rsp_queued[bank]);
    end
  end

  assign pop = |take_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= '0;
    end else begin
      take <= take_next;
    end
  end

  // Credits and queued responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {BANKS{COUNT_WIDTH'(LANE_CREDITS)}};
      queued <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit[bank] <= credit[bank] - COUNT_WIDTH'(issue_select[bank]) + COUNT_WIDTH'(take_next[bank]);
        queued[bank] <= queued[bank] + COUNT_WIDTH'(rsp_queued[bank]) - COUNT_WIDTH'(take_next[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_available[bank] = credit[bank] != '0;
    end
  end

  // Order FIFO storage
  always_ff @(posedge clk) begin
    if (issue) begin
      order[write_pointer] <= issue_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      order_count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(issue);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      order_count <= order_count + (POINTER_WIDTH + 1)'(issue) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  assign order_room = order_count != (POINTER_WIDTH + 1)'(ORDER_FIFO_DEPTH);

  // Registered head, one-hot and zero when empty. The entry behind the head
  // is read ahead so that a pop only has to switch the final mux.
  assign second = order[read_pointer + POINTER_WIDTH'(1)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (pop) begin
      head <= (order_count > (POINTER_WIDTH + 1)'(1)) ? (BANKS'(1) << second) : issue_select;
    end else if (order_count == '0) begin
      head <= issue_select;
    end
  end

endmodule
