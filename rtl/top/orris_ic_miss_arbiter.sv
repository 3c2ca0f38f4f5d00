// L2 miss arbiter: round-robin over the banks into the L2 miss port register.
// The banks' miss_valid levels are registered first, so the pick works on
// registers alone. A bank holds its miss until it gets a take, which is itself
// registered, so the registered level still shows the old miss for two cycles
// after the grant and the bank is left out of the pick in both. A new miss is
// taken whenever the port register is empty or is being emptied by l2_miss_ready.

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

  logic [BANKS-1:0]      waiting;
  logic [BANKS-1:0]      taken;
  logic [BANKS-1:0]      eligible;
  logic [BANKS-1:0]      masked;
  logic [BANKS-1:0]      masked_pick;
  logic [BANKS-1:0]      any_pick;
  logic [BANKS-1:0]      priority_mask;
  logic [BANK_WIDTH-1:0] grant_bank;
  logic [LINE_WIDTH-1:0] grant_line;
  logic [LANE_WIDTH-1:0] grant_lane;
  logic                  load;

  // The pick and the granted miss are kept as nets so that synthesis leaves
  // l2_miss_ready, which arrives late from the L2, on the final load mux and
  // does not fold it into the pick or the line select.
  (* keep *) logic [BANKS-1:0]              grant;
  (* keep *) logic                          requested;
  (* keep *) logic [L2_LINE_ADDR_WIDTH-1:0] grant_addr;
  (* keep *) logic [MISS_ID_WIDTH-1:0]      grant_id;

  // Registered requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      taken <= '0;
    end else begin
      waiting <= miss_valid;
      taken <= miss_take;
    end
  end

  // Round-robin pick, lowest bank above the last grant first
  assign eligible = waiting & ~miss_take & ~taken;
  assign masked = eligible & priority_mask;
  assign masked_pick = masked & (~masked + BANKS'(1));
  assign any_pick = eligible & (~eligible + BANKS'(1));
  assign grant = (masked != '0) ? masked_pick : any_pick;
  assign requested = eligible != '0;

  // The line is read straight from the bank. A bank changes it only in the
  // cycle after a take, and it is out of the pick until the registered level
  // has caught up, so the line matches the registered request.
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

  assign grant_addr = {grant_line, grant_bank};
  assign grant_id = {grant_bank, grant_lane};

  // L2 miss port register
  assign load = ~l2_miss_valid | l2_miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_take <= '0;
      l2_miss_valid <= 1'b0;
      priority_mask <= '1;
    end else begin
      miss_take <= grant & {BANKS{load}};
      if (load) begin
        l2_miss_valid <= requested;
      end
      if (load & requested) begin
        priority_mask <= ~((grant << 1) - BANKS'(1));
      end
    end
  end

  // The address and id go without a reset, so l2_miss_ready meets only the
  // load mux on its way in from the L2. They count only with l2_miss_valid.
  always_ff @(posedge clk) begin
    if (load) begin
      l2_miss_addr <= grant_addr;
      l2_miss_id <= grant_id;
    end
  end

endmodule
