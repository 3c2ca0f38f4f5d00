// Response queue of one lane, with clock-gated entries and output register.
// A lookup response is offered at cycle 7 and counts only if its data turned out
// correctable, a flag that settles late in the cycle, so that flag reaches nothing
// but the queued pulse register. The write pointer and the count follow the pulse a
// cycle later. The offered data goes into the free entry in the following cycle
// whether it counted or not, since an entry that did not count is written again by
// the next response. A fill answer is written in the cycle it counts. The top's take
// is registered, so it never reaches an entry in the cycle the entry is written.

module orris_ic_lane_queue
  import orris_ic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    offer_lookup,
  input  logic                    lookup_good,
  input  logic [DATA_WIDTH-1:0]   lookup_data,
  input  logic [PARITY_WIDTH-1:0] lookup_parity,
  input  logic                    load_fill,
  input  logic                    commit_fill,
  input  logic [DATA_WIDTH-1:0]   fill_data,
  input  logic [PARITY_WIDTH-1:0] fill_parity,
  input  logic                    fill_error,

  input  logic                    take,
  output logic                    rsp_valid,
  output logic [DATA_WIDTH-1:0]   rsp_data,
  output logic [PARITY_WIDTH-1:0] rsp_parity,
  output logic                    rsp_error,
  output logic                    queued,
  output logic                    empty
);

  localparam int DEPTH = LANE_CREDITS;

  logic                        fill_pending;
  logic                        lookup_pending;
  logic [LANE_INDEX_WIDTH-1:0] lookup_entry;
  logic [LANE_INDEX_WIDTH-1:0] write_pointer;
  logic [LANE_INDEX_WIDTH-1:0] read_pointer;
  logic [LANE_INDEX_WIDTH-1:0] pointer;
  logic [LANE_COUNT_WIDTH-1:0] count;

  logic [DATA_WIDTH-1:0]       entry_data [DEPTH];
  logic [PARITY_WIDTH-1:0]     entry_parity [DEPTH];
  logic [DEPTH-1:0]            entry_error;
  logic                        output_clk;

  function automatic logic [LANE_INDEX_WIDTH-1:0] advance(input logic [LANE_INDEX_WIDTH-1:0] index);
    if (32'(index) == DEPTH - 1) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // Free entry, after the response counted in the last cycle
  assign pointer = queued ? advance(write_pointer) : write_pointer;

  // Writes due in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_entry <= '0;
    end else begin
      fill_pending <= load_fill;
      lookup_pending <= offer_lookup;
      lookup_entry <= pointer;
    end
  end

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                    entry_clk;
    logic [DATA_WIDTH-1:0]   stored_data;
    logic [PARITY_WIDTH-1:0] stored_parity;
    logic                    stored_error;

    orris_ic_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fill_pending & (pointer == LANE_INDEX_WIDTH'(entry)))
                    | (lookup_pending & (lookup_entry == LANE_INDEX_WIDTH'(entry)))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill_pending) begin
        stored_data <= fill_data;
        stored_parity <= fill_parity;
        stored_error <= fill_error;
      end else begin
        stored_data <= lookup_data;
        stored_parity <= lookup_parity;
        stored_error <= 1'b0;
      end
    end

    assign entry_data[entry] = stored_data;
    assign entry_parity[entry] = stored_parity;
    assign entry_error[entry] = stored_error;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      queued <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      write_pointer <= pointer;
      count <= count + LANE_COUNT_WIDTH'(queued) - LANE_COUNT_WIDTH'(take);
      if (take) begin
        read_pointer <= advance(read_pointer);
        rsp_error <= entry_error[read_pointer];
      end
      queued <= (offer_lookup & lookup_good) | commit_fill;
      rsp_valid <= take;
    end
  end

  assign empty = (count == '0) & ~queued;

  // Output register
  orris_ic_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= entry_data[read_pointer];
    rsp_parity <= entry_parity[read_pointer];
  end

endmodule
