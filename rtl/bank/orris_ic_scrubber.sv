// Scrubber walk, with one step due every SCRUB_INTERVAL table rotations, stepping
// row first, then set, then way

module orris_ic_scrubber
  import orris_ic_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SCRUB_INTERVAL_WIDTH-1:0] interval,
  input  logic                            interval_write,
  input  logic                            rotation,
  input  logic                            step,

  output logic                            due,
  output logic [WAYS-1:0]                 way,
  output logic [SET_WIDTH-1:0]            set,
  output logic                            row
);

  localparam int WAY_WIDTH = $clog2(WAYS);

  logic [SCRUB_INTERVAL_WIDTH-1:0] rotations;
  logic [WAY_WIDTH-1:0]            way_index;
  logic                            last;

  // Interval. The count includes the rotation now ending and restarts at 1 with
  // every interval write. It never passes the interval, so an equality ends it,
  // which is much shorter than a comparison of magnitudes.
  assign last = rotations == interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotations <= SCRUB_INTERVAL_WIDTH'(1);
      due <= 1'b0;
    end else begin
      if (interval_write) begin
        rotations <= SCRUB_INTERVAL_WIDTH'(1);
      end else if (rotation && interval != '0) begin
        rotations <= last ? SCRUB_INTERVAL_WIDTH'(1) : rotations + 1'b1;
      end
      if (interval == '0) begin
        due <= 1'b0;
      end else if (rotation && last) begin
        due <= 1'b1;
      end else if (step) begin
        due <= 1'b0;
      end
    end
  end

  // Position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_index <= '0;
      set <= '0;
      row <= 1'b0;
    end else if (step) begin
      row <= ~row;
      if (row) begin
        set <= set + 1'b1;
        if (set == '1) begin
          way_index <= (32'(way_index) == WAYS - 1) ? '0 : way_index + 1'b1;
        end
      end
    end
  end

  always_comb begin
    way = '0;
    way[way_index] = 1'b1;
  end

endmodule
