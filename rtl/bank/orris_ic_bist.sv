// March C- engine for every SRAM of one bank, driving the BIST side of the wrappers.
// A march_start pulse runs March C- over 64 addresses on all SRAMs at once, first with a
// solid and then with a checkerboard background, and compares each read word in the
// following cycle. The mismatch of each SRAM is registered, and the first failing SRAM
// and address are kept a cycle later. Every run ends with a sweep that writes each tag
// word invalid with a good code, and that sweep also runs alone after reset.

module orris_ic_bist #(
  parameter int WAYS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 march_start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic [3:0]           fail_sram,
  output logic [5:0]           fail_addr,
  output logic [WAYS-1:0]      tag_ce,
  output logic                 tag_we,
  output logic [4:0]           tag_addr,
  output logic [45:0]          tag_wd,
  input  logic [WAYS*46-1:0]   tag_rd,
  output logic [WAYS-1:0]      data_ce,
  output logic                 data_we,
  output logic [5:0]           data_addr,
  output logic [255:0]         data_wd,
  input  logic [WAYS*256-1:0]  data_rd,
  output logic [WAYS-1:0]      check_ce,
  output logic                 check_we,
  output logic [5:0]           check_addr,
  output logic [20:0]          check_wd,
  input  logic [WAYS*21-1:0]   check_rd
);

  localparam int SRAMS = 3 * WAYS;

  // March elements in run order
  localparam logic [2:0] UP_WRITE_0 = 3'd0;
  localparam logic [2:0] UP_READ_0_WRITE_1 = 3'd1;
  localparam logic [2:0] UP_READ_1_WRITE_0 = 3'd2;
  localparam logic [2:0] DOWN_READ_0_WRITE_1 = 3'd3;
  localparam logic [2:0] DOWN_READ_1_WRITE_0 = 3'd4;
  localparam logic [2:0] READ_0 = 3'd5;
  localparam logic [2:0] TAG_SWEEP = 3'd6;

  // Background B writes 0101.. for a 0, so every even bit is inverted
  localparam logic [255:0] EVEN_BITS = {128{2'b01}};

  logic             gated_clk;
  logic [2:0]       element;
  logic             background;
  logic [5:0]       address;
  logic             second;
  logic             compare_tag;
  logic             compare_data;
  logic             compare_polarity;
  logic             compare_background;
  logic [5:0]       compare_address;
  logic [5:0]       mismatch_address;

  logic             element_reads;
  logic             element_writes;
  logic             descending;
  logic             read_polarity;
  logic             write_polarity;
  logic             sweeping;
  logic             reading;
  logic             writing;
  logic             last_op;
  logic             last_address;
  logic [2:0]       next_element;
  logic             next_descending;
  logic [5:0]       start_address;
  logic [6:0]       sweep_check;
  logic [45:0]      sweep_word;
  logic [255:0]     write_word;
  logic [255:0]     expected;
  logic [SRAMS-1:0] mismatch;
  logic [SRAMS-1:0] mismatch_q;
  logic [3:0]       first_sram;

  // Engine clock
  // The gate also opens in reset, because the synchronous reset must still
  // reach these registers when the engine sits idle with the clock stopped.
  orris_ic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | march_start | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Element decode
  always_comb begin
    element_reads = 1'b1;
    element_writes = 1'b1;
    descending = 1'b0;
    read_polarity = 1'b0;
    write_polarity = 1'b0;
    case (element)
      UP_WRITE_0: begin
        element_reads = 1'b0;
      end
      UP_READ_0_WRITE_1: begin
        write_polarity = 1'b1;
      end
      UP_READ_1_WRITE_0: begin
        read_polarity = 1'b1;
      end
      DOWN_READ_0_WRITE_1: begin
        descending = 1'b1;
        write_polarity = 1'b1;
      end
      DOWN_READ_1_WRITE_0: begin
        descending = 1'b1;
        read_polarity = 1'b1;
      end
      READ_0: begin
        element_writes = 1'b0;
      end
      default: begin
        element_reads = 1'b0;
      end
    endcase
  end

  assign sweeping = element == TAG_SWEEP;
  assign reading = busy & element_reads & ~second;
  assign writing = busy & element_writes & (second | ~element_reads);
  assign last_op = second | ~(element_reads & element_writes);

  always_comb begin
    if (descending) begin
      last_address = address == 6'd0;
    end else if (sweeping) begin
      last_address = address == 6'd31;
    end else begin
      last_address = address == 6'd63;
    end
  end

  // Background A ends by starting background B, and B ends in the tag sweep
  always_comb begin
    next_element = element + 3'd1;
    if (element == READ_0 && background) begin
      next_element = TAG_SWEEP;
    end else if (element == READ_0) begin
      next_element = UP_WRITE_0;
    end
  end

  assign next_descending = next_element == DOWN_READ_0_WRITE_1 || next_element == DOWN_READ_1_WRITE_0;
  assign start_address = next_descending ? 6'd63 : 6'd0;

  // Sequence
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      element <= TAG_SWEEP;
      background <= 1'b0;
      address <= 6'd0;
      second <= 1'b0;
    end else if (march_start) begin
      busy <= 1'b1;
      element <= UP_WRITE_0;
      background <= 1'b0;
      address <= 6'd0;
      second <= 1'b0;
    end else if (busy && !last_op) begin
      second <= 1'b1;
    end else if (busy && last_address && sweeping) begin
      busy <= 1'b0;
      second <= 1'b0;
    end else if (busy && last_address) begin
      element <= next_element;
      background <= background | (element == READ_0);
      address <= start_address;
      second <= 1'b0;
    end else if (busy) begin
      address <= descending ? address - 6'd1 : address + 6'd1;
      second <= 1'b0;
    end
  end

  // SRAM side
  orris_ic_ecc_tag_encode u_sweep_code (
    .data  (27'd0),
    .check (sweep_check)
  );

  assign sweep_word = {12'd0, sweep_check, 27'd0};
  assign write_word = {256{write_polarity}} ^ (background ? EVEN_BITS : 256'd0);

  assign tag_ce = {WAYS{(reading | writing) & ~address[5]}};
  assign tag_we = writing;
  assign tag_addr = address[4:0];
  assign tag_wd = sweeping ? sweep_word : write_word[45:0];

  assign data_ce = {WAYS{(reading | writing) & ~sweeping}};
  assign data_we = writing;
  assign data_addr = address;
  assign data_wd = write_word;

  assign check_ce = {WAYS{(reading | writing) & ~sweeping}};
  assign check_we = writing;
  assign check_addr = address;
  assign check_wd = write_word[20:0];

  // Read tracking
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      compare_tag <= 1'b0;
      compare_data <= 1'b0;
      compare_polarity <= 1'b0;
      compare_background <= 1'b0;
      compare_address <= 6'd0;
    end else begin
      compare_tag <= reading & ~address[5] & ~march_start;
      compare_data <= reading & ~march_start;
      compare_polarity <= read_polarity;
      compare_background <= background;
      compare_address <= address;
    end
  end

  // Compare, straight from the SRAM outputs
  assign expected = {256{compare_polarity}} ^ (compare_background ? EVEN_BITS : 256'd0);

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign mismatch[3*way] = compare_tag & (|(tag_rd[46*way +: 46] ^ expected[45:0]));
    assign mismatch[3*way+1] = compare_data & (|(data_rd[256*way +: 256] ^ expected));
    assign mismatch[3*way+2] = compare_data & (|(check_rd[21*way +: 21] ^ expected[20:0]));
  end

  // Mismatches registered before the first one is picked
  always_ff @(posedge gated_clk) begin
    if (!rst_n || march_start) begin
      mismatch_q <= '0;
    end else begin
      mismatch_q <= mismatch;
    end
  end

  always_ff @(posedge gated_clk) begin
    mismatch_address <= compare_address;
  end

  always_comb begin
    first_sram = 4'd0;
    for (int index = SRAMS - 1; index >= 0; index--) begin
      if (mismatch_q[index]) begin
        first_sram = 4'(index);
      end
    end
  end

  // Results
  // The sweep after reset runs with background 0 and a march sweep with
  // background 1, so done is set from the background as the sweep ends.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || march_start) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_sram <= 4'd0;
      fail_addr <= 6'd0;
    end else begin
      if (busy && last_address && sweeping) begin
        done <= background;
      end
      if (!fail && |mismatch_q) begin
        fail <= 1'b1;
        fail_sram <= first_sram;
        fail_addr <= mismatch_address;
      end
    end
  end

endmodule
