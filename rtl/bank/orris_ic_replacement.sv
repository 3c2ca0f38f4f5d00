// Victim choice: each set keeps one bit per way, set when a miss allocates that way. A miss
// takes the lowest way of its domain's mask whose bit is clear. When every way of the mask has
// its bit set, the miss clears the bits of the mask and takes the mask's lowest way. So a
// domain's allocations stay inside its mask and go round the mask's ways in order, and lines
// that fit in the ways of their domain's mask do not evict each other.

module orris_ic_replacement
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [DOMAINS*WAYS-1:0]      way_mask,
  input  logic [DOMAIN_WIDTH-1:0]      domain,
  input  logic [SET_WIDTH-1:0]         set,
  input  logic                         advance,
  output logic [WAYS-1:0]              victim,
  output logic                         has_way
);

  logic [WAYS-1:0] used [SETS];
  logic [WAYS-1:0] mask;
  logic [WAYS-1:0] open_ways;
  logic [WAYS-1:0] candidates;
  logic [WAYS-1:0] used_next;

  assign mask = way_mask[domain*WAYS +: WAYS];
  assign has_way = |mask;
  assign open_ways = mask & ~used[set];
  assign candidates = (|open_ways) ? open_ways : mask;

  // Lowest candidate way
  always_comb begin
    logic found;
    found = 1'b0;
    victim = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (!found && candidates[way]) begin
        found = 1'b1;
        victim[way] = 1'b1;
      end
    end
  end

  assign used_next = ((|open_ways) ? used[set] : (used[set] & ~mask)) | victim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < SETS; index++) begin
        used[index] <= '0;
      end
    end else if (advance && has_way) begin
      used[set] <= used_next;
    end
  end

endmodule
