// Reset synchronizer with the registered resets of the banks and the top

module orris_ic_reset
  import orris_ic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             top_rst_n
);

  logic synced_rst_n;
  logic held_rst_n;

  orris_ic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_rst_n)
  );

  // One register per bank, so each can be placed at its bank row
  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{synced_rst_n}};
  end

  // The top leaves reset together with the banks' own re-registered reset
  // and stays in it for at least two cycles. It therefore never takes in a
  // bank output that was launched before the bank itself was reset.
  always_ff @(posedge clk) begin
    held_rst_n <= synced_rst_n;
    top_rst_n <= synced_rst_n & held_rst_n;
  end

endmodule
