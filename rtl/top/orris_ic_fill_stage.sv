// L2 fill port: input register with skid, fill credits and the bank broadcast.
// A beat waits in the head register until its bank holds the fill credit, and
// l2_fill_ready is low while a second beat waits in the spare register. The
// second beat of a fill and a configuration packet spend the credit, which the
// bank returns with fill_free, and a broadcast packet needs all eight.

module orris_ic_fill_stage
  import orris_ic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ports_open,
  input  logic                     l2_fill_valid,
  input  logic [MISS_ID_WIDTH-1:0] l2_fill_id,
  input  logic                     l2_fill_beat,
  input  logic [DATA_WIDTH-1:0]    l2_fill_data,
  input  logic [PARITY_WIDTH-1:0]  l2_fill_parity,
  input  logic                     l2_fill_error,
  input  logic                     l2_fill_config,
  output logic                     l2_fill_ready,
  input  logic [BANKS-1:0]         fill_free,
  output logic [BANKS-1:0]         fill_valid,
  output logic [LANE_WIDTH-1:0]    fill_lane,
  output logic                     fill_beat,
  output logic [DATA_WIDTH-1:0]    fill_data,
  output logic [PARITY_WIDTH-1:0]  fill_parity,
  output logic                     fill_error,
  output logic                     fill_config
);

  typedef struct packed {
    logic [BANKS-1:0]         target;
    logic [MISS_ID_WIDTH-1:0] id;
    logic                     beat;
    logic                     error;
    logic                     configuration;
    logic [PARITY_WIDTH-1:0]  parity;
    logic [DATA_WIDTH-1:0]    data;
  } beat_t;

  beat_t            incoming;
  beat_t            head;
  beat_t            spare;
  logic             head_valid;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             accept;
  logic             send;
  logic [BANKS-1:0] credit;
  logic [BANKS-1:0] spend;

  // Target banks, decoded as the beat comes in
  assign incoming.target = (l2_fill_config & l2_fill_data[CFG_BROADCAST_BIT]) ? '1 :
                           (BANKS'(1) << l2_fill_id[MISS_ID_WIDTH-1:LANE_WIDTH]);
  assign incoming.id = l2_fill_id;
  assign incoming.beat = l2_fill_beat;
  assign incoming.error = l2_fill_error;
  assign incoming.configuration = l2_fill_config;
  assign incoming.parity = l2_fill_parity;
  assign incoming.data = l2_fill_data;

  assign accept = l2_fill_valid & l2_fill_ready;

  // Credits
  assign send = head_valid & ((credit & head.target) == head.target);
  assign spend = head.target & {BANKS{send & (head.configuration | head.beat)}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '1;
    end else begin
      credit <= (credit & ~spend) | (~credit & fill_free);
    end
  end

  // Head and spare registers
  assign spare_valid_next = spare_valid ? ~send : (accept & head_valid & ~send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      l2_fill_ready <= 1'b0;
    end else begin
      head_valid <= spare_valid | accept | (head_valid & ~send);
      spare_valid <= spare_valid_next;
      l2_fill_ready <= ports_open & ~spare_valid_next;
    end
  end

  // The data registers load whenever they may, and only the valid bits look
  // at l2_fill_valid. This keeps the late port input off the enables of the
  // 290-bit head and spare registers.
  always_ff @(posedge clk) begin
    if (~head_valid | send) begin
      head <= spare_valid ? spare : incoming;
    end
    if (~spare_valid) begin
      spare <= incoming;
    end
  end

  // Fill broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= head.target & {BANKS{send}};
    end
  end

  always_ff @(posedge clk) begin
    fill_lane <= head.id[LANE_WIDTH-1:0];
    fill_beat <= head.beat;
    fill_data <= head.data;
    fill_parity <= head.parity;
    fill_error <= head.error;
    fill_config <= head.configuration;
  end

endmodule
