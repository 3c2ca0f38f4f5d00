// SEC-DED check and correction of a stored tag word {check, valid, tag}

module orris_ic_ecc_tag_decode (
  input  logic [33:0] word,
  output logic [26:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam int WIDTH = 27;
  localparam int CHECKS = 7;

  // Same masks as orris_ic_ecc_tag_encode
  localparam logic [CHECKS*WIDTH-1:0] ROW_MASK = {
    27'h254ca54,
    27'h1932952,
    27'h62ca54a,
    27'h15294aa,
    27'h4ca5329,
    27'h3294ca5,
    27'h4a53295
  };

  logic [26:0] payload;
  logic [6:0]  check;
  logic [6:0]  syndrome;
  logic [26:0] flip;
  logic        parity;

  assign payload = word[26:0];
  assign check = word[33:27];

  // Syndrome
  always_comb begin
    for (int row = 0; row < CHECKS; row++) begin
      syndrome[row] = ^{check[row], payload & ROW_MASK[row*WIDTH +: WIDTH]};
    end
  end

  // Correction mask
  for (genvar index = 0; index < WIDTH; index++) begin : g_flip
    logic [CHECKS-1:0] column;
    for (genvar row = 0; row < CHECKS; row++) begin : g_column
      assign column[row] = ROW_MASK[row*WIDTH+index];
    end
    assign flip[index] = syndrome == column;
  end

  assign data = payload ^ flip;

  // Every column has odd weight, so one flip leaves an odd syndrome and two
  // leave an even one. Three or more flips may then be reported as corrected.
  // The syndrome's parity is taken as the parity of the whole received word,
  // which is equal for this code, so that its tree runs beside the syndrome
  // trees and the uncorrectable flag is only one gate behind them.
  assign parity = ^word;
  assign corrected = parity;
  assign uncorrectable = (|syndrome) & ~parity;

endmodule
