// Victim choice: one round-robin pointer per set, shared by the domains. A miss takes
// the first way of its domain's mask after the set's last victim, so lines that fit in
// the ways that their set allows do not evict each other, and the masks still keep
// each domain's allocations inside its own ways.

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

  localparam int WAY_WIDTH = $clog2(WAYS);

  logic [WAY_WIDTH-1:0] last [SETS];
  logic [WAY_WIDTH-1:0] previous;
  logic [WAYS-1:0]      mask;
  logic [WAY_WIDTH-1:0] victim_index;

  assign mask = way_mask[domain*WAYS +: WAYS];
  assign has_way = |mask;
  assign previous = last[set];

  // First way of the mask after the set's last victim
  always_comb begin
    logic found;
    found = 1'b0;
    victim = '0;
    victim_index = '0;
    for (int step = 1; step <= WAYS; step++) begin
      logic [WAY_WIDTH-1:0] way;
      way = WAY_WIDTH'((int'(previous) + step) % WAYS);
      if (!found && mask[way]) begin
        found = 1'b1;
        victim[way] = 1'b1;
        victim_index = way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < SETS; index++) begin
        last[index] <= WAY_WIDTH'(WAYS - 1);
      end
    end else if (advance && has_way) begin
      last[set] <= victim_index;
    end
  end

endmodule
