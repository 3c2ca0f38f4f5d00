// Check bits of the (137,128) SEC-DED code over one data half

module orris_ic_ecc_data_encode
  import orris_ic_pkg::*;
(
  input  logic [HALF_WIDTH-1:0]       data,
  output logic [DATA_CHECK_WIDTH-1:0] check
);

  always_comb begin
    for (int row = 0; row < DATA_CHECK_WIDTH; row++) begin
      check[row] = ^(data & DATA_CODE_ROWS[row*HALF_WIDTH +: HALF_WIDTH]);
    end
  end

endmodule
