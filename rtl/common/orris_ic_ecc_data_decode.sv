// SEC-DED check of one 128-bit data half, giving its syndrome and error flags.
// A nonzero syndrome equal to a column of the code names the bit to flip, and
// the bank applies that flip a cycle later from the registered syndrome.

module orris_ic_ecc_data_decode
  import orris_ic_pkg::*;
(
  input  logic [HALF_WIDTH-1:0]       data,
  input  logic [DATA_CHECK_WIDTH-1:0] check,
  output logic [DATA_CHECK_WIDTH-1:0] syndrome,
  output logic                        corrected,
  output logic                        uncorrectable
);

  logic parity;

  // Syndrome
  always_comb begin
    for (int row = 0; row < DATA_CHECK_WIDTH; row++) begin
      syndrome[row] = ^{check[row], data & DATA_CODE_ROWS[row*HALF_WIDTH +: HALF_WIDTH]};
    end
  end

  // Every column has odd weight, so one flip leaves an odd syndrome and two
  // leave an even one. Three or more flips may then be reported as corrected.
  // The syndrome's parity is taken as the parity of the whole received word,
  // which is equal for this code, so that its tree runs beside the syndrome
  // trees and the uncorrectable flag is only one gate behind them.
  assign parity = ^{check, data};
  assign corrected = parity;
  assign uncorrectable = (|syndrome) & ~parity;

endmodule
