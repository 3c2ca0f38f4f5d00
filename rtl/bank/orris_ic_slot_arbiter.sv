// Slot table and arbitration of cycle 3. The 16-slot table turns once every 16
// cycles, with slot 0 for the scrubber, slots 5, 10 and 15 for the fill unit and a
// domain in each other slot. The owner of a slot goes first, and an idle slot goes
// to any waiting lane and then to the fill unit. The coming slot's owner is sent to
// the lane buffers a cycle ahead, and each round-robin pointer is kept as the mask
// of lanes after the last one granted, so the grant is a short function of
// registers.

module orris_ic_slot_arbiter
  import orris_ic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          enable,

  input  logic                          table_write,
  input  logic [2*SLOTS-1:0]            table_value,

  input  logic [LANES-1:0]              lane_eligible,
  input  logic [LANES-1:0]              lane_owner_match,
  input  logic                          fill_request,
  input  logic                          maint_request,

  output logic [LANES-1:0]              grant_lane,
  output logic                          grant_fill,
  output logic                          grant_maint,
  output logic                          rotation,
  output logic [DOMAIN_WIDTH-1:0]       next_owner
);

  logic [SLOT_WIDTH-1:0]   slot;
  logic [SLOT_WIDTH-1:0]   next_slot;
  logic                    slot_scrub;
  logic                    slot_fill;
  logic [DOMAIN_WIDTH-1:0] slot_owner;
  logic [2*SLOTS-1:0]      active_table;
  logic [2*SLOTS-1:0]      pending_table;
  logic                    pending_valid;

  logic [LANES-1:0]        owner_last [DOMAINS];
  logic [LANES-1:0]        owner_after;
  logic [LANES-1:0]        any_after;

  logic [LANES-1:0]        owner_request;
  logic [LANES-1:0]        owner_pick;
  logic [LANES-1:0]        any_pick;
  logic                    owner_waiting;
  logic                    lane_waiting;
  logic                    use_owner;
  logic                    use_any;

  // Lowest requesting lane
  function automatic logic [LANES-1:0] first(input logic [LANES-1:0] request);
    logic [LANES-1:0] pick;
    logic             found;
    pick = '0;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick[lane] = request[lane] & ~found;
      found = found | request[lane];
    end
    return pick;
  endfunction

  // First requester after the last one granted, in lane order, wrapping around
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request,
                                                   input logic [LANES-1:0] after);
    if (|(request & after)) begin
      return first(request & after);
    end
    return first(request);
  endfunction

  // Lanes above a granted one
  function automatic logic [LANES-1:0] above(input logic [LANES-1:0] onehot);
    logic [LANES-1:0] mask;
    mask[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      mask[lane] = mask[lane-1] | onehot[lane-1];
    end
    return mask;
  endfunction

  // Slot counter and the coming slot's owner
  assign next_slot = slot + 1'b1;
  assign next_owner = active_table[2*next_slot +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      slot_scrub <= 1'b1;
      slot_fill <= 1'b0;
      slot_owner <= '0;
    end else begin
      slot <= next_slot;
      slot_scrub <= next_slot == SLOT_WIDTH'(SLOT_SCRUB);
      slot_fill <= (next_slot == SLOT_WIDTH'(SLOT_FILL_A)) | (next_slot == SLOT_WIDTH'(SLOT_FILL_B))
                   | (next_slot == SLOT_WIDTH'(SLOT_FILL_C));
      slot_owner <= next_owner;
    end
  end

  // Table writes wait for the turn to slot 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table <= SLOT_TABLE_RESET;
      pending_table <= SLOT_TABLE_RESET;
      pending_valid <= 1'b0;
    end else begin
      if (next_slot == SLOT_WIDTH'(SLOT_SCRUB)) begin
        if (table_write) begin
          active_table <= table_value;
        end else if (pending_valid) begin
          active_table <= pending_table;
        end
        pending_valid <= 1'b0;
      end else if (table_write) begin
        pending_table <= table_value;
        pending_valid <= 1'b1;
      end
    end
  end

  assign rotation = slot == SLOT_WIDTH'(SLOT_SCRUB);

  // Requests
  assign owner_request = lane_eligible & lane_owner_match;

  assign owner_pick = round_robin(owner_request, owner_after);
  assign any_pick = round_robin(lane_eligible, any_after);
  assign owner_waiting = |owner_request;
  assign lane_waiting = |lane_eligible;

  // Grant
  always_comb begin
    grant_maint = 1'b0;
    grant_fill = 1'b0;
    use_owner = 1'b0;
    use_any = 1'b0;
    if (enable) begin
      if (slot_scrub) begin
        grant_maint = maint_request;
        use_any = ~maint_request & lane_waiting;
        grant_fill = ~maint_request & ~lane_waiting & fill_request;
      end else if (slot_fill) begin
        grant_fill = fill_request;
        use_any = ~fill_request & lane_waiting;
      end else begin
        use_owner = owner_waiting;
        use_any = ~owner_waiting & lane_waiting;
        grant_fill = ~lane_waiting & fill_request;
      end
    end
  end

  assign grant_lane = (use_owner ? owner_pick : '0) | (use_any ? any_pick : '0);

  // Round-robin state, which starts as if lane LANES-1 had been granted last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        owner_last[domain] <= '0;
      end
      owner_after <= '0;
      any_after <= '0;
    end else begin
      if (use_owner) begin
        owner_last[slot_owner] <= above(owner_pick);
      end
      // Mask of the coming slot's owner, ready before its slot
      if (use_owner && slot_owner == next_owner) begin
        owner_after <= above(owner_pick);
      end else begin
        owner_after <= owner_last[next_owner];
      end
      if (use_any) begin
        any_after <= above(any_pick);
      end
    end
  end

endmodule
