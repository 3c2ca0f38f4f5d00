// Behavioural model of the kit macro fakeram7_64x21

module fakeram7_64x21 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [20:0]  wd_in,
  output reg  [20:0]  rd_out
);

  reg [20:0] mem [0:63];

  // A write cycle reads the old word. Without a read, rd_out goes
  // unknown, so the design must use it only after its own read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {21{1'bx}};
    end
  end

endmodule
