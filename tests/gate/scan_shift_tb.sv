// Scan shift testbench for the bank or the top netlist (ORRIS_SCAN_TOP)

module orris_ic_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef ORRIS_SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 16;
`endif
  localparam int MAX_LENGTH = 8000;
  localparam int MARGIN = 256;
  localparam int MIN_COMPARED = 128;
  localparam real PERIOD_NS = 10.0;
  localparam real SPREAD_LIMIT = 0.01;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef ORRIS_SCAN_TOP
  orris_ic dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_req_valid     (8'd0),
    .core_req_addr      (320'd0),
    .core_req_domain    (16'd0),
    .core_req_ready     (),
    .core_rsp_valid     (),
    .core_rsp_data      (),
    .core_rsp_parity    (),
    .core_rsp_error     (),
    .sm_lockstep_error  (),
    .sm_ecc_corrected   (),
    .sm_ecc_uncorrected (),
    .l2_miss_valid      (),
    .l2_miss_addr       (),
    .l2_miss_id         (),
    .l2_miss_ready      (1'b0),
    .l2_fill_valid      (1'b0),
    .l2_fill_id         (5'd0),
    .l2_fill_beat       (1'b0),
    .l2_fill_data       (256'd0),
    .l2_fill_parity     (32'd0),
    .l2_fill_error      (1'b0),
    .l2_fill_config     (1'b0),
    .l2_fill_ready      (),
    .tck                (1'b0),
    .tms                (1'b1),
    .tdi                (1'b0),
    .trst_n             (1'b0),
    .tdo                (),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  orris_ic_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_req_valid  (4'd0),
    .lane_req_addr   (128'd0),
    .lane_req_domain (8'd0),
    .lane_req_ready  (),
    .lane_rsp_queued (),
    .lane_rsp_take   (4'd0),
    .lane_rsp_valid  (),
    .lane_rsp_data   (),
    .lane_rsp_parity (),
    .lane_rsp_error  (),
    .miss_valid      (),
    .miss_line       (),
    .miss_lane       (),
    .miss_take       (1'b0),
    .fill_valid      (1'b0),
    .fill_lane       (2'd0),
    .fill_beat       (1'b0),
    .fill_data       (256'd0),
    .fill_parity     (32'd0),
    .fill_error      (1'b0),
    .fill_config     (1'b0),
    .fill_free       (),
    .bist_start      (1'b0),
    .bist_busy       (),
    .bist_done       (),
    .bist_fail       (),
    .bist_fail_sram  (),
    .bist_fail_addr  (),
    .inject_status   (),
    .ecc_corrected   (),
    .ecc_uncorrected (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // Expected chains, from the description once the trace has matched it
  int expected_length[CHAINS];
  int expected_inversion[CHAINS];

  task automatic read_expected();
    string path;
    int file;
    int index;
    int length;
    int inversion;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d\n", index, length, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH || inversion < 0 ||
          inversion > 1) begin
        $display("SCAN SHIFT FAIL: bad line in %s: %0d %0d %0d", path, index, length, inversion);
        $fatal(1);
      end
      expected_length[index] = length;
      expected_inversion[index] = inversion;
      count++;
    end
    if (!$feof(file)) begin
      $display("SCAN SHIFT FAIL: unreadable line %0d in %s", count + 1, path);
      $fatal(1);
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] < 0) begin
        $display("SCAN SHIFT FAIL: %s gives no length for chain %0d (%0d lines read)", path, chain, count);
        $fatal(1);
      end
    end
  endtask

  // Pattern, one xorshift32 stream per chain
  bit pattern[CHAINS][MAX_LENGTH + MARGIN];
  logic observed[CHAINS][MAX_LENGTH + MARGIN];

  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int bit_index = 0; bit_index < MAX_LENGTH + MARGIN; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[31];
      end
    end
  endtask

  function automatic string polarity_name(int inversion);
    return (inversion < 0) ? "no match" : (inversion ? "inverting" : "non-inverting");
  endfunction

  // Shortest delay at which the output repeats the input for every later bit
  function automatic int measure(int chain, int total, output int inversion);
    for (int delay = 0; delay <= total - MIN_COMPARED; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int bit_index = delay; bit_index < total && matched; bit_index++) begin
          if (observed[chain][bit_index] !== (pattern[chain][bit_index - delay] ^ polarity[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          inversion = polarity;
          return delay;
        end
      end
    end
    inversion = -1;
    return -1;
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int total;
    int failures;
    int measured[CHAINS];
    int inversion;
    int mismatches;
    int shortest;
    int longest;
    real spread;

    read_expected();
    make_patterns();
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total = (expected_length[chain] > total) ? expected_length[chain] : total;
    end
    total += MARGIN;

    // Shift mode: scan_in changes 1 ns after the rising edge, scan_out is read 1 ns before it
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    @(posedge clk);
    for (int cycle = 0; cycle < total; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      @(posedge clk);
    end

    // observed[c] is read before the edge that takes pattern[c], so a chain of n flops gives pattern[c - n]
    failures = 0;
    shortest = MAX_LENGTH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = measure(chain, total, inversion);
      mismatches = 0;
      for (int bit_index = expected_length[chain]; bit_index < total; bit_index++) begin
        if (observed[chain][bit_index] !== (pattern[chain][bit_index - expected_length[chain]]
                                            ^ expected_inversion[chain][0])) begin
          mismatches++;
        end
      end
      if (measured[chain] == expected_length[chain] && inversion == expected_inversion[chain] &&
          mismatches == 0) begin
        $display("chain %0d: %0d flops, %s, %0d bits compared, PASS", chain, measured[chain],
                 polarity_name(inversion), total - expected_length[chain]);
      end else begin
        $display("chain %0d: measured %0d flops (%s), expected %0d (%s), %0d of %0d bits wrong at the expected length, FAIL",
                 chain, measured[chain], polarity_name(inversion), expected_length[chain],
                 polarity_name(expected_inversion[chain]),
                 mismatches, total - expected_length[chain]);
        failures++;
      end
      if (measured[chain] > 0) begin
        shortest = (measured[chain] < shortest) ? measured[chain] : shortest;
        longest = (measured[chain] > longest) ? measured[chain] : longest;
      end
    end

    // Lengths within 1% of each other, (longest - shortest) / shortest
    spread = (longest > 0) ? real'(longest - shortest) / real'(shortest) : 1.0;
    $display("chain lengths %0d to %0d, spread %0.2f%%, %s", shortest, longest, 100.0 * spread,
             (spread <= SPREAD_LIMIT) ? "PASS" : "FAIL");
    if (spread > SPREAD_LIMIT) begin
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, total);
    end else begin
      $display("SCAN SHIFT FAIL: %0d problem(s)", failures);
    end
    $finish;
  end

endmodule
