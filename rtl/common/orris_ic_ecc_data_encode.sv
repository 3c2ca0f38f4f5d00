// Check bits of the (137,128) SEC-DED code over one data half

module orris_ic_ecc_data_encode (
  input  logic [127:0] data,
  output logic [8:0]   check
);

  localparam int WIDTH = 128;
  localparam int CHECKS = 9;

  // Hsiao code with all 84 weight-3 columns and 44 weight-5 columns, picked
  // so that every check row covers 52 or 53 data bits. The decoder holds
  // the same masks.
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

  always_comb begin
    for (int row = 0; row < CHECKS; row++) begin
      check[row] = ^(data & ROW_MASK[row*WIDTH +: WIDTH]);
    end
  end

endmodule
