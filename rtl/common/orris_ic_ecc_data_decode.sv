// SEC-DED check and correction of one 128-bit data half.
// The syndrome trees are balanced Hsiao rows of 53 or 54 inputs, and each
// data bit is corrected by one XOR with its decoded syndrome match. The
// correction mask goes out as flip, so that the bank can form byte parity
// of the corrected word from the raw bytes while the correction settles.

module orris_ic_ecc_data_decode (
  input  logic [127:0] data,
  input  logic [8:0]   check,
  output logic [127:0] data_out,
  output logic [127:0] flip,
  output logic         corrected,
  output logic         uncorrectable
);

  localparam int WIDTH = 128;
  localparam int CHECKS = 9;

  // Same masks as orris_ic_ecc_data_encode
  localparam logic [CHECKS*WIDTH-1:0] ROW_MASK = {
    128'h6b2d6acd5aaed348d221a4420d221040,
    128'h9ab35ab356adaaa4a91152210a910820,
    128'h66d4d6acd5ab65926488c91086488410,
    128'h59ad55ab35671c711c44388841c44208,
    128'hd66b356ad550fc0f03c20784203c2104,
    128'h35aacd5aad5003ff003e007c1003e082,
    128'hcd5ab356ab500000fffe0003f0001f81,
    128'hb356acd5aad000000001fffff000007f,
    128'hacd5ab356ab00000000000000fffffff
  };

  logic [8:0] syndrome;

  // Syndrome
  always_comb begin
    for (int row = 0; row < CHECKS; row++) begin
      syndrome[row] = ^{check[row], data & ROW_MASK[row*WIDTH +: WIDTH]};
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

  assign data_out = data ^ flip;

  // Every column has odd weight, so one flip leaves an odd syndrome and two
  // leave an even one. We judge by syndrome parity alone to keep the flags
  // off the decode. Three or more flips may then be reported as corrected.
  assign corrected = ^syndrome;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
