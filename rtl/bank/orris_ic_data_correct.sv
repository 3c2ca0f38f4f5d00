// Read path from the data and check SRAMs of one way. In cycle 7 the hit way is
// selected, both halves are checked and the raw row is registered with its two
// syndromes. The flips that the syndromes point to are applied in cycle 8 on the
// way out of that register, so within cycle 7 the SRAM outputs only have to reach
// the syndrome trees and the error flags.

module orris_ic_data_correct
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic [WAYS-1:0]                  way_next,
  input  logic                             read,
  input  logic [WAYS*DATA_WIDTH-1:0]       data_rd,
  input  logic [WAYS*CHECK_SRAM_WIDTH-1:0] check_rd,

  output logic [DATA_WIDTH-1:0]            raw_data,
  output logic [CHECK_SRAM_WIDTH-1:0]      raw_check,
  output logic                             corrected,
  output logic                             uncorrectable,
  output logic [DATA_WIDTH-1:0]            data
);

  localparam int GROUP_WIDTH = 32;
  localparam int GROUPS = DATA_WIDTH / GROUP_WIDTH + 1;

  logic [WAYS-1:0]             way [GROUPS];
  logic [1:0]                  half_corrected;
  logic [1:0]                  half_uncorrectable;
  logic [CHECK_CODE_WIDTH-1:0] syndrome;
  logic                        row_clk;
  logic [DATA_WIDTH-1:0]       row;
  logic [CHECK_CODE_WIDTH-1:0] row_syndrome;

  function automatic logic [DATA_CHECK_WIDTH-1:0] column(input int index);
    for (int check = 0; check < DATA_CHECK_WIDTH; check++) begin
      column[check] = DATA_CODE_ROWS[check*HALF_WIDTH+index];
    end
  endfunction

  // One-hot way of the read, registered once for every 32 data bits and once for
  // the check word. A single copy would drive 277 mux inputs and reach them later
  // than the SRAM outputs. The keep stops synthesis from merging the copies.
  for (genvar group = 0; group < GROUPS; group++) begin : g_way
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        way[group] <= '0;
      end else begin
        way[group] <= way_next;
      end
    end
  end

  // Way mux, AND-OR on the registered one-hot way
  always_comb begin
    raw_data = '0;
    raw_check = '0;
    for (int index = 0; index < WAYS; index++) begin
      for (int bit_index = 0; bit_index < DATA_WIDTH; bit_index++) begin
        raw_data[bit_index] = raw_data[bit_index]
                              | (data_rd[index*DATA_WIDTH+bit_index] & way[bit_index/GROUP_WIDTH][index]);
      end
      raw_check = raw_check | (check_rd[index*CHECK_SRAM_WIDTH +: CHECK_SRAM_WIDTH] & {CHECK_SRAM_WIDTH{way[GROUPS-1][index]}});
    end
  end

  // Check of both halves
  for (genvar half = 0; half < 2; half++) begin : g_half
    orris_ic_ecc_data_decode u_decode (
      .data          (raw_data[half*HALF_WIDTH +: HALF_WIDTH]),
      .check         (raw_check[half*DATA_CHECK_WIDTH +: DATA_CHECK_WIDTH]),
      .syndrome      (syndrome[half*DATA_CHECK_WIDTH +: DATA_CHECK_WIDTH]),
      .corrected     (half_corrected[half]),
      .uncorrectable (half_uncorrectable[half])
    );
  end

  assign corrected = |half_corrected;
  assign uncorrectable = |half_uncorrectable;

  // Row register, loaded only by a read
  orris_ic_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= raw_data;
    row_syndrome <= syndrome;
  end

  // Correction, one XOR per bit with its syndrome match
  for (genvar half = 0; half < 2; half++) begin : g_fix
    for (genvar index = 0; index < HALF_WIDTH; index++) begin : g_bit
      localparam int BIT = half * HALF_WIDTH + index;

      assign data[BIT] = row[BIT] ^ (row_syndrome[half*DATA_CHECK_WIDTH +: DATA_CHECK_WIDTH] == column(index));
    end
  end

endmodule
