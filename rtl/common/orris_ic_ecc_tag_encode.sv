// Check bits of the (34,27) SEC-DED tag code

module orris_ic_ecc_tag_encode (
  input  logic [26:0] data,
  output logic [6:0]  check
);

  localparam int WIDTH = 27;
  localparam int CHECKS = 7;

  // Hsiao code with 27 of the 35 weight-3 columns, picked so that every
  // check row covers 11 or 12 data bits. The decoder holds the same masks.
  localparam logic [CHECKS*WIDTH-1:0] ROW_MASK = {
    27'h254ca54,
    27'h1932952,
    27'h62ca54a,
    27'h15294aa,
    27'h4ca5329,
    27'h3294ca5,
    27'h4a53295
  };

  always_comb begin
    for (int row = 0; row < CHECKS; row++) begin
      check[row] = ^(data & ROW_MASK[row*WIDTH +: WIDTH]);
    end
  end

endmodule
