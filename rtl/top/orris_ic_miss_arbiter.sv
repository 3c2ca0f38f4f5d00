// L2 miss arbiter: round-robin over the banks into the L2 miss port register.
// A bank holds its miss until it gets a take, and the take is registered, so
// the bank still shows the same miss in the cycle after it. That bank is left
// out of the arbitration in that cycle. A new miss is taken whenever the port
// register is empty or is being emptied by l2_miss_ready.

module orris_ic_miss_arbiter
  import orris_ic_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [BANKS-1:0]                 miss_valid,
  input  logic [BANKS-1:0][LINE_WIDTH-1:0] miss_line,
  input  logic [BANKS-1:0][LANE_WIDTH-1:0] miss_lane,
  output logic [BANKS-1:0]                 miss_take,
  output logic                             l2_miss_valid,
  output logic [L2_LINE_ADDR_WIDTH-1:0]    l2_miss_addr,
  output logic [MISS_ID_WIDTH-1:0]         l2_miss_id,
  input  logic                             l2_miss_ready
);

  logic [BANKS-1:0]      eligible;
  logic [BANKS-1:0]      masked;
  logic [BANKS-1:0]      masked_pick;
  logic [BANKS-1:0]      any_pick;
  logic [BANKS-1:0]      grant;
  logic [BANKS-1:0]      priority_mask;
  logic [BANK_WIDTH-1:0] grant_bank;
  logic [LINE_WIDTH-1:0] grant_line;
  logic [LANE_WIDTH-1:0] grant_lane;
  logic                  requested;
  logic                  load;

  // Round-robin pick, lowest bank above the last grant first
  assign eligible = miss_valid & ~miss_take;
  assign masked = eligible & priority_mask;
  assign masked_pick = masked & (~masked + BANKS'(1));
  assign any_pick = eligible & (~eligible + BANKS'(1));
  assign grant = (masked != '0) ? masked_pick : any_pick;
  assign requested = eligible != '0;

  always_comb begin
    grant_bank = '0;
    grant_line = '0;
    grant_lane = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_bank = grant_bank | (BANK_WIDTH'(bank) & {BANK_WIDTH{grant[bank]}});
      grant_line = grant_line | (miss_line[bank] & {LINE_WIDTH{grant[bank]}});
      grant_lane = grant_lane | (miss_lane[bank] & {LANE_WIDTH{grant[bank]}});
    end
  end

  // L2 miss port register
  assign load = ~l2_miss_valid | l2_miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_take <= '0;
      l2_miss_valid <= 1'b0;
      l2_miss_addr <= '0;
      l2_miss_id <= '0;
      priority_mask <= '1;
    end else begin
      miss_take <= grant & {BANKS{load}};
      if (load) begin
        l2_miss_valid <= requested;
      end
      if (load & requested) begin
        l2_miss_addr <= {grant_line, grant_bank};
        l2_miss_id <= {grant_bank, grant_lane};
        priority_mask <= ~((grant << 1) - BANKS'(1));
      end
    end
  end

endmodule
