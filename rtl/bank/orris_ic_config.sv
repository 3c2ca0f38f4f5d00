// Configuration registers, written by configuration packets on the fill port. A packet
// that came with fill_error set or with a parity error in any byte (row 0 of the fill
// unit holds it and checks its parity) writes no register and starts no injection; it
// still returns the fill credit through applied.

module orris_ic_config
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            fill_valid,
  input  logic                            fill_config,
  input  logic [CFG_CODE_WIDTH-1:0]       fill_code,
  input  logic [31:0]                     fill_value,
  input  logic                            fill_error,
  input  logic                            parity_error,

  output logic [DOMAINS*WAYS-1:0]         way_mask,
  output logic                            table_write,
  output logic [2*SLOTS-1:0]              table_value,
  output logic [SCRUB_INTERVAL_WIDTH-1:0] scrub_interval,
  output logic                            scrub_interval_write,
  output logic                            inject_request,
  output logic [1:0]                      inject_kind,
  output logic [2:0]                      inject_way,
  output logic [SET_WIDTH-1:0]            inject_set,
  output logic                            inject_row,
  output logic [7:0]                      inject_bit_a,
  output logic [7:0]                      inject_bit_b,
  output logic                            inject_two,
  output logic                            applied
);

  logic                      packet;
  logic                      packet_error;
  logic                      accept;
  logic [CFG_CODE_WIDTH-1:0] code;
  logic [31:0]               value;

  // Packet capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet <= 1'b0;
    end else begin
      packet <= fill_valid & fill_config;
    end
  end

  // Code and value are taken every cycle and used only in the cycle after a packet,
  // so that the fill port's valid does not have to enable them.
  always_ff @(posedge clk) begin
    code <= fill_code;
    value <= fill_value;
    packet_error <= fill_error;
  end

  assign accept = packet & ~packet_error & ~parity_error;

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_mask <= '1;
      scrub_interval <= SCRUB_INTERVAL_RESET;
    end else if (accept) begin
      if (code == CFG_WAY_MASK) begin
        for (int domain = 0; domain < DOMAINS; domain++) begin
          way_mask[domain*WAYS +: WAYS] <= value[8*domain +: WAYS];
        end
      end
      if (code == CFG_SCRUB_INTERVAL) begin
        scrub_interval <= value[SCRUB_INTERVAL_WIDTH-1:0];
      end
    end
  end

  assign applied = packet;
  assign table_write = accept & (code == CFG_SLOT_TABLE);
  assign table_value = value;
  assign scrub_interval_write = accept & (code == CFG_SCRUB_INTERVAL);

  // Injection request fields
  assign inject_request = accept & (code == CFG_INJECT);
  assign inject_kind = value[1:0];
  assign inject_way = value[4:2];
  assign inject_set = value[9:5];
  assign inject_row = value[10];
  assign inject_bit_a = value[18:11];
  assign inject_bit_b = value[26:19];
  assign inject_two = value[27];

endmodule
