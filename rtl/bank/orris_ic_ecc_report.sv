// ECC report pulses, one per cycle whatever the number of sources

module orris_ic_ecc_report (
  input  logic clk,
  input  logic rst_n,
  input  logic mask,
  input  logic lookup_corrected,
  input  logic lookup_uncorrectable,
  input  logic maint_corrected,
  input  logic maint_uncorrectable,
  output logic ecc_corrected,
  output logic ecc_uncorrected
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      ecc_corrected <= ~mask & (lookup_corrected | maint_corrected);
      ecc_uncorrected <= ~mask & (lookup_uncorrectable | maint_uncorrectable);
    end
  end

endmodule
