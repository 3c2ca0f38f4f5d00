// Response merge of one pair over the eight banks into the response register

module orris_ic_response_merge
  import orris_ic_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [BANKS-1:0]                   lane_valid,
  input  logic [BANKS-1:0][DATA_WIDTH-1:0]   lane_data,
  input  logic [BANKS-1:0][PARITY_WIDTH-1:0] lane_parity,
  input  logic [BANKS-1:0]                   lane_error,
  output logic                               rsp_valid,
  output logic [DATA_WIDTH-1:0]              rsp_data,
  output logic [PARITY_WIDTH-1:0]            rsp_parity,
  output logic                               rsp_error
);

  logic [DATA_WIDTH-1:0]   merged_data;
  logic [PARITY_WIDTH-1:0] merged_parity;
  logic                    merged_error;

  // Plain AND-OR, because at most one bank answers a pair in a cycle
  always_comb begin
    merged_data = '0;
    merged_parity = '0;
    merged_error = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_data = merged_data | (lane_data[bank] & {DATA_WIDTH{lane_valid[bank]}});
      merged_parity = merged_parity | (lane_parity[bank] & {PARITY_WIDTH{lane_valid[bank]}});
      merged_error = merged_error | (lane_error[bank] & lane_valid[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= |lane_valid;
      rsp_error <= merged_error;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= merged_data;
    rsp_parity <= merged_parity;
  end

endmodule
