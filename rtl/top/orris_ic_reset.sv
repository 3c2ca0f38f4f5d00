// Reset synchronizer with the registered resets of the banks and the top

module orris_ic_reset
  import orris_ic_pkg::*;
#(
  parameter int TOP_RESETS = 4
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [BANKS-1:0]      bank_rst_n,
  output logic [TOP_RESETS-1:0] top_rst_n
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

  // One register per bank and one per group of top units, so that each can
  // be placed where its loads are. They are kept apart because synthesis
  // would otherwise merge the equal flops into one driver for the whole die.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    (* keep *) always_ff @(posedge clk) begin
      bank_rst_n[bank] <= synced_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    held_rst_n <= synced_rst_n;
  end

  // The top leaves reset together with the banks' own re-registered reset
  // and stays in it for at least two cycles. It therefore never takes in a
  // bank output that was launched before the bank itself was reset.
  for (genvar unit = 0; unit < TOP_RESETS; unit++) begin : g_top
    (* keep *) always_ff @(posedge clk) begin
      top_rst_n[unit] <= synced_rst_n & held_rst_n;
    end
  end

endmodule
