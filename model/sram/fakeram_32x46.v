// Behavioural model of the kit macro fakeram_32x46

module fakeram_32x46 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [4:0]   addr_in,
  input  wire [45:0]  wd_in,
  output reg  [45:0]  rd_out
);

  reg [45:0] mem [0:31];

  // A write cycle reads the old word. Without a read, rd_out goes
  // unknown, so the design must use it only after its own read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
