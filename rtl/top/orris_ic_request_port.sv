// Core request port of one lockstep pair.
// Both copies are registered every cycle and compared in the next, and copy A
// is the request that is served. A request issues from the head of a two-entry
// skid (or straight from the input register when the skid is empty) once its
// bank has a credit and a ready lane, and then sits one cycle in the pair
// request register that drives the lane of every bank. The issue test is kept
// to a few gates: the bank comes one-hot from the input register and the
// banks' ready levels are registered here first.

module orris_ic_request_port
  import orris_ic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ports_open,
  input  logic [1:0]                    core_valid,
  input  logic [2*FETCH_ADDR_WIDTH-1:0] core_addr,
  input  logic [2*DOMAIN_WIDTH-1:0]     core_domain,
  output logic                          core_ready,
  output logic                          lockstep_error,
  input  logic [BANKS-1:0]              credit_available,
  input  logic [BANKS-1:0]              bank_ready,
  input  logic                          order_room,
  output logic                          issue,
  output logic [BANKS-1:0]              issue_select,
  output logic [BANKS-1:0]              lane_valid,
  output logic [LANE_ADDR_WIDTH-1:0]    lane_addr,
  output logic [DOMAIN_WIDTH-1:0]       lane_domain
);

  typedef struct packed {
    logic [DOMAIN_WIDTH-1:0]    domain;
    logic [BANKS-1:0]           select;
    logic [LANE_ADDR_WIDTH-1:0] addr;
  } request_t;

  logic                        copy_a_valid;
  logic                        copy_b_valid;
  logic [FETCH_ADDR_WIDTH-1:0] copy_a_addr;
  logic [FETCH_ADDR_WIDTH-1:0] copy_b_addr;
  logic [DOMAIN_WIDTH-1:0]     copy_a_domain;
  logic [DOMAIN_WIDTH-1:0]     copy_b_domain;
  logic [BANKS-1:0]            copy_a_select;
  logic [BANKS-1:0]            ready;
  logic                        accepted;
  logic                        mismatch;
  request_t                    incoming;
  request_t [1:0]              skid;
  logic [1:0]                  skid_count;
  logic [1:0]                  skid_count_next;
  request_t                    head;
  logic                        head_valid;
  logic                        load_first;
  logic                        load_second;
  logic                        accept_now;
  logic                        ready_next;
  logic                        ready_if_issue;
  logic                        ready_if_none;

  // Input registers
  always_ff @(posedge clk) begin
    copy_a_valid <= core_valid[0];
    copy_b_valid <= core_valid[1];
    copy_a_addr <= core_addr[FETCH_ADDR_WIDTH-1:0];
    copy_b_addr <= core_addr[2*FETCH_ADDR_WIDTH-1:FETCH_ADDR_WIDTH];
    copy_a_domain <= core_domain[DOMAIN_WIDTH-1:0];
    copy_b_domain <= core_domain[2*DOMAIN_WIDTH-1:DOMAIN_WIDTH];
    copy_a_select <= BANKS'(1) << core_addr[8:6];
  end

  // Bank ready levels
  // A level seen a cycle late is safe, because a bank that closes its lanes
  // still takes every request sent within its quiet window.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= bank_ready;
    end
  end

  assign accept_now = core_valid[0] & core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept_now;
    end
  end

  // Lockstep compare
  assign mismatch = (copy_a_valid != copy_b_valid) | (copy_a_addr != copy_b_addr) | (copy_a_domain != copy_b_domain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lockstep_error <= 1'b0;
    end else begin
      lockstep_error <= mismatch;
    end
  end

  // Lane fields of copy A
  assign incoming.addr = {copy_a_addr[39:14], copy_a_addr[13:9], copy_a_addr[5]};
  assign incoming.select = copy_a_select;
  assign incoming.domain = copy_a_domain;

  // Issue from the oldest waiting request
  assign head = (skid_count != 2'd0) ? skid[0] : incoming;
  assign head_valid = (skid_count != 2'd0) | accepted;
  assign issue_select = head.select;
  assign issue = head_valid & ((head.select & credit_available & ready) != '0) & order_room;

  // Skid
  assign skid_count_next = skid_count + {1'b0, accepted} - {1'b0, issue};
  assign load_first = (skid_count == 2'd0) ? (accepted & ~issue) : (skid_count == 2'd1) ? (accepted & issue) : issue;
  assign load_second = accepted & (((skid_count == 2'd1) & ~issue) | ((skid_count == 2'd2) & issue));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      skid[0] <= (skid_count == 2'd2) ? skid[1] : incoming;
    end
    if (load_second) begin
      skid[1] <= incoming;
    end
  end

  // Ready promises room for one more request, counting the one accepted now,
  // because the next acceptance lands before this cycle's state is seen again.
  // Both outcomes are worked out before the issue is known.
  function automatic logic room_after(input logic [1:0] count, input logic accepting);
    return (count == 2'd0) | ((count == 2'd1) & ~accepting);
  endfunction

  assign ready_if_none = room_after(skid_count + {1'b0, accepted}, accept_now);
  assign ready_if_issue = room_after(skid_count + {1'b0, accepted} - 2'd1, accept_now);
  assign ready_next = ports_open & (issue ? ready_if_issue : ready_if_none);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_next;
    end
  end

  // Pair request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= head.select & {BANKS{issue}};
    end
  end

  always_ff @(posedge clk) begin
    lane_addr <= head.addr;
    lane_domain <= head.domain;
  end

endmodule
