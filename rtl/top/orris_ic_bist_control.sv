// BIST start and status crossings between the TAP (tck) and the banks (clk).
// The TAP's request level is synchronized to clk, and only its rising edge
// makes the one-cycle start pulse for all banks. The synchronized level goes
// back to tck as the acknowledge. A toggle of the TAP's status request loads
// a snapshot of the banks' results, and the toggle is then returned, so the
// TAP only captures the snapshot while it is held still.

module orris_ic_bist_control
  import orris_ic_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          tck,
  input  logic                                          bist_request,
  input  logic                                          status_request,
  output logic                                          bist_ack,
  output logic                                          status_ack,
  output logic [BIST_STATUS_WIDTH-1:1]                  status_snapshot,
  output logic                                          bist_start,
  input  logic [BANKS-1:0]                              bank_busy,
  input  logic [BANKS-1:0]                              bank_done,
  input  logic [BANKS-1:0]                              bank_fail,
  input  logic [BANKS-1:0][BIST_SRAM_WIDTH-1:0]         bank_fail_sram,
  input  logic [BANKS-1:0][BIST_ADDR_WIDTH-1:0]         bank_fail_addr,
  input  logic [BANKS-1:0][INJECT_STATUS_WIDTH-1:0]     bank_inject_status
);

  logic                                 request_synced;
  logic                                 request_previous;
  logic                                 status_request_synced;
  logic                                 status_toggle;
  logic [BIST_STATUS_WIDTH-1:1]         live_status;

  // Start request
  orris_ic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (bist_request),
    .q   (request_synced)
  );

  // Not reset on purpose: the edge register follows the request level through
  // rst_n, so a level that is still high when reset ends starts nothing.
  always_ff @(posedge clk) begin
    request_previous <= request_synced;
  end

  // A start that arrives while a run is still going is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= request_synced & ~request_previous & (bank_busy == '0);
    end
  end

  orris_ic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (tck),
    .d   (request_synced),
    .q   (bist_ack)
  );

  // Live status
  always_comb begin
    live_status[1] = bank_done == '1;
    live_status[2] = (bank_done == '1) & (bank_fail == '0);
    for (int bank = 0; bank < BANKS; bank++) begin
      live_status[3 + BANK_STATUS_WIDTH * bank +: BANK_STATUS_WIDTH] = {bank_inject_status[bank], bank_fail_addr[bank], bank_fail_sram[bank], bank_fail[bank]};
    end
  end

  // Status snapshot
  orris_ic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
      status_snapshot <= '0;
    end else if (status_request_synced != status_toggle) begin
      status_toggle <= status_request_synced;
      status_snapshot <= live_status;
    end
  end

  orris_ic_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_status_ack_sync (
    .clk (tck),
    .d   (status_toggle),
    .q   (status_ack)
  );

endmodule
