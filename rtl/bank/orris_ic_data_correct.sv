// Cycle 7 data path, the way mux and SEC-DED correction of both halves

module orris_ic_data_correct
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic [WAYS*DATA_WIDTH-1:0]       data_rd,
  input  logic [WAYS*CHECK_SRAM_WIDTH-1:0] check_rd,
  input  logic [WAYS-1:0]                  way,

  output logic [DATA_WIDTH-1:0]            raw_data,
  output logic [CHECK_SRAM_WIDTH-1:0]      raw_check,
  output logic [DATA_WIDTH-1:0]            data,
  output logic                             corrected,
  output logic                             uncorrectable
);

  logic [1:0]            half_corrected;
  logic [1:0]            half_uncorrectable;

  // Way mux, AND-OR on the registered one-hot way
  always_comb begin
    raw_data = '0;
    raw_check = '0;
    for (int index = 0; index < WAYS; index++) begin
      raw_data = raw_data | (data_rd[index*DATA_WIDTH +: DATA_WIDTH] & {DATA_WIDTH{way[index]}});
      raw_check = raw_check | (check_rd[index*CHECK_SRAM_WIDTH +: CHECK_SRAM_WIDTH] & {CHECK_SRAM_WIDTH{way[index]}});
    end
  end

  // Correction
  for (genvar half = 0; half < 2; half++) begin : g_half
    orris_ic_ecc_data_decode u_decode (
      .data          (raw_data[half*HALF_WIDTH +: HALF_WIDTH]),
      .check         (raw_check[half*DATA_CHECK_WIDTH +: DATA_CHECK_WIDTH]),
      .data_out      (data[half*HALF_WIDTH +: HALF_WIDTH]),
      .flip          (),
      .corrected     (half_corrected[half]),
      .uncorrectable (half_uncorrectable[half])
    );
  end

  assign corrected = |half_corrected;
  assign uncorrectable = |half_uncorrectable;

endmodule
