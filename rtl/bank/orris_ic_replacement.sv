// Victim choice, round robin per domain over the ways of that domain's mask

module orris_ic_replacement
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [DOMAINS*WAYS-1:0]      way_mask,
  input  logic [DOMAIN_WIDTH-1:0]      domain,
  input  logic                         advance,
  output logic [WAYS-1:0]              victim,
  output logic                         has_way
);

  localparam int WAY_WIDTH = $clog2(WAYS);

  logic [WAY_WIDTH-1:0] last [DOMAINS];
  logic [WAYS-1:0]      mask;
  logic [WAY_WIDTH-1:0] victim_index;

  assign mask = way_mask[domain*WAYS +: WAYS];
  assign has_way = |mask;

  // First way of the mask after the last victim
  always_comb begin
    logic found;
    found = 1'b0;
    victim = '0;
    victim_index = '0;
    for (int step = 1; step <= WAYS; step++) begin
      logic [WAY_WIDTH-1:0] way;
      way = WAY_WIDTH'((int'(last[domain]) + step) % WAYS);
      if (!found && mask[way]) begin
        found = 1'b1;
        victim[way] = 1'b1;
        victim_index = way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < DOMAINS; index++) begin
        last[index] <= WAY_WIDTH'(WAYS - 1);
      end
    end else if (advance && has_way) begin
      last[domain] <= victim_index;
    end
  end

endmodule
