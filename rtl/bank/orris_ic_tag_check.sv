// Cycle 5 tag check, with SEC-DED decode of every way's raw tag word and compare

module orris_ic_tag_check
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic [WAYS*TAG_CODE_WIDTH-1:0] raw,
  input  logic [TAG_WIDTH-1:0]           tag,
  output logic [WAYS-1:0]                hit,
  output logic [WAYS*TAG_DATA_WIDTH-1:0] decoded,
  output logic [WAYS-1:0]                corrected,
  output logic [WAYS-1:0]                uncorrectable
);

  logic [WAYS-1:0] match;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [TAG_DATA_WIDTH-1:0] word;

    orris_ic_ecc_tag_decode u_decode (
      .word          (raw[way*TAG_CODE_WIDTH +: TAG_CODE_WIDTH]),
      .data          (word),
      .corrected     (corrected[way]),
      .uncorrectable (uncorrectable[way])
    );

    assign decoded[way*TAG_DATA_WIDTH +: TAG_DATA_WIDTH] = word;
    assign match[way] = word[TAG_WIDTH] & ~uncorrectable[way] & (word[TAG_WIDTH-1:0] == tag);
  end

  // Lowest matching way, so the data read stays one-hot
  always_comb begin
    hit = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (match[way]) begin
        hit = '0;
        hit[way] = 1'b1;
      end
    end
  end

endmodule
