// Self-checking top-level testbench of Orris-IC

module orris_ic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import orris_ic_model::*;
  import orris_ic_tb_pkg::*;

  // Bench limits
  localparam int RESET_GRACE = 8;
  localparam int RESET_PORT_DELAY = 4;
  localparam int REQUEST_TIMEOUT = 8000;
  localparam int RUN_CYCLE_LIMIT = 60000;
  localparam real RUN_TIME_LIMIT_NS = 100000.0;
  // The workload run measures four stream windows of 20,000 cycles
  localparam int WORKLOAD_CYCLE_LIMIT = 120000;
  localparam real WORKLOAD_TIME_LIMIT_NS = 200000.0;
  localparam int SCRUB_LONG_CYCLE_LIMIT = 290000;
  localparam real SCRUB_LONG_TIME_LIMIT_NS = 290000.0;
  localparam int BIST_SETTLE = 64;
  localparam int INJECT_LEAD = 16;
  localparam int FILL_WAIT_LIMIT = 100;
  localparam int WINDOW_CYCLES = 2048;
  localparam int STREAM_WINDOW_CYCLES = 20000;
  localparam int NEIGHBOUR_INTERVAL = 2;
  localparam int NEIGHBOUR_HOLD_INTERVAL = 1000;
  localparam int NEIGHBOUR_GAP_LIMIT = 4 * NEIGHBOUR_INTERVAL * 16;
  localparam int NEIGHBOUR_WAIT_LIMIT = 256 * NEIGHBOUR_INTERVAL * 16 + 1024;
  localparam logic [25:0] FRESH_TAG_BASE = 26'h200_0000;
  localparam int TAG_DATA_BITS = 27;

  // DUT ports
  logic          clk;
  logic          rst_n;
  logic [7:0]    core_req_valid;
  logic [319:0]  core_req_addr;
  logic [15:0]   core_req_domain;
  logic [3:0]    core_req_ready;
  logic [3:0]    core_rsp_valid;
  logic [1023:0] core_rsp_data;
  logic [127:0]  core_rsp_parity;
  logic [3:0]    core_rsp_error;
  logic [3:0]    sm_lockstep_error;
  logic [7:0]    sm_ecc_corrected;
  logic [7:0]    sm_ecc_uncorrected;
  logic          l2_miss_valid;
  logic [33:0]   l2_miss_addr;
  logic [4:0]    l2_miss_id;
  logic          l2_miss_ready;
  logic          l2_fill_valid;
  logic [4:0]    l2_fill_id;
  logic          l2_fill_beat;
  logic [255:0]  l2_fill_data;
  logic [31:0]   l2_fill_parity;
  logic          l2_fill_error;
  logic          l2_fill_config;
  logic          l2_fill_ready;
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          trst_n;
  logic          tdo;
  logic          scan_en;
  logic          test_mode;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  longint cycle;

  orris_ic dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_req_valid     (core_req_valid),
    .core_req_addr      (core_req_addr),
    .core_req_domain    (core_req_domain),
    .core_req_ready     (core_req_ready),
    .core_rsp_valid     (core_rsp_valid),
    .core_rsp_data      (core_rsp_data),
    .core_rsp_parity    (core_rsp_parity),
    .core_rsp_error     (core_rsp_error),
    .sm_lockstep_error  (sm_lockstep_error),
    .sm_ecc_corrected   (sm_ecc_corrected),
    .sm_ecc_uncorrected (sm_ecc_uncorrected),
    .l2_miss_valid      (l2_miss_valid),
    .l2_miss_addr       (l2_miss_addr),
    .l2_miss_id         (l2_miss_id),
    .l2_miss_ready      (l2_miss_ready),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_id         (l2_fill_id),
    .l2_fill_beat       (l2_fill_beat),
    .l2_fill_data       (l2_fill_data),
    .l2_fill_parity     (l2_fill_parity),
    .l2_fill_error      (l2_fill_error),
    .l2_fill_config     (l2_fill_config),
    .l2_fill_ready      (l2_fill_ready),
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .trst_n             (trst_n),
    .tdo                (tdo),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  orris_ic_tb_jtag jtag (
    .clk_cycle (cycle),
    .tdo       (tdo),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n)
  );

  // Run options
  string test_name;
  longint unsigned seed;
  real period_ns;
  real high_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
  end

  // clk, split so that high plus low is exactly the period at 1 ps resolution
  initial begin
    clk = 1'b0;
    #0.001;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Bench state
  orris_ic_reference model;
  orris_ic_tb_l2 l2;
  orris_ic_tb_random drive_random;
  orris_ic_tb_random choice;

  int failures;
  int run_cycle_limit;
  real run_time_limit_ns;
  bit checking;
  bit in_reset;
  int reset_low;
  bit resetting;
  int reset_age;
  longint reset_fall_cycle;
  longint release_cycle;
  bit awaiting_ready;
  bit ecc_allowed;
  int ecc_corrected_count[BANKS];
  int ecc_uncorrected_count[BANKS];
  int lockstep_pulses;
  int lockstep_expected_pulses;
  longint response_total;
  bit miss_held;
  logic [33:0] held_miss_addr;
  logic [4:0] held_miss_id;
  int fill_wait;
  int fill_wait_max;
  bit fill_open;
  logic [4:0] fill_open_id;
  int pair_responses[PAIRS];
  longint response_cycle[PAIRS];

  // Latency windows
  bit measure_idle;
  bit measure_loaded;
  longint loaded_start;
  bit [DOMAINS-1:0] loaded_domains;
  int idle_max;
  int loaded_max;
  int idle_count;
  int loaded_count;
  int last_hit_latency[PAIRS];

  // Request drivers, one queue per pair
  typedef struct packed {
    logic [39:0] address;
    logic [1:0]  domain;
  } fetch_t;

  fetch_t pending[PAIRS][$];
  bit request_hold;
  int mismatch_left[PAIRS];
  int mismatch_kind[PAIRS];
  int mismatch_bit[PAIRS];

  // Streams feed the drivers from a list, in order or at random, with gaps and fresh lines
  localparam int STREAM_OFF = 0;
  localparam int STREAM_IN_ORDER = 1;
  localparam int STREAM_SHUFFLED = 2;

  int stream_mode[PAIRS];
  logic [39:0] stream_list[PAIRS][$];
  int stream_index[PAIRS];
  int stream_gap[PAIRS];
  int stream_domain[PAIRS];
  int stream_fresh[PAIRS];
  logic [25:0] fresh_tag;

  // Failure and end of run
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d, %s)", message, cycle, test_name);
    failures++;
  endfunction

  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (failures > 0) begin
        end_run();
      end
    end
  end

  // Simulated-time watchdog, for a run that stops waiting on clk. A run may raise its limit before the
  // first one runs out.
  initial begin
    #(RUN_TIME_LIMIT_NS);
    while ($realtime < run_time_limit_ns) begin
      #(run_time_limit_ns - $realtime);
    end
    fail("watchdog: simulated time limit");
    end_run();
  end

  function automatic logic [39:0] fresh_address(int bank, int set, bit row);
    fresh_tag = fresh_tag + 26'd1;
    return fetch_address(fresh_tag, set, bank, row);
  endfunction

  function automatic void stream_top_up(int pair);
    logic [39:0] address;
    int domain;
    if (stream_mode[pair] == STREAM_OFF || pending[pair].size() >= 2) begin
      return;
    end
    if (stream_gap[pair] > 0 && drive_random.percent(stream_gap[pair])) begin
      return;
    end
    if (stream_fresh[pair] > 0 && drive_random.percent(stream_fresh[pair])) begin
      address = fresh_address(drive_random.below(BANKS), drive_random.below(SETS), drive_random.below(2) == 1);
    end else if (stream_mode[pair] == STREAM_IN_ORDER) begin
      address = stream_list[pair][stream_index[pair] % stream_list[pair].size()];
    end else begin
      address = stream_list[pair][drive_random.below(stream_list[pair].size())];
    end
    stream_index[pair]++;
    domain = (stream_domain[pair] < 0) ? drive_random.below(DOMAINS) : stream_domain[pair];
    address[4:0] = 5'(drive_random.below(32));
    pending[pair].push_back({address, 2'(domain)});
  endfunction

  // Port monitor and drivers, one process so that every edge is handled in a fixed order
  always @(posedge clk) begin
    orris_ic_tb_beat beat;
    orris_ic_request request;
    bit fill_taken;
    bit hit;
    int latency;
    string error;
    bit [PAIRS-1:0] mismatch;
    bit [PAIRS-1:0] expected_pulses;
    logic [39:0] address_a;
    logic [39:0] address_b;
    logic [1:0] domain_a;
    logic [1:0] domain_b;
    bit valid_a;
    bit valid_b;

    cycle = cycle + 1;

    if (checking) begin
      // Requests taken
      for (int p = 0; p < PAIRS; p++) begin
        if (core_req_valid[2*p] && core_req_ready[p]) begin
          void'(model.accept(p, core_req_addr[80*p +: 40], core_req_domain[4*p +: 2], cycle));
          if (pending[p].size() > 0) begin
            void'(pending[p].pop_front());
          end
        end
      end

      // Responses
      for (int p = 0; p < PAIRS; p++) begin
        if (core_rsp_valid[p]) begin
          error = model.respond(p, core_rsp_data[256*p +: 256], core_rsp_parity[32*p +: 32],
                                core_rsp_error[p], cycle, latency, hit, request);
          if (error != "") begin
            fail(error);
          end
          response_total++;
          pair_responses[p]++;
          response_cycle[p] = cycle;
          if (request != null && hit) begin
            last_hit_latency[p] = latency;
          end
          if (request != null && hit && measure_idle) begin
            idle_count++;
            if (latency > idle_max) begin
              idle_max = latency;
            end
          end
          if (request != null && hit && measure_loaded && request.accept_cycle >= loaded_start &&
              loaded_domains[request.domain]) begin
            loaded_count++;
            if (latency > loaded_max) begin
              loaded_max = latency;
            end
          end
        end
      end

      // Miss port, held until taken and owned by a waiting request
      if (resetting) begin
        miss_held = 0;
      end
      if (miss_held && !(l2_miss_valid && l2_miss_addr == held_miss_addr && l2_miss_id == held_miss_id)) begin
        fail($sformatf("l2_miss changed before l2_miss_ready (was %09h id %02h)", held_miss_addr, held_miss_id));
      end
      miss_held = 0;
      if (l2_miss_valid && l2_miss_ready) begin
        error = l2.take_miss(cycle, l2_miss_addr, l2_miss_id);
        if (error != "") begin
          fail(error);
        end
      end else if (l2_miss_valid) begin
        miss_held = 1;
        held_miss_addr = l2_miss_addr;
        held_miss_id = l2_miss_id;
      end

      // Lockstep flags, two cycles after the copies differ
      expected_pulses = model.lockstep_expected(cycle);
      if (!resetting && sm_lockstep_error != expected_pulses) begin
        fail($sformatf("sm_lockstep_error %04b, expected %04b", sm_lockstep_error, expected_pulses));
      end
      lockstep_pulses += $countones(sm_lockstep_error);
      lockstep_expected_pulses += $countones(expected_pulses);

      // ECC reports
      for (int b = 0; b < BANKS; b++) begin
        ecc_corrected_count[b] += sm_ecc_corrected[b];
        ecc_uncorrected_count[b] += sm_ecc_uncorrected[b];
      end
      if (!ecc_allowed && (sm_ecc_corrected != 0 || sm_ecc_uncorrected != 0)) begin
        fail($sformatf("ECC report without an injected error (corrected %08b, uncorrected %08b)",
                       sm_ecc_corrected, sm_ecc_uncorrected));
      end

      // Nothing moves while the clk domain is in reset
      if (in_reset) begin
        if (core_req_ready != 0 || l2_fill_ready || l2_miss_valid || core_rsp_valid != 0) begin
          fail($sformatf("port active in reset: core_req_ready %04b l2_fill_ready %0b l2_miss_valid %0b core_rsp_valid %04b",
                         core_req_ready, l2_fill_ready, l2_miss_valid, core_rsp_valid));
        end
      end

      // Ports stay closed until the tag sweep can have ended
      if (awaiting_ready && rst_n && cycle > reset_fall_cycle + longint'(RESET_PORT_DELAY)) begin
        if (core_req_ready != 0 || l2_fill_ready) begin
          if (cycle - release_cycle < longint'(TAG_SWEEP_CYCLES)) begin
            fail($sformatf("ports open %0d cycles after rst_n release, before a tag sweep could end (core_req_ready %04b, l2_fill_ready %0b)",
                           cycle - release_cycle, core_req_ready, l2_fill_ready));
          end
          awaiting_ready = 0;
        end else if (l2_miss_valid || core_rsp_valid != 0) begin
          fail($sformatf("l2_miss_valid %0b core_rsp_valid %04b after rst_n, before the ports opened", l2_miss_valid,
                         core_rsp_valid));
        end
      end

      // Watchdogs
      if (model.outstanding_count() > 0 && cycle - model.oldest_accept_cycle() > longint'(REQUEST_TIMEOUT)) begin
        fail($sformatf("watchdog: a request accepted at cycle %0d has no response", model.oldest_accept_cycle()));
      end
      if (cycle > longint'(run_cycle_limit)) begin
        fail("watchdog: run cycle limit");
      end
    end

    // Fill port
    fill_taken = l2_fill_valid && l2_fill_ready;
    if (l2_fill_valid && !l2_fill_ready) begin
      fill_wait++;
      if (fill_wait > fill_wait_max) begin
        fill_wait_max = fill_wait;
      end
    end else begin
      fill_wait = 0;
    end

    // Beat 1 follows beat 0 of its fill with no packet or other id between them
    if (l2_fill_valid && fill_open && (l2_fill_config || !l2_fill_beat || l2_fill_id != fill_open_id)) begin
      fail($sformatf("L2 sent %s id %02h beat %0d between the beats of the fill for id %02h",
                     l2_fill_config ? "a configuration packet" : "a fill", l2_fill_id, l2_fill_beat, fill_open_id));
    end
    if (fill_taken) begin
      fill_open = !l2_fill_config && !l2_fill_beat;
      fill_open_id = l2_fill_id;
    end

    // Reset bookkeeping. A pulse shorter than the grace resets the clk domain all the same, so what was in
    // flight is forgotten at the same point after the fall, whatever rst_n does by then.
    if (!rst_n && !resetting) begin
      resetting = 1;
      reset_age = 0;
      reset_fall_cycle = cycle;
      l2.reset();
      fill_open = 0;
    end
    if (resetting) begin
      reset_age++;
      if (reset_age == RESET_GRACE) begin
        model.reset_clk(cycle);
        for (int p = 0; p < PAIRS; p++) begin
          pending[p].delete();
        end
        l2.reset();
        checking = 1;
        in_reset = !rst_n;
        miss_held = 0;
      end
      if (rst_n && reset_age >= RESET_GRACE) begin
        resetting = 0;
      end
    end
    if (!rst_n) begin
      reset_low++;
    end else if (reset_low > 0) begin
      reset_low = 0;
      in_reset = 0;
      release_cycle = cycle;
      awaiting_ready = 1;
      model.invalidate_lines(cycle);
    end

    // Drive the next cycle
    l2_fill_valid <= 1'b0;
    l2_fill_config <= 1'b0;
    l2_fill_error <= 1'b0;
    l2_miss_ready <= 1'b0;
    if (rst_n && checking && !resetting) begin
      beat = l2.step(cycle, fill_taken);
      if (beat != null) begin
        l2_fill_valid <= 1'b1;
        l2_fill_id <= beat.id;
        l2_fill_beat <= beat.beat;
        l2_fill_data <= beat.data;
        l2_fill_parity <= beat.parity;
        l2_fill_error <= beat.error;
        l2_fill_config <= beat.config_packet;
      end
      l2_miss_ready <= drive_random.percent(l2.miss_ready_percent);
    end

    for (int p = 0; p < PAIRS; p++) begin
      valid_a = 0;
      address_a = core_req_addr[80*p +: 40];
      domain_a = core_req_domain[4*p +: 2];
      if (rst_n && checking && !resetting && !request_hold) begin
        stream_top_up(p);
        if (pending[p].size() > 0) begin
          valid_a = 1;
          address_a = pending[p][0].address;
          domain_a = pending[p][0].domain;
        end
      end
      valid_b = valid_a;
      address_b = address_a;
      domain_b = domain_a;
      if (mismatch_left[p] > 0) begin
        mismatch_left[p]--;
        case (mismatch_kind[p])
          0: valid_b = !valid_a;
          1: address_b[mismatch_bit[p]] = !address_a[mismatch_bit[p]];
          2: domain_b[mismatch_bit[p] % 2] = !domain_a[mismatch_bit[p] % 2];
          default: begin
            address_b[mismatch_bit[p]] = !address_a[mismatch_bit[p]];
            domain_b = ~domain_a;
          end
        endcase
      end
      mismatch[p] = copies_differ(valid_a, address_a, domain_a, valid_b, address_b, domain_b);
      core_req_valid[2*p] <= valid_a;
      core_req_valid[2*p+1] <= valid_b;
      core_req_addr[80*p +: 40] <= address_a;
      core_req_addr[80*p+40 +: 40] <= address_b;
      core_req_domain[4*p +: 2] <= domain_a;
      core_req_domain[4*p+2 +: 2] <= domain_b;
    end
    model.lockstep_sample(cycle + 1, mismatch);
  end

  // Test steps run on the falling edge of clk, so they never race the monitor

  task automatic step_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fetch(input int pair, input logic [39:0] address, input int domain);
    pending[pair].push_back({address, 2'(domain)});
  endtask

  function automatic bit quiet();
    for (int p = 0; p < PAIRS; p++) begin
      if (pending[p].size() > 0) begin
        return 0;
      end
    end
    return model.outstanding_count() == 0;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!quiet()) begin
      step_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: requests still outstanding after %0d cycles", what, limit));
        step_cycles(1);
      end
    end
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (core_req_ready != 4'hf) begin
      step_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("core_req_ready not high %0d cycles after reset", limit));
        step_cycles(1);
      end
    end
  endtask

  task automatic stop_streams();
    for (int p = 0; p < PAIRS; p++) begin
      stream_mode[p] = STREAM_OFF;
    end
  endtask

  // trst_n starts high so that its fall is an event for the TAP's asynchronous reset
  task automatic power_on();
    rst_n = 1'b0;
    jtag.set_trst(1'b0);
    step_cycles(2);
    jtag.set_trst(1'b1);
    step_cycles(20);
    rst_n = 1'b1;
    wait_ready(200);
    step_cycles(2);
  endtask

  task automatic clk_reset(input int length);
    rst_n = 1'b0;
    step_cycles(length);
    rst_n = 1'b1;
  endtask

  // Configuration packets go out on the fill port, and a slot table write waits for slot 0
  task automatic send_config(input int bank, input logic [255:0] data);
    l2.queue_config(3'(bank), data);
    wait_fill_port_idle(2000);
    step_cycles(24);
  endtask

  task automatic wait_fill_port_idle(input int limit);
    int waited;
    waited = 0;
    while (l2.queued.size() > 0 || l2.outgoing.size() > 0) begin
      step_cycles(1);
      waited++;
      if (waited > limit) begin
        fail("fill port blocked");
        step_cycles(1);
      end
    end
  endtask

  task automatic expect_misses(input int baseline, input int count, input string what);
    if (l2.misses - baseline != count) begin
      fail($sformatf("%s: %0d misses on the L2 port, expected %0d", what, l2.misses - baseline, count));
    end
  endtask

  task automatic expect_ecc(input int bank, input int corrected_before, input int uncorrected_before,
                            input int corrected, input int uncorrected, input string what);
    if (ecc_corrected_count[bank] - corrected_before != corrected ||
        ecc_uncorrected_count[bank] - uncorrected_before != uncorrected) begin
      fail($sformatf("%s: bank %0d reported %0d corrected and %0d uncorrected, expected %0d and %0d", what,
                     bank, ecc_corrected_count[bank] - corrected_before,
                     ecc_uncorrected_count[bank] - uncorrected_before, corrected, uncorrected));
    end
  endtask

  // Fetch every address once from one pair and wait for all answers
  task automatic fetch_all(input int pair, input logic [39:0] addresses[$], input int domain);
    foreach (addresses[i]) begin
      fetch(pair, addresses[i], domain);
    end
    wait_quiet(4000, "fetch_all");
  endtask

  // Workload set of a pair, 8 sets of its own over all banks and both rows, with the bank changing fastest
  typedef logic [39:0] address_list_t[$];

  function automatic address_list_t workload_list(int pair, logic [25:0] tag_base);
    address_list_t list;
    for (int k = 0; k < 128; k++) begin
      list.push_back(fetch_address(tag_base + 26'(pair), 8*pair + (k / 16) % 8, (k + 2*pair) % BANKS,
                                   ((k / 8) % 2) == 1));
    end
    return list;
  endfunction

  // JTAG steps

  task automatic read_status(input int length, output logic [STATUS_BITS-1:0] status,
                             output longint update_cycle);
    logic [3:0] captured;
    logic [127:0] data_out;
    jtag.shift_ir(IR_BIST_STATUS, captured);
    update_cycle = jtag.update_ir_cycle;
    jtag.idle(4);
    jtag.shift_dr(length, '0, data_out);
    status = data_out[STATUS_BITS-1:0];
    if (!status_valid(status)) begin
      fail("BIST status snapshot not valid 4 tck after Update-IR");
    end
  endtask

  task automatic start_bist(output longint start_cycle);
    logic [3:0] captured;
    jtag.shift_ir(IR_BIST_START, captured);
    start_cycle = jtag.update_ir_cycle;
    model.invalidate_lines(start_cycle + longint'(BIST_SETTLE));
  endtask

  // Poll the first status bits until every bank is done
  task automatic wait_bist_done(input longint start_cycle, output longint done_cycle);
    logic [STATUS_BITS-1:0] status;
    longint update_cycle;
    longint busy_cycle;
    done_cycle = 0;
    busy_cycle = start_cycle;
    while (done_cycle == 0) begin
      read_status(3, status, update_cycle);
      if (status_valid(status) && status_done(status)) begin
        done_cycle = update_cycle;
      end else if (update_cycle - start_cycle > longint'(BIST_CYCLE_LIMIT)) begin
        fail($sformatf("BIST not done %0d cycles after BIST_START", BIST_CYCLE_LIMIT));
        step_cycles(1);
      end else begin
        busy_cycle = update_cycle;
      end
    end
    $display("BIST done between %0d and %0d cycles after BIST_START", busy_cycle - start_cycle,
             done_cycle - start_cycle);
  endtask

  // BIST behind drains that owed fills hold up. Every bank in the other half from first_bank has one miss
  // whose fill the L2 holds back. The pair that owns it then hits in bank first_bank + k, and that response
  // waits in the lane queue until the miss is answered, which holds up the drain there. After the start each
  // pair puts a cached line of bank first_bank + p at the head of its skid, with one more behind it. No bank
  // takes them before its drain, March C- and sweep are over, so the heads are answered no earlier than that,
  // and as misses.
  task automatic held_drain_run(input int first_bank, input logic [39:0] cached[$]);
    logic [STATUS_BITS-1:0] status;
    longint start_cycle;
    longint done_cycle;
    longint update_cycle;
    longint fills_released;
    int responses_before[PAIRS];
    int bank;
    int owner;
    int waited;
    for (int p = 0; p < PAIRS; p++) begin
      responses_before[p] = pair_responses[p];
    end
    l2.hold_all = 1;
    for (int k = 0; k < PAIRS; k++) begin
      bank = (first_bank + k) % BANKS;
      owner = (bank + 2) % PAIRS;
      fetch(owner, fresh_address((bank + PAIRS) % BANKS, 9, 1'b0), 0);
      fetch(owner, cached[bank], 1);
    end
    waited = 0;
    while (l2.waiting.size() < PAIRS) begin
      step_cycles(1);
      waited++;
      if (waited > 400) begin
        fail("held misses never reached the L2");
        step_cycles(1);
      end
    end
    step_cycles(40);

    start_bist(start_cycle);
    while (cycle < start_cycle + longint'(BIST_SETTLE) + 16) begin
      step_cycles(1);
    end
    for (int p = 0; p < PAIRS; p++) begin
      fetch(p, cached[(first_bank + p) % BANKS], 1);
      fetch(p, cached[(first_bank + p + PAIRS) % BANKS], 1);
    end
    step_cycles(40);
    fills_released = cycle;
    l2.hold_all = 0;

    while (cycle < fills_released + longint'(MARCH_CYCLES + TAG_SWEEP_CYCLES)) begin
      step_cycles(1);
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_responses[p] - responses_before[p] != 2) begin
        fail($sformatf("pair %0d got %0d responses within %0d cycles of the fills that ended the drains, expected 2",
                       p, pair_responses[p] - responses_before[p], MARCH_CYCLES + TAG_SWEEP_CYCLES));
      end
    end
    wait_bist_done(start_cycle, done_cycle);
    read_status(3, status, update_cycle);
    if (!status_pass(status)) begin
      fail("BIST behind held drains did not pass");
    end
    wait_quiet(2000, "held drains");
  endtask

  task automatic check_idcode(input string what);
    logic [127:0] data_out;
    jtag.shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, data_out[31:0], IDCODE_VALUE));
    end
  endtask

  // Runs

  // Pair p streams its list in order in domain p, until every pair has sent its list twice
  task automatic warm_up_streams();
    for (int p = 0; p < PAIRS; p++) begin
      stream_domain[p] = p;
      stream_index[p] = 0;
      stream_mode[p] = STREAM_IN_ORDER;
    end
    while (stream_index[0] < 2 * stream_list[0].size() || stream_index[1] < 2 * stream_list[1].size() ||
           stream_index[2] < 2 * stream_list[2].size() || stream_index[3] < 2 * stream_list[3].size()) begin
      step_cycles(1);
    end
    step_cycles(32);
  endtask

  // A random multiple of 64 KB
  function automatic logic [39:0] stream_base();
    logic [39:0] base;
    base = 40'(choice.next());
    base[15:0] = '0;
    return base;
  endfunction

  // Pair p fetches in domain p a sequential 4 KB stream (128 words, 64 lines) from bases[p], starting 4p
  // words in, over and over, with L2 latency 5 to 30. Warm up until every word has been fetched twice,
  // then measure 20,000 cycles: at least the required rate, and no miss, since every line has been
  // fetched.
  task automatic measure_streams(input logic [39:0] bases[PAIRS], input string what);
    longint window_start;
    longint responses_start;
    int misses_start;
    real rate;
    l2.latency_min = 5;
    l2.latency_max = 30;
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p].delete();
      for (int k = 0; k < 128; k++) begin
        stream_list[p].push_back(bases[p] + 40'(32 * ((4 * p + k) % 128)));
      end
    end
    warm_up_streams();
    window_start = cycle;
    responses_start = response_total;
    misses_start = l2.misses;
    step_cycles(STREAM_WINDOW_CYCLES);
    rate = real'(response_total - responses_start) / real'(cycle - window_start);
    stop_streams();
    wait_quiet(2000, {what, " drain"});
    $display("FIGURE %s_fetches_per_cycle %0.3f", what, rate);
    $display("FIGURE %s_window_misses %0d", what, l2.misses - misses_start);
    if (rate < FETCH_RATE_LIMIT) begin
      fail($sformatf("%s: fetches_per_cycle %0.3f below %0.1f, %0d misses in %0d cycles", what, rate,
                     FETCH_RATE_LIMIT, l2.misses - misses_start, STREAM_WINDOW_CYCLES));
    end
    expect_misses(misses_start, 0, {what, " window"});
  endtask

  // Sustained hits from all pairs and domains
  task automatic test_workload();
    logic [39:0] base;
    logic [39:0] bases[PAIRS];
    longint window_start;
    longint responses_start;
    int misses_start;
    real rate;
    run_cycle_limit = WORKLOAD_CYCLE_LIMIT;
    run_time_limit_ns = WORKLOAD_TIME_LIMIT_NS;
    power_on();
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = workload_list(p, 26'h100);
    end
    warm_up_streams();
    window_start = cycle;
    loaded_start = cycle;
    responses_start = response_total;
    misses_start = l2.misses;
    loaded_domains = '1;
    measure_loaded = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    step_cycles(WINDOW_CYCLES);
    rate = real'(response_total - responses_start) / real'(cycle - window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    expect_misses(misses_start, 0, "workload window");
    stop_streams();
    wait_quiet(2000, "workload drain");
    measure_loaded = 0;

    $display("FIGURE fetches_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_loaded_cycles %0d", loaded_max);
    if (rate < FETCH_RATE_LIMIT) begin
      fail($sformatf("fetches_per_cycle %0.3f below %0.1f", rate, FETCH_RATE_LIMIT));
    end
    if (loaded_max > LOADED_HIT_LIMIT) begin
      fail($sformatf("loaded hit latency %0d above %0d", loaded_max, LOADED_HIT_LIMIT));
    end
    if (loaded_count < 4000) begin
      fail($sformatf("only %0d hits measured under load", loaded_count));
    end

    // Four sequential streams on the reset configuration, as in the specification's Throughput section.
    // B_p + p x 8 KB, with B_p a random multiple of 64 KB: streams 0 and 2 then share sets 0 to 7 of
    // every bank and streams 1 and 3 sets 16 to 23, two lines to a set of four ways.
    for (int p = 0; p < PAIRS; p++) begin
      bases[p] = stream_base() + 40'(p * 8192);
    end
    measure_streams(bases, "stream");

    // The same streams on masks that split the ways, domains 0 and 2 on ways 0 and 1 and domains 1 and 3
    // on ways 2 and 3, from B_p alone: all four streams use sets 0 to 7 of every bank, two lines to a
    // set in ways 0 and 1 and two in ways 2 and 3. Measured from a reset, and again from a reset after
    // each pair has first streamed 16 KB of other addresses in its domain for 6,000 cycles.
    for (int start = 0; start < 2; start++) begin
      power_on();
      send_config(0, way_mask_packet(1'b1, 8'h03, 8'h0c, 8'h03, 8'h0c));
      step_cycles(50);
      if (start == 1) begin
        for (int p = 0; p < PAIRS; p++) begin
          base = stream_base();
          stream_list[p].delete();
          for (int k = 0; k < 512; k++) begin
            stream_list[p].push_back(base + 40'(32 * k));
          end
          stream_domain[p] = p;
          stream_index[p] = 0;
          stream_mode[p] = STREAM_IN_ORDER;
        end
        step_cycles(6000);
        stop_streams();
        wait_quiet(2000, "other addresses");
      end
      for (int p = 0; p < PAIRS; p++) begin
        bases[p] = stream_base();
      end
      measure_streams(bases, (start == 0) ? "split_stream" : "split_stream_after_other");
    end
  endtask

  // Idle hits at every slot phase, and a hit behind an older miss of its pair
  task automatic test_latency();
    logic [39:0] warm[$];
    logic [39:0] older;
    logic [39:0] younger;
    int misses_before;
    int phase_fastest[PAIRS];
    int phase_slowest[PAIRS];
    power_on();
    for (int k = 0; k < 16; k++) begin
      warm.push_back(fetch_address(26'h40 + 26'(k), k + 3, k % BANKS, 1'b0));
      warm.push_back(fetch_address(26'h40 + 26'(k), k + 3, k % BANKS, 1'b1));
    end
    fetch_all(0, warm, 0);

    measure_idle = 1;
    for (int k = 0; k < 48; k++) begin
      step_cycles(3 + (k % 17));
      fetch(k % PAIRS, warm[choice.below(warm.size())], choice.below(DOMAINS));
      wait_quiet(200, "idle hit");
    end

    // Idle hits at each of the 16 slot phases with the scrubber stopped, so that slot 0 is an idle slot like
    // the others and every phase must give the same latency. Pair p hits bank p, then bank p + 4.
    send_config(0, scrub_packet(1'b1, 16'd0));
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < PAIRS; p++) begin
        phase_fastest[p] = 0;
        phase_slowest[p] = 0;
      end
      for (int phase = 0; phase < 16; phase++) begin
        while (cycle % 16 != longint'(phase)) begin
          step_cycles(1);
        end
        for (int p = 0; p < PAIRS; p++) begin
          last_hit_latency[p] = 0;
          fetch(p, warm[2 * (p + PAIRS * half) + phase % 2], p);
        end
        wait_quiet(200, "idle hit at one slot phase");
        for (int p = 0; p < PAIRS; p++) begin
          if (phase == 0 || last_hit_latency[p] < phase_fastest[p]) begin
            phase_fastest[p] = last_hit_latency[p];
          end
          if (last_hit_latency[p] > phase_slowest[p]) begin
            phase_slowest[p] = last_hit_latency[p];
          end
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (phase_fastest[p] == 0 || phase_fastest[p] != phase_slowest[p]) begin
          fail($sformatf("bank %0d: idle hits from pair %0d took %0d to %0d cycles over the 16 slot phases",
                         p + PAIRS * half, p, phase_fastest[p], phase_slowest[p]));
        end
      end
    end

    // The younger hit counts from the older miss's response
    l2.latency_min = 80;
    l2.latency_max = 80;
    for (int p = 0; p < PAIRS; p++) begin
      older = fresh_address(5, 20 + p, 1'b0);
      younger = warm[2*p];
      misses_before = l2.misses;
      fetch(p, older, p);
      fetch(p, younger, p);
      wait_quiet(400, "hit behind a miss");
      expect_misses(misses_before, 1, "hit behind a miss");
      step_cycles(5);
    end
    measure_idle = 0;

    $display("FIGURE hit_latency_idle_cycles %0d", idle_max);
    if (idle_max > IDLE_HIT_LIMIT) begin
      fail($sformatf("idle hit latency %0d above %0d", idle_max, IDLE_HIT_LIMIT));
    end
    if (idle_count < 52) begin
      fail($sformatf("only %0d idle hits measured", idle_count));
    end
  endtask

  // TAP instructions and a BIST run from idle
  task automatic test_bist();
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [127:0] pattern;
    logic [3:0] bypass_codes[3];
    logic [STATUS_BITS-1:0] status;
    logic [39:0] warm[$];
    longint start_cycle;
    longint done_cycle;
    longint update_cycle;
    int misses_before;
    logic [39:0] hammered[$];
    longint responses_start;
    longint responses_settled;
    int bank;
    power_on();
    for (int k = 0; k < 8; k++) begin
      warm.push_back(fetch_address(26'h55, k, k, 1'b0));
    end
    fetch_all(1, warm, 1);

    // IDCODE is selected by trst_n
    check_idcode("after trst_n");

    // Instruction capture and BYPASS, including an unused code
    bypass_codes[0] = IR_BYPASS;
    bypass_codes[1] = 4'b0000;
    bypass_codes[2] = 4'b0110;
    pattern = 128'h0000_0000_0000_0000_0000_0000_0000_b5a3;
    foreach (bypass_codes[i]) begin
      jtag.shift_ir(bypass_codes[i], captured);
      if (captured[1:0] !== IR_CAPTURE[1:0]) begin
        fail($sformatf("IR capture %04b, bits 1:0 must be 01", captured));
      end
      jtag.shift_dr(17, pattern, data_out);
      if (data_out[0] !== 1'b0 || data_out[16:1] !== pattern[15:0]) begin
        fail($sformatf("BYPASS with IR %04b shifted %05h", bypass_codes[i], data_out[16:0]));
      end
    end
    jtag.shift_ir(IR_IDCODE, captured);
    check_idcode("IDCODE instruction");

    // Scans through Pause-IR and Pause-DR, then a reset by TMS alone
    jtag.scan(1'b1, 4, 128'(IR_BYPASS), 1, data_out);
    if (data_out[1:0] !== IR_CAPTURE[1:0]) begin
      fail($sformatf("IR capture %04b through Pause-IR", data_out[3:0]));
    end
    jtag.scan(1'b0, 17, pattern, 6, data_out);
    if (data_out[0] !== 1'b0 || data_out[16:1] !== pattern[15:0]) begin
      fail($sformatf("BYPASS through Pause-DR shifted %05h", data_out[16:0]));
    end
    jtag.go_idle();
    jtag.scan(1'b0, 32, '0, 20, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %08h after a TMS reset, through Pause-DR", data_out[31:0]));
    end

    // An IR scan that shifts nothing updates the captured code, which is IDCODE
    jtag.shift_ir(IR_BYPASS, captured);
    jtag.scan(1'b1, 0, '0, -1, data_out);
    check_idcode("IR scan from Capture-IR straight to Exit1-IR");

    // No run has completed since reset
    read_status(3, status, update_cycle);
    if (status_done(status)) begin
      fail("BIST status shows done before any run");
    end

    // BIST_START from idle, and an injection during the run is turned away
    start_bist(start_cycle);
    step_cycles(300);
    l2.queue_config(3'd6, inject_packet(INJECT_DATA, 0, 1, 1'b0, 3, 0, 1'b0));
    wait_bist_done(start_cycle, done_cycle);

    // The count runs from the tck edge that enters Update-IR of BIST_START to the one that enters
    // Update-IR of the first BIST_STATUS whose snapshot shows done. Both ends include the same
    // synchronizer delay, and the second end can be up to one poll (22 tck, about 470 cycles) late.
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    if (done_cycle - start_cycle > longint'(BIST_CYCLE_LIMIT)) begin
      fail($sformatf("BIST took %0d cycles", done_cycle - start_cycle));
    end

    read_status(STATUS_BITS, status, update_cycle);
    if (!status_done(status) || !status_pass(status)) begin
      fail($sformatf("BIST status done %0b pass %0b", status_done(status), status_pass(status)));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (status_bank_fail(status, b)) begin
        fail($sformatf("bank %0d reports a BIST failure", b));
      end
      if (status_inject(status, b) != ((b == 6) ? INJECT_BIST_RUNNING : INJECT_IDLE)) begin
        fail($sformatf("bank %0d inject status %0d", b, status_inject(status, b)));
      end
    end

    // Every line is invalid after the run
    misses_before = l2.misses;
    fetch_all(1, warm, 1);
    expect_misses(misses_before, warm.size(), "first fetch after BIST");
    misses_before = l2.misses;
    fetch_all(1, warm, 1);
    expect_misses(misses_before, 0, "second fetch after BIST");

    // Two runs behind held drains, so that every bank is once at the head of a skid
    held_drain_run(0, warm);
    held_drain_run(PAIRS, warm);

    // BIST_START while every pair fetches cached lines of one bank back to back. The requests that reached
    // the bank are answered before March C- starts, and nothing more is answered until the run is over.
    for (int trial = 0; trial < 2; trial++) begin
      bank = 2 + 3 * trial;
      hammered.delete();
      for (int k = 0; k < 8; k++) begin
        hammered.push_back(fetch_address(26'h56, 8 + k, bank, k[0]));
      end
      fetch_all(0, hammered, 0);
      for (int p = 0; p < PAIRS; p++) begin
        stream_list[p] = hammered;
        stream_domain[p] = p;
        stream_gap[p] = 0;
        stream_fresh[p] = 0;
        stream_mode[p] = STREAM_SHUFFLED;
      end
      step_cycles(100 + 7 * trial);
      responses_start = response_total;
      start_bist(start_cycle);
      while (cycle < start_cycle + longint'(BIST_SETTLE)) begin
        step_cycles(1);
      end
      stop_streams();
      responses_settled = response_total;
      while (cycle < start_cycle + longint'(MARCH_CYCLES)) begin
        step_cycles(1);
      end
      if (response_total != responses_settled) begin
        fail($sformatf("bank %0d: %0d responses between the drain and the end of March C-", bank,
                       response_total - responses_settled));
      end
      if (responses_settled == responses_start) begin
        fail($sformatf("bank %0d: no response drained after BIST_START", bank));
      end
      wait_bist_done(start_cycle, done_cycle);
      read_status(3, status, update_cycle);
      if (!status_pass(status)) begin
        fail($sformatf("BIST under back-to-back fetches to bank %0d did not pass", bank));
      end
      wait_quiet(2000, "fetches held over BIST");
    end
  endtask

  // BIST started over live traffic with misses outstanding, trst_n in the middle of the run, and injections
  // around a start
  task automatic test_bist_traffic();
    logic [39:0] kept[$];
    logic [STATUS_BITS-1:0] status;
    longint start_cycle;
    longint done_cycle;
    longint update_cycle;
    int misses_before;
    int owed;
    power_on();
    for (int k = 0; k < 8; k++) begin
      kept.push_back(fetch_address(26'h66, 30, k, 1'b1));
    end
    fetch_all(2, kept, 2);
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = workload_list(p, 26'h120);
      stream_domain[p] = -1;
      stream_gap[p] = 20;
      stream_fresh[p] = 10;
      stream_mode[p] = STREAM_SHUFFLED;
    end
    l2.latency_min = 30;
    l2.latency_max = 90;
    step_cycles(600);
    while (l2.waiting.size() < 2) begin
      step_cycles(1);
    end

    owed = l2.waiting.size();
    if (model.outstanding_count() == 0) begin
      fail("no request outstanding at BIST_START");
    end
    start_bist(start_cycle);
    $display("BIST_START with %0d fills owed and %0d requests outstanding", owed, model.outstanding_count());
    step_cycles(500);
    jtag.set_trst(1'b0);
    #(50.0);
    jtag.set_trst(1'b1);
    wait_bist_done(start_cycle, done_cycle);
    read_status(3, status, update_cycle);
    if (!status_pass(status)) begin
      fail("BIST under traffic did not pass");
    end
    stop_streams();
    wait_quiet(4000, "traffic after BIST");

    // Lines cached before the run must miss
    misses_before = l2.misses;
    fetch_all(2, kept, 2);
    expect_misses(misses_before, kept.size(), "first fetch after BIST");
    misses_before = l2.misses;
    fetch_all(2, kept, 2);
    expect_misses(misses_before, 0, "second fetch after BIST");

    injection_at_start();
  endtask

  // INJECT packets for all eight banks go out back to back, INJECT_LEAD cycles after Update-IR of BIST_START,
  // so that the start reaches the banks while the packets are being applied. Every bank holds a miss whose
  // fill the L2 keeps back, so the drains last until a status snapshot has been read. In that snapshot a bank
  // that applied its packet before the start shows busy, done or cancelled, and one that applied it later
  // shows rejected. The first must end as done or cancelled, and the second stays rejected.
  task automatic injection_at_start();
    logic [STATUS_BITS-1:0] status;
    longint start_cycle;
    longint done_cycle;
    longint update_cycle;
    longint previous_update;
    int drain_status[BANKS];
    int final_status;
    int early;
    int late;
    int waited;

    l2.hold_all = 1;
    for (int b = 0; b < BANKS; b++) begin
      fetch(b % PAIRS, fresh_address(b, 27, 1'b0), 0);
    end
    waited = 0;
    while (l2.waiting.size() < BANKS) begin
      step_cycles(1);
      waited++;
      if (waited > 400) begin
        fail("held misses never reached the L2");
        step_cycles(1);
      end
    end

    previous_update = jtag.update_ir_cycle;
    fork
      start_bist(start_cycle);
      begin
        while (jtag.update_ir_cycle == previous_update) begin
          step_cycles(1);
        end
        step_cycles(INJECT_LEAD);
        for (int b = 0; b < BANKS; b++) begin
          l2.queue_config(3'(b), inject_packet(INJECT_DATA, 1, 27, 1'b1, 40 + b, 0, 1'b0));
        end
      end
    join
    read_status(STATUS_BITS, status, update_cycle);
    if (status_done(status)) begin
      fail("BIST done still set in the drain, so the start never reached the banks");
    end
    early = 0;
    late = 0;
    for (int b = 0; b < BANKS; b++) begin
      drain_status[b] = status_inject(status, b);
      $display("bank %0d: injection status %0d in the drain", b, drain_status[b]);
      if (drain_status[b] == INJECT_BIST_RUNNING) begin
        late++;
      end else if (drain_status[b] >= INJECT_BUSY && drain_status[b] <= INJECT_CANCELLED) begin
        early++;
      end else begin
        fail($sformatf("bank %0d: injection status %0d in the drain, so its packet was not applied", b,
                       drain_status[b]));
      end
    end
    if (early == 0 || late == 0) begin
      fail($sformatf("%0d injections applied before BIST_START and %0d after, so the start fell outside the packets",
                     early, late));
    end

    l2.hold_all = 0;
    wait_bist_done(start_cycle, done_cycle);
    read_status(STATUS_BITS, status, update_cycle);
    if (!status_pass(status)) begin
      fail("BIST with injections around the start did not pass");
    end
    for (int b = 0; b < BANKS; b++) begin
      final_status = status_inject(status, b);
      if (drain_status[b] == INJECT_BIST_RUNNING && final_status != INJECT_BIST_RUNNING) begin
        fail($sformatf("bank %0d: injection rejected in the drain ended with status %0d", b, final_status));
      end else if (drain_status[b] != INJECT_BIST_RUNNING && final_status != INJECT_DONE &&
                   final_status != INJECT_CANCELLED) begin
        fail($sformatf("bank %0d: injection applied before BIST_START (status %0d in the drain) ended with status %0d, not done or cancelled",
                       b, drain_status[b], final_status));
      end
    end
    wait_quiet(2000, "held misses over injections");
  endtask

  // rst_n alone over traffic, stray fills, a changed image, and rst_n after a BIST run
  task automatic test_reset_clk();
    logic [39:0] warm[PAIRS][$];
    logic [39:0] late;
    logic [39:0] split;
    int waited;
    logic [STATUS_BITS-1:0] status;
    longint start_cycle;
    longint done_cycle;
    longint update_cycle;
    int misses_before;
    power_on();
    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < 12; k++) begin
        warm[p].push_back(fetch_address(26'h70 + 26'(p), 4*p + k / 7, k % 7, k[0]));
      end
      foreach (warm[p][i]) begin
        fetch(p, warm[p][i], p);
      end
    end
    wait_quiet(4000, "warm");

    // Traffic with misses owed when rst_n falls
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = warm[p];
      stream_domain[p] = p;
      stream_fresh[p] = 25;
      stream_gap[p] = 10;
      stream_mode[p] = STREAM_SHUFFLED;
    end
    l2.latency_min = 40;
    l2.latency_max = 90;
    step_cycles(300);
    while (l2.waiting.size() < 2 || model.outstanding_count() < 4) begin
      step_cycles(1);
    end
    $display("rst_n with %0d fills owed and %0d requests outstanding", l2.waiting.size(),
             model.outstanding_count());
    stop_streams();
    request_hold = 1;
    rst_n = 1'b0;
    step_cycles(20);

    // The L2 image changes across the reset, so a stale hit returns old data
    model.epoch++;
    for (int p = 0; p < PAIRS; p++) begin
      foreach (warm[p][i]) begin
        fetch(p, warm[p][i], p);
      end
      l2.queue_stray({3'd7, 2'(p)});
    end
    l2.latency_min = 10;
    l2.latency_max = 60;
    misses_before = l2.misses;
    rst_n = 1'b1;
    request_hold = 0;
    wait_quiet(4000, "fetches presented at release");
    expect_misses(misses_before, 4 * 12, "fetches after rst_n");
    wait_fill_port_idle(200);

    // The stray fills must not answer these misses
    misses_before = l2.misses;
    for (int p = 0; p < PAIRS; p++) begin
      late = fresh_address(7, 11 + p, p[0]);
      fetch(p, late, p);
    end
    wait_quiet(1000, "misses after stray fills");
    expect_misses(misses_before, 4, "misses after stray fills");

    // rst_n between the two beats of a fill. The L2 forgets the miss, and the line fetched again after the
    // reset misses once and carries the new image.
    split = fresh_address(3, 14, 1'b0);
    l2.latency_min = 4;
    l2.latency_max = 4;
    l2.hold_second_beat = 1;
    fetch(0, split, 0);
    waited = 0;
    while (!(l2.outgoing.size() == 1 && !l2.outgoing[0].config_packet && l2.outgoing[0].beat)) begin
      step_cycles(1);
      waited++;
      if (waited > 400) begin
        fail("beat 0 of the split fill was never taken");
        step_cycles(1);
      end
    end
    step_cycles(4);
    request_hold = 1;
    rst_n = 1'b0;
    step_cycles(20);
    model.epoch++;
    l2.hold_second_beat = 0;
    rst_n = 1'b1;
    request_hold = 0;
    wait_ready(200);
    misses_before = l2.misses;
    fetch(0, split, 0);
    wait_quiet(400, "line of a split fill after rst_n");
    expect_misses(misses_before, 1, "line of a split fill after rst_n");

    // A finished BIST run must not start again at rst_n
    start_bist(start_cycle);
    wait_bist_done(start_cycle, done_cycle);
    step_cycles(10);
    clk_reset(20);
    wait_ready(200);
    for (int p = 0; p < PAIRS; p++) begin
      foreach (warm[p][i]) begin
        fetch(p, warm[p][i], p);
      end
    end
    wait_quiet(4000, "warm after second rst_n");
    misses_before = l2.misses;
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = warm[p];
      stream_domain[p] = p;
      stream_fresh[p] = 0;
      stream_gap[p] = 0;
      stream_mode[p] = STREAM_SHUFFLED;
    end
    loaded_start = cycle;
    loaded_domains = '1;
    measure_loaded = 1;
    read_status(3, status, update_cycle);
    if (status_done(status)) begin
      fail("BIST done after rst_n, so a run started again");
    end
    stop_streams();
    wait_quiet(2000, "drain");
    measure_loaded = 0;
    expect_misses(misses_before, 0, "hits after rst_n that followed BIST");
    if (loaded_max > LOADED_HIT_LIMIT) begin
      fail($sformatf("loaded hit latency %0d above %0d after rst_n", loaded_max, LOADED_HIT_LIMIT));
    end

    // A one-cycle rst_n pulse under traffic, after a BIST run, resets as much as a long one
    start_bist(start_cycle);
    wait_bist_done(start_cycle, done_cycle);
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = warm[p];
      stream_domain[p] = p;
      stream_fresh[p] = 25;
      stream_gap[p] = 10;
      stream_mode[p] = STREAM_SHUFFLED;
    end
    l2.latency_min = 40;
    l2.latency_max = 90;
    step_cycles(200);
    while (l2.waiting.size() < 2 || model.outstanding_count() < 4) begin
      step_cycles(1);
    end
    stop_streams();
    request_hold = 1;
    rst_n = 1'b0;
    step_cycles(1);
    rst_n = 1'b1;
    model.epoch++;
    step_cycles(RESET_GRACE);
    request_hold = 0;
    misses_before = l2.misses;
    for (int p = 0; p < PAIRS; p++) begin
      foreach (warm[p][i]) begin
        fetch(p, warm[p][i], p);
      end
    end
    wait_quiet(4000, "fetches after a one-cycle rst_n");
    expect_misses(misses_before, 4 * 12, "fetches after a one-cycle rst_n");
    read_status(3, status, update_cycle);
    if (status_done(status)) begin
      fail("BIST still done after a one-cycle rst_n");
    end
  endtask

  // trst_n alone with tck parked, after one BIST run
  task automatic test_reset_tck();
    logic [39:0] warm[PAIRS][$];
    logic [STATUS_BITS-1:0] status;
    longint start_cycle;
    longint done_cycle;
    longint update_cycle;
    int misses_before;
    power_on();
    start_bist(start_cycle);
    wait_bist_done(start_cycle, done_cycle);

    for (int p = 0; p < PAIRS; p++) begin
      for (int k = 0; k < 16; k++) begin
        warm[p].push_back(fetch_address(26'h90 + 26'(p), 8*p + k / 8, k % 8, k[0]));
      end
      foreach (warm[p][i]) begin
        fetch(p, warm[p][i], p);
      end
    end
    wait_quiet(4000, "warm");

    misses_before = l2.misses;
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = warm[p];
      stream_domain[p] = p;
      stream_gap[p] = 0;
      stream_fresh[p] = 0;
      stream_mode[p] = STREAM_SHUFFLED;
    end
    loaded_start = cycle;
    loaded_domains = '1;
    measure_loaded = 1;
    step_cycles(300);
    jtag.enter_pause_dr();
    jtag.park();
    jtag.set_trst(1'b0);
    step_cycles(200);
    jtag.set_trst(1'b1);
    step_cycles(300);
    jtag.resume();
    step_cycles(1600);
    stop_streams();
    wait_quiet(2000, "drain");
    measure_loaded = 0;
    expect_misses(misses_before, 0, "hits across trst_n");
    if (loaded_max > LOADED_HIT_LIMIT) begin
      fail($sformatf("loaded hit latency %0d above %0d across trst_n", loaded_max, LOADED_HIT_LIMIT));
    end

    // The TAP is back on IDCODE and the clk side kept its BIST result
    check_idcode("after trst_n with tck parked");
    read_status(3, status, update_cycle);
    if (!status_done(status) || !status_pass(status)) begin
      fail("BIST result lost at trst_n");
    end
  endtask

  // The second fetch of a line comes k cycles after the L2 is let send the line's fill (k = 0 to 12), so that
  // over the tries it meets the MSHR waiting for the fill, writing the line and already free. The line is
  // fetched from the L2 exactly once each time.
  task automatic fetch_behind_fill(input int first_pair, input int second_pair, input bit second_row,
                                   input int bank, input string what);
    logic [39:0] line;
    int misses_before;
    int waited;
    for (int k = 0; k <= 12; k++) begin
      line = fresh_address(bank, 25, 1'b0);
      l2.held_lines[line_of(line)] = 1;
      misses_before = l2.misses;
      fetch(first_pair, line, 0);
      waited = 0;
      while (!l2.line_waiting(line_of(line))) begin
        step_cycles(1);
        waited++;
        if (waited > 400) begin
          fail($sformatf("%s: miss never reached the L2", what));
          step_cycles(1);
        end
      end
      l2.release_line(line_of(line));
      step_cycles(k);
      fetch(second_pair, {line[39:6], second_row, 5'b0}, 0);
      wait_quiet(400, what);
      expect_misses(misses_before, 1, $sformatf("%s, %0d cycles after the fill was let go", what, k));
    end
  endtask

  // In-order cases within one lane and across pairs
  task automatic test_order();
    logic [39:0] line_l;
    logic [39:0] line_m;
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [39:0] line_c;
    logic [39:0] line_x;
    logic [39:0] line_y;
    logic [39:0] line_z;
    logic [39:0] warm[$];
    int misses_before;
    int corrected_before;
    int uncorrected_before;
    orris_ic_tb_miss_record second_miss;
    logic [39:0] bad_lines[$];
    logic [39:0] behind_lines[$];
    logic [39:0] marked_lines[$];
    logic [39:0] owed_lines[$];
    int corrected_counts[BANKS];
    int first;
    int waited;
    power_on();
    ecc_allowed = 1;
    send_config(0, scrub_packet(1'b1, 16'd0));
    send_config(0, way_mask_packet(1'b1, 8'h01, 8'h02, 8'h04, 8'h08));
    l2.latency_min = 60;
    l2.latency_max = 60;

    // Miss then hit in one lane
    line_m = fetch_address(26'h301, 5, 2, 1'b0);
    warm.delete();
    warm.push_back(line_m);
    fetch_all(0, warm, 0);
    line_l = fetch_address(26'h302, 4, 2, 1'b1);
    misses_before = l2.misses;
    fetch(0, line_l, 0);
    fetch(0, line_m, 0);
    wait_quiet(400, "miss then hit");
    expect_misses(misses_before, 1, "miss then hit");

    // Conversion behind a miss. Pair 1 misses A and fetches C of the same set right behind it, where C holds
    // an uncorrectable row 0 in way 1. C is looked up again while A's line is being written, converts there
    // and is fetched once, after A. Each try is in another bank and slot phase.
    l2.latency_min = 1;
    l2.latency_max = 1;
    for (int trial = 0; trial < 4; trial++) begin
      line_c = fetch_address(26'h320, 12, trial, 1'b0);
      warm.delete();
      warm.push_back(line_c);
      fetch_all(1, warm, 1);
      send_config(trial, inject_packet(INJECT_DATA, 1, 12, 1'b0, 3, 77, 1'b1));
      step_cycles(48 + 5 * trial);
      line_a = fresh_address(trial, 12, 1'b0);
      misses_before = l2.misses;
      uncorrected_before = ecc_uncorrected_count[trial];
      l2.miss_log.delete();
      fetch(1, line_a, 0);
      fetch(1, line_c, 0);
      wait_quiet(400, "conversion behind a miss");
      expect_misses(misses_before, 2, $sformatf("bank %0d, conversion behind a miss", trial));
      if (l2.miss_log.size() == 2 &&
          (l2.miss_log[0].line != line_of(line_a) || l2.miss_log[1].line != line_of(line_c))) begin
        fail($sformatf("bank %0d: the converted line went to the L2 before the older miss", trial));
      end
      if (ecc_uncorrected_count[trial] == uncorrected_before) begin
        fail($sformatf("bank %0d: no uncorrectable report for the line behind a miss", trial));
      end
    end

    // Miss behind a conversion. Pair 0 fetches C, which holds an uncorrectable row 0, and B of the same set
    // right behind it. B misses before C converts, but only C is the oldest of the lane, so the L2 sees C's
    // miss first.
    for (int trial = 0; trial < 4; trial++) begin
      line_c = fetch_address(26'h321, 13, 4 + trial, 1'b0);
      warm.delete();
      warm.push_back(line_c);
      fetch_all(0, warm, 1);
      send_config(4 + trial, inject_packet(INJECT_DATA, 1, 13, 1'b0, 3, 77, 1'b1));
      step_cycles(48 + 5 * trial);
      line_b = fresh_address(4 + trial, 13, 1'b0);
      misses_before = l2.misses;
      uncorrected_before = ecc_uncorrected_count[4 + trial];
      l2.miss_log.delete();
      fetch(0, line_c, 0);
      fetch(0, line_b, 0);
      wait_quiet(400, "miss behind a conversion");
      expect_misses(misses_before, 2, $sformatf("bank %0d, miss behind a conversion", 4 + trial));
      if (l2.miss_log.size() == 2 &&
          (l2.miss_log[0].line != line_of(line_c) || l2.miss_log[1].line != line_of(line_b))) begin
        fail($sformatf("bank %0d: the younger miss went to the L2 before the conversion", 4 + trial));
      end
      if (ecc_uncorrected_count[4 + trial] == uncorrected_before) begin
        fail($sformatf("bank %0d: no uncorrectable report for the converted line", 4 + trial));
      end
    end

    // Line fetched again while its fill is written
    fetch_behind_fill(0, 0, 1'b0, 7, "same line again in one lane");
    fetch_behind_fill(0, 0, 1'b1, 7, "row 1 behind row 0 in one lane");
    fetch_behind_fill(0, 1, 1'b1, 7, "row 1 from another pair");
    l2.latency_min = 60;
    l2.latency_max = 60;

    // Uncorrectable row 0, then row 1 of the same line and a hit on another set
    line_a = fetch_address(26'h303, 6, 3, 1'b0);
    line_b = fetch_address(26'h303, 7, 3, 1'b0);
    line_c = fetch_address(26'h303, 8, 3, 1'b1);
    warm.delete();
    warm.push_back(line_a);
    warm.push_back(line_b);
    warm.push_back(line_c);
    fetch_all(1, warm, 0);
    send_config(3, inject_packet(INJECT_DATA, 0, 6, 1'b0, 3, 77, 1'b1));
    step_cycles(48);
    misses_before = l2.misses;
    corrected_before = ecc_corrected_count[3];
    uncorrected_before = ecc_uncorrected_count[3];
    fetch(1, line_a, 0);
    fetch(1, {line_a[39:6], 1'b1, 5'b0}, 0);
    wait_quiet(400, "uncorrectable row 0 then row 1");
    expect_misses(misses_before, 1, "uncorrectable row 0 then row 1");
    expect_ecc(3, corrected_before, uncorrected_before, 0, 1, "uncorrectable row 0 then row 1");

    send_config(3, inject_packet(INJECT_DATA, 0, 7, 1'b0, 140, 250, 1'b1));
    step_cycles(48);
    misses_before = l2.misses;
    corrected_before = ecc_corrected_count[3];
    uncorrected_before = ecc_uncorrected_count[3];
    fetch(1, line_b, 0);
    fetch(1, line_c, 0);
    wait_quiet(400, "uncorrectable row then a hit");
    expect_misses(misses_before, 1, "uncorrectable row then a hit");
    expect_ecc(3, corrected_before, uncorrected_before, 0, 1, "uncorrectable row then a hit");

    // Same line, then same set, from two pairs at once
    line_x = fetch_address(26'h304, 9, 4, 1'b0);
    misses_before = l2.misses;
    fetch(0, line_x, 3);
    fetch(1, line_x, 3);
    wait_quiet(400, "same line from two pairs");
    expect_misses(misses_before, 1, "same line from two pairs");
    line_y = fetch_address(26'h305, 9, 4, 1'b1);
    line_z = fetch_address(26'h306, 9, 4, 1'b0);
    misses_before = l2.misses;
    fetch(2, line_y, 1);
    fetch(3, line_z, 2);
    wait_quiet(400, "same set from two pairs");
    expect_misses(misses_before, 2, "same set from two pairs");
    misses_before = l2.misses;
    fetch(2, line_z, 2);
    fetch(3, line_y, 1);
    fetch(0, line_x, 3);
    wait_quiet(400, "same set again");
    expect_misses(misses_before, 0, "same set again");

    // Same missing line from two pairs, one to three cycles apart
    for (int gap = 1; gap <= 3; gap++) begin
      line_x = fresh_address(4, 26, 1'b0);
      misses_before = l2.misses;
      fetch(0, line_x, 3);
      step_cycles(gap);
      fetch(1, line_x, 3);
      wait_quiet(400, "same line from two pairs apart");
      expect_misses(misses_before, 1, $sformatf("same line from two pairs %0d cycles apart", gap));
    end

    // Miss behind a wait in one lane. Pair 1 misses X, and one to three cycles later pair 0 fetches X, which
    // waits for pair 1's MSHR, and Y (not cached) right behind it. Y is cancelled with the wait and must not
    // take pair 0's MSHR before X is answered.
    for (int gap = 1; gap <= 3; gap++) begin
      line_x = fresh_address(7, 27, 1'b0);
      line_y = fresh_address(7, 28, 1'b1);
      misses_before = l2.misses;
      fetch(1, line_x, 3);
      step_cycles(gap);
      fetch(0, line_x, 3);
      fetch(0, line_y, 3);
      wait_quiet(600, "miss behind a wait");
      expect_misses(misses_before, 2, $sformatf("miss behind a wait, %0d cycles apart", gap));
    end

    // Row 1 right behind a miss on row 0
    line_l = fetch_address(26'h307, 10, 5, 1'b0);
    misses_before = l2.misses;
    fetch(2, line_l, 1);
    fetch(2, {line_l[39:6], 1'b1, 5'b0}, 1);
    wait_quiet(400, "row 1 behind row 0");
    expect_misses(misses_before, 1, "row 1 behind row 0");

    // Miss L then miss M in one lane, where M reaches the L2 only after L's fill
    line_l = fetch_address(26'h308, 10, 6, 1'b0);
    line_m = fetch_address(26'h309, 11, 6, 1'b1);
    misses_before = l2.misses;
    l2.miss_log.delete();
    fetch(3, line_l, 2);
    fetch(3, line_m, 2);
    wait_quiet(600, "miss then miss");
    expect_misses(misses_before, 2, "miss then miss");
    if (l2.miss_log.size() == 2) begin
      second_miss = l2.miss_log[1];
      if (second_miss.line != line_of(line_m) || !l2.fill_done_cycle.exists(line_of(line_l)) ||
          second_miss.cycle <= l2.fill_done_cycle[line_of(line_l)]) begin
        fail("second miss of a lane went to the L2 before the first one's fill");
      end
    end

    // The other three pairs meet a line whose fill the L2 still owes, in every bank, with the MSHR in each
    // lane in turn. They wait and hit once the line is written, so each bank sends one miss. A tag error kept
    // in way 1 of the set is reported by every lookup there, which is no more than the miss, the three first
    // lookups and their three replays.
    for (int b = 0; b < BANKS; b++) begin
      marked_lines.push_back(fetch_address(26'h312, 18, b, 1'b0));
      fetch(b % PAIRS, marked_lines[b], 1);
    end
    wait_quiet(1000, "lines for kept tag errors");
    for (int b = 0; b < BANKS; b++) begin
      l2.queue_config(3'(b), inject_packet(INJECT_TAG, 1, 18, 1'b0, 3, 0, 1'b0));
    end
    wait_fill_port_idle(200);
    step_cycles(72);
    for (int trial = 0; trial < PAIRS; trial++) begin
      owed_lines.delete();
      misses_before = l2.misses;
      for (int b = 0; b < BANKS; b++) begin
        owed_lines.push_back(fresh_address(b, 18, 1'b0));
        l2.held_lines[line_of(owed_lines[b])] = 1;
        corrected_counts[b] = ecc_corrected_count[b];
        fetch((b + trial) % PAIRS, owed_lines[b], 0);
      end
      waited = 0;
      while (l2.waiting.size() < BANKS) begin
        step_cycles(1);
        waited++;
        if (waited > 400) begin
          fail("held misses never reached the L2");
          step_cycles(1);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 1; k < PAIRS; k++) begin
          fetch((b + trial + k) % PAIRS, owed_lines[b], 0);
        end
      end
      step_cycles(60);
      foreach (owed_lines[b]) begin
        l2.release_line(line_of(owed_lines[b]));
      end
      wait_quiet(1000, "lines met while their fills are owed");
      expect_misses(misses_before, BANKS, $sformatf("try %0d, lines met while their fills are owed", trial));
      for (int b = 0; b < BANKS; b++) begin
        if (ecc_corrected_count[b] == corrected_counts[b] || ecc_corrected_count[b] - corrected_counts[b] > 7) begin
          fail($sformatf("bank %0d, try %0d: %0d corrected reports from a miss and three waiting lookups", b, trial,
                         ecc_corrected_count[b] - corrected_counts[b]));
        end
      end
    end

    // Uncorrectable row 0 in every bank. In each try the first pair fetches it and one of its own cached
    // lines right behind, and the other three pairs fetch the same row 1 to 5 cycles later, so that over
    // seven tries every pair meets the conversion in every stage of the lookup. The line is fetched again
    // exactly once.
    l2.latency_min = 20;
    l2.latency_max = 40;
    for (int b = 0; b < BANKS; b++) begin
      bad_lines.push_back(fetch_address(26'h310, 16, b, 1'b0));
      behind_lines.push_back(fetch_address(26'h311, 17, b, 1'b1));
      fetch(b % PAIRS, bad_lines[b], 0);
      fetch(b % PAIRS, behind_lines[b], 0);
    end
    wait_quiet(1000, "lines for conversions");
    for (int trial = 0; trial < 7; trial++) begin
      for (int b = 0; b < BANKS; b++) begin
        l2.queue_config(3'(b), inject_packet(INJECT_DATA, 0, 16, 1'b0, 11 + trial, 90 + trial, 1'b1));
      end
      wait_fill_port_idle(200);
      step_cycles(72);
      for (int b = 0; b < BANKS; b++) begin
        first = (b + trial) % PAIRS;
        misses_before = l2.misses;
        uncorrected_before = ecc_uncorrected_count[b];
        for (int gap = 0; gap <= 5; gap++) begin
          if (gap == 0) begin
            fetch(first, bad_lines[b], 0);
          end
          if (gap == 1 + (trial + 2) % 5) begin
            fetch(first, behind_lines[b], 0);
          end
          for (int k = 0; k < 3; k++) begin
            if (gap == 1 + (trial + 3 * k) % 5) begin
              fetch((first + 1 + k) % PAIRS, bad_lines[b], 0);
            end
          end
          step_cycles(1);
        end
        wait_quiet(400, "conversion met by other pairs");
        expect_misses(misses_before, 1, $sformatf("bank %0d, try %0d, conversion met by other pairs", b, trial));
        if (ecc_uncorrected_count[b] == uncorrected_before) begin
          fail($sformatf("bank %0d: no uncorrectable report for an injected two-bit data error", b));
        end
      end
    end
  endtask

  // Line k of every bank, each from pair bank % 4, and the misses they must give
  task automatic victim_step(input logic [39:0] lines[$], input int k, input int domain, input int misses,
                             input string what);
    int misses_before;
    misses_before = l2.misses;
    for (int b = 0; b < BANKS; b++) begin
      fetch(b % PAIRS, lines[BANKS*k + b], domain);
    end
    wait_quiet(1000, what);
    expect_misses(misses_before, misses, what);
  endtask

  // Fills that must not be written, and configuration writes under traffic
  task automatic test_fills();
    logic [39:0] lane_lines[PAIRS][$];
    logic [39:0] line_f;
    logic [39:0] line_g;
    logic [39:0] once[$];
    logic [39:0] pool[$];
    logic [39:0] victim_lines[$];
    logic [39:0] set_x[$];
    logic [39:0] set_y[$];
    logic [39:0] single[$];
    int misses_before;
    power_on();

    // Lines that fit in their set stay. In bank 5, sets 0 to 3 get two lines each, X from pair 0 in
    // domain 0 and Y from pair 2 in domain 2, each fetch after the previous response: eight misses in
    // the first round and none in the four after it. Then the same with fresh lines and Y in domain 0.
    send_config(0, scrub_packet(1'b1, 16'd0));

    // Lines that fit in their domain's ways stay when the masks split the ways: domains 0 and 1 on ways 0
    // and 1, domains 2 and 3 on ways 2 and 3. In bank 1, each of sets 0 to 3 gets X and X' from pair 0 in
    // domain 0 and Y and Y' from pair 2 in domain 2, fetched X, Y, X', Y' set by set, each after the
    // previous response, with L2 latency 0 to 10: sixteen misses in the first round and none in the
    // four after it.
    send_config(0, way_mask_packet(1'b1, 8'h03, 8'h03, 8'h0c, 8'h0c));
    step_cycles(50);
    l2.latency_min = 0;
    l2.latency_max = 10;
    set_x.delete();
    set_y.delete();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 2; k++) begin
        set_x.push_back(fresh_address(1, s, 1'b0));
        set_y.push_back(fresh_address(1, s, 1'b0));
      end
    end
    for (int round = 0; round < 5; round++) begin
      misses_before = l2.misses;
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 2; k++) begin
          single.delete();
          single.push_back(set_x[2 * s + k]);
          fetch_all(0, single, 0);
          single.delete();
          single.push_back(set_y[2 * s + k]);
          fetch_all(2, single, 2);
        end
      end
      expect_misses(misses_before, (round == 0) ? 16 : 0,
                    $sformatf("four lines in each of four sets on split masks, round %0d", round + 1));
    end
    l2.latency_min = 6;
    l2.latency_max = 30;

    // Overlapping masks, in a set with no allocation since the reset: domain 1 on ways 0 and 1, domain 0
    // on all four. In bank 0, set 4, domain 1 brings in A (way 0), domain 0 brings in B (way 1) and C
    // (way 2, the lowest way not yet allocated), and A then still hits.
    send_config(0, way_mask_packet(1'b1, 8'h0f, 8'h03, 8'h0c, 8'h0c));
    step_cycles(50);
    set_x.delete();
    for (int k = 0; k < 3; k++) begin
      set_x.push_back(fresh_address(0, 4, 1'b0));
    end
    misses_before = l2.misses;
    for (int k = 0; k < 4; k++) begin
      single.delete();
      single.push_back(set_x[k % 3]);
      fetch_all((k % 3 == 0) ? 1 : 0, single, (k % 3 == 0) ? 1 : 0);
    end
    expect_misses(misses_before, 3, "overlapping masks: A, B and C miss once, then A hits");
    send_config(0, way_mask_packet(1'b1, 8'hff, 8'hff, 8'hff, 8'hff));
    step_cycles(50);

    // Every set of every bank keeps what it allocates: two fresh lines in each, fetched by all pairs at
    // once, miss once and then both hit.
    set_x.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int k = 0; k < 2; k++) begin
          set_x.push_back(fresh_address(b, s, k[0]));
        end
      end
    end
    for (int round = 0; round < 2; round++) begin
      misses_before = l2.misses;
      foreach (set_x[i]) begin
        fetch(i % PAIRS, set_x[i], i % DOMAINS);
      end
      wait_quiet(8000, "two lines in every set");
      expect_misses(misses_before, (round == 0) ? set_x.size() : 0,
                    $sformatf("two lines in every set of every bank, round %0d", round + 1));
    end

    for (int variant = 0; variant < 2; variant++) begin
      set_x.delete();
      set_y.delete();
      for (int s = 0; s < 4; s++) begin
        set_x.push_back(fresh_address(5, s, 1'b0));
        set_y.push_back(fresh_address(5, s, 1'b0));
      end
      for (int round = 0; round < 5; round++) begin
        misses_before = l2.misses;
        foreach (set_x[s]) begin
          single.delete();
          single.push_back(set_x[s]);
          fetch_all(0, single, 0);
        end
        foreach (set_y[s]) begin
          single.delete();
          single.push_back(set_y[s]);
          fetch_all(2, single, (variant == 0) ? 2 : 0);
        end
        expect_misses(misses_before, (round == 0) ? 8 : 0,
                      $sformatf("two lines in each of four sets, Y in domain %0d, round %0d", (variant == 0) ? 2 : 0,
                                round + 1));
      end
    end
    send_config(0, scrub_packet(1'b1, 16'd1));

    // Packets with l2_fill_error set or with a parity error are discarded whole, and they still return
    // the fill credit. Empty masks for every domain in every bank, sent bad, leave the masks full, so a
    // line misses once and then hits. Injections sent bad into every way of that line's set change
    // nothing, so the next hit has no ECC report.
    for (int kind = 0; kind < 2; kind++) begin
      l2.queue_bad_config(3'd0, way_mask_packet(1'b1, 8'h00, 8'h00, 8'h00, 8'h00), kind == 0, (kind == 0) ? -1 : 0);
      wait_fill_port_idle(2000);
      step_cycles(150);
      single.delete();
      single.push_back(fetch_address(26'h3e0 + 26'(kind), 6, 2 + kind, 1'b0));
      misses_before = l2.misses;
      fetch_all(1, single, 0);
      fetch_all(1, single, 0);
      expect_misses(misses_before, 1, (kind == 0) ? "way masks sent with l2_fill_error"
                                                  : "way masks sent with a parity error in byte 0");
      for (int w = 0; w < 4; w++) begin
        l2.queue_bad_config(3'(2 + kind), inject_packet(INJECT_DATA, w, 6, 1'b0, 3, 0, 1'b0), kind == 1,
                            (kind == 1) ? -1 : 2 + 9 * w);
      end
      wait_fill_port_idle(2000);
      step_cycles(150);
      misses_before = l2.misses;
      fetch_all(1, single, 0);
      expect_misses(misses_before, 0, (kind == 0) ? "hit after injections with a parity error"
                                                  : "hit after injections sent with l2_fill_error");
    end

    // Domain 3 gets no way at all, so its lines miss every time on every lane of every bank. The same
    // lines then stay after one miss in domain 1 or 2, which have ways.
    send_config(0, way_mask_packet(1'b1, 8'hff, 8'hff, 8'hff, 8'h00));
    for (int p = 0; p < PAIRS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_lines[p].push_back(fetch_address(26'h3f8 + 26'(p), 12 + p, b, 1'b0));
      end
    end
    misses_before = l2.misses;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PAIRS; p++) begin
        foreach (lane_lines[p][b]) begin
          fetch(p, lane_lines[p][b], 3);
        end
      end
      wait_quiet(2000, "empty way mask");
    end
    expect_misses(misses_before, 2 * PAIRS * BANKS, "empty way mask on every lane");
    misses_before = l2.misses;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PAIRS; p++) begin
        foreach (lane_lines[p][b]) begin
          fetch(p, lane_lines[p][b], 1 + p % 2);
        end
      end
      wait_quiet(2000, "same lines in a domain with ways");
    end
    expect_misses(misses_before, PAIRS * BANKS, "same lines in a domain with ways");

    // l2_fill_error, then a bad parity byte on the other beat
    line_f = fetch_address(26'h402, 13, 2, 1'b0);
    line_g = fetch_address(26'h403, 14, 3, 1'b1);
    l2.forced_fault[line_of(line_f)] = FAULT_ERROR_BEAT1;
    l2.forced_fault[line_of(line_g)] = FAULT_PARITY_BEAT0;
    once.delete();
    once.push_back(line_f);
    once.push_back(line_g);
    misses_before = l2.misses;
    fetch_all(2, once, 1);
    expect_misses(misses_before, 2, "bad fills");
    if (l2.faults != 2) begin
      fail($sformatf("%0d fills spoiled, expected 2", l2.faults));
    end
    misses_before = l2.misses;
    fetch_all(2, once, 1);
    expect_misses(misses_before, 2, "second fetch after bad fills");
    misses_before = l2.misses;
    fetch_all(2, once, 1);
    expect_misses(misses_before, 0, "third fetch after bad fills");

    // Victims go round-robin over the mask's ways, in every bank. In set 20, domain 0 with all four ways
    // brings in lines a to d, and line e then replaces a. In set 21, domain 0 brings f and g into ways 0 and
    // 1, domain 1 brings h and i into ways 2 and 3, and domain 0's line j then replaces f. Packets with
    // unused register codes and a zero value follow the mask write and must leave the masks as they are.
    send_config(0, way_mask_packet(1'b1, 8'h0f, 8'h0f, 8'hff, 8'hff));
    for (int code = 4; code < 16; code++) begin
      l2.queue_config(3'd0, config_header(4'(code), 1'b1));
    end
    wait_fill_port_idle(200);
    step_cycles(128);
    for (int k = 0; k < 10; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        victim_lines.push_back(fresh_address(b, 20 + k / 5, k[0]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      victim_step(victim_lines, k, 0, BANKS, "lines a to d");
    end
    for (int k = 0; k < 4; k++) begin
      victim_step(victim_lines, k, 2, 0, "lines a to d again");
    end
    victim_step(victim_lines, 4, 0, BANKS, "line e");
    for (int k = 1; k < 5; k++) begin
      victim_step(victim_lines, k, 3, 0, "lines b to e after e");
    end
    victim_step(victim_lines, 0, 3, BANKS, "line a after e");

    send_config(0, way_mask_packet(1'b1, 8'h03, 8'h0c, 8'hff, 8'hff));
    step_cycles(128);
    victim_step(victim_lines, 5, 0, BANKS, "line f");
    victim_step(victim_lines, 6, 0, BANKS, "line g");
    victim_step(victim_lines, 7, 1, BANKS, "line h");
    victim_step(victim_lines, 8, 1, BANKS, "line i");
    for (int k = 5; k < 9; k++) begin
      victim_step(victim_lines, k, 2, 0, "lines f to i again");
    end
    victim_step(victim_lines, 9, 0, BANKS, "line j");
    for (int k = 6; k < 10; k++) begin
      victim_step(victim_lines, k, 3, 0, "lines g to j after j");
    end
    victim_step(victim_lines, 5, 3, BANKS, "line f after j");
    send_config(0, way_mask_packet(1'b1, 8'hff, 8'hff, 8'hff, 8'h00));

    // Configuration writes under random traffic with spoiled fills
    for (int k = 0; k < 64; k++) begin
      pool.push_back(fetch_address(26'h410 + 26'(k % 6), k % 4, (k / 4) % BANKS, k[0]));
    end
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = pool;
      stream_domain[p] = -1;
      stream_gap[p] = 30;
      stream_fresh[p] = 5;
      stream_mode[p] = STREAM_SHUFFLED;
    end
    l2.latency_min = 4;
    l2.latency_max = 60;
    l2.fault_percent = 10;
    l2.miss_ready_percent = 80;
    send_config(0, way_mask_packet(1'b1, 8'h03, 8'h0c, 8'h30, 8'hc0));
    step_cycles(200);
    send_config(5, way_mask_packet(1'b0, 8'h00, 8'hff, 8'h01, 8'h02));
    step_cycles(200);
    send_config(0, slot_table_packet(1'b1, 32'h1b1b_e4e4));
    step_cycles(200);
    send_config(2, scrub_packet(1'b0, 16'd3));
    step_cycles(200);
    send_config(0, slot_table_packet(1'b1, default_slot_table()));
    send_config(0, way_mask_packet(1'b1, 8'hff, 8'hff, 8'hff, 8'hff));
    step_cycles(200);
    stop_streams();
    wait_quiet(4000, "configuration under traffic");
    if (l2.faults < 3) begin
      fail($sformatf("only %0d fills spoiled under traffic", l2.faults));
    end
  endtask

  typedef struct {
    int bank;
    int set;
    bit row;
    int kind;
    int bit_a;
    int bit_b;
    bit two;
  } injection_t;

  // Error injection into each word kind, the scrubber, and an injection racing a fill
  task automatic test_inject();
    injection_t cases[6];
    injection_t scrubbed[5];
    injection_t bad_targets[4];
    logic [255:0] packet;
    int neighbour_way[4] = '{0, 0, 1, 1};
    int neighbour_set[4] = '{20, 21, 5, 6};
    bit neighbour_row[4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    int neighbour_bit[4] = '{40, 200, 77, 150};
    longint report_cycle[BANKS][4];
    longint closest;
    logic [39:0] line;
    logic [39:0] once[$];
    logic [39:0] raced[$];
    logic [STATUS_BITS-1:0] status;
    longint update_cycle;
    int misses_before;
    int corrected_before[BANKS];
    int uncorrected_before[BANKS];
    int cancelled;
    bit seen;
    int waited;
    logic [39:0] evicted[$];
    logic [39:0] incoming[$];
    int race_status[BANKS];
    power_on();
    ecc_allowed = 1;
    send_config(0, scrub_packet(1'b1, 16'd0));
    send_config(0, way_mask_packet(1'b1, 8'h01, 8'h02, 8'h04, 8'h08));

    // One lookup after each injection
    cases[0] = '{0, 1, 1'b0, INJECT_DATA, 17, 0, 1'b0};
    cases[1] = '{0, 2, 1'b1, INJECT_DATA, 130, 200, 1'b1};
    cases[2] = '{1, 3, 1'b0, INJECT_TAG, 5, 0, 1'b0};
    cases[3] = '{1, 4, 1'b1, INJECT_TAG, 0, 30, 1'b1};
    cases[4] = '{2, 5, 1'b0, INJECT_CHECK, 12, 0, 1'b0};
    cases[5] = '{2, 6, 1'b1, INJECT_CHECK, 1, 7, 1'b1};
    foreach (cases[i]) begin
      line = fetch_address(26'h500, cases[i].set, cases[i].bank, cases[i].row);
      once.delete();
      once.push_back(line);
      fetch_all(0, once, 0);
      send_config(cases[i].bank, inject_packet(cases[i].kind, 0, cases[i].set, cases[i].row, cases[i].bit_a,
                                               cases[i].bit_b, cases[i].two));
      step_cycles(48);
      misses_before = l2.misses;
      corrected_before[cases[i].bank] = ecc_corrected_count[cases[i].bank];
      uncorrected_before[cases[i].bank] = ecc_uncorrected_count[cases[i].bank];
      fetch_all(0, once, 0);
      expect_misses(misses_before, cases[i].two ? 1 : 0, $sformatf("injection case %0d", i));
      expect_ecc(cases[i].bank, corrected_before[cases[i].bank], uncorrected_before[cases[i].bank],
                 cases[i].two ? 0 : 1, cases[i].two ? 1 : 0, $sformatf("injection case %0d", i));
      if (i == 0) begin
            read_status(status_bits_for_bank(0), status, update_cycle);
        if (status_inject(status, 0) != INJECT_DONE) begin
          fail($sformatf("inject status %0d after a done injection", status_inject(status, 0)));
        end
      end
    end

    // Targets that do not exist
    send_config(0, inject_packet(3, 0, 1, 1'b0, 4, 0, 1'b0));
    read_status(status_bits_for_bank(0), status, update_cycle);
    if (status_inject(status, 0) != INJECT_BAD_TARGET) begin
      fail($sformatf("inject status %0d for kind 3", status_inject(status, 0)));
    end
    send_config(0, inject_packet(INJECT_DATA, 7, 1, 1'b0, 4, 0, 1'b0));
    read_status(status_bits_for_bank(0), status, update_cycle);
    if (status_inject(status, 0) != INJECT_BAD_TARGET) begin
      fail($sformatf("inject status %0d for way 7", status_inject(status, 0)));
    end
    send_config(0, inject_packet(INJECT_TAG, 0, 1, 1'b0, 100, 0, 1'b0));
    read_status(status_bits_for_bank(0), status, update_cycle);
    if (status_inject(status, 0) != INJECT_BAD_TARGET) begin
      fail($sformatf("inject status %0d for tag bit 100", status_inject(status, 0)));
    end

    // Broadcast targets with one bit beyond the word, on cached lines of every bank. Nothing is flipped, so
    // the lines hit with no ECC report, and every bank ends with status rejected.
    once.delete();
    for (int b = 0; b < BANKS; b++) begin
      once.push_back(fetch_address(26'h530, 14, b, 1'b0));
      fetch(b % PAIRS, once[b], 0);
    end
    wait_quiet(1000, "lines for bad targets");
    bad_targets[0] = '{0, 14, 1'b0, INJECT_TAG, 5, 46, 1'b1};
    bad_targets[1] = '{0, 14, 1'b0, INJECT_CHECK, 3, 21, 1'b1};
    bad_targets[2] = '{0, 14, 1'b0, INJECT_TAG, 46, 5, 1'b1};
    bad_targets[3] = '{0, 14, 1'b0, INJECT_CHECK, 21, 0, 1'b0};
    foreach (bad_targets[i]) begin
      packet = inject_packet(bad_targets[i].kind, 0, bad_targets[i].set, bad_targets[i].row, bad_targets[i].bit_a,
                             bad_targets[i].bit_b, bad_targets[i].two);
      packet[4] = 1'b1;
      send_config(0, packet);
      step_cycles(48);
      for (int b = 0; b < BANKS; b++) begin
        corrected_before[b] = ecc_corrected_count[b];
        uncorrected_before[b] = ecc_uncorrected_count[b];
      end
      misses_before = l2.misses;
      foreach (once[b]) begin
        fetch(b % PAIRS, once[b], 0);
      end
      wait_quiet(1000, "fetch after a bad target");
      expect_misses(misses_before, 0, $sformatf("bad target %0d", i));
      for (int b = 0; b < BANKS; b++) begin
        expect_ecc(b, corrected_before[b], uncorrected_before[b], 0, 0, $sformatf("bad target %0d", i));
      end
    end
    read_status(STATUS_BITS, status, update_cycle);
    for (int b = 0; b < BANKS; b++) begin
      if (status_inject(status, b) != INJECT_BAD_TARGET) begin
        fail($sformatf("bank %0d: inject status %0d after broadcast bad targets", b, status_inject(status, b)));
      end
    end

    // The scrubber finds what the lookups have not touched
    scrubbed[0] = '{3, 7, 1'b0, INJECT_TAG, 9, 0, 1'b0};
    scrubbed[1] = '{4, 8, 1'b1, INJECT_DATA, 250, 0, 1'b0};
    scrubbed[2] = '{5, 9, 1'b0, INJECT_DATA, 2, 100, 1'b1};
    scrubbed[3] = '{6, 10, 1'b0, INJECT_TAG, 20, 21, 1'b1};
    scrubbed[4] = '{7, 11, 1'b0, INJECT_CHECK, 16, 0, 1'b0};
    foreach (scrubbed[i]) begin
      once.delete();
      once.push_back(fetch_address(26'h510, scrubbed[i].set, scrubbed[i].bank, scrubbed[i].row));
      fetch_all(0, once, 0);
      send_config(scrubbed[i].bank, inject_packet(scrubbed[i].kind, 0, scrubbed[i].set, scrubbed[i].row,
                                                  scrubbed[i].bit_a, scrubbed[i].bit_b, scrubbed[i].two));
    end
    step_cycles(48);
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
    end
    // Single-bit errors that the lookups corrected in flight in banks 0 to 2 are still stored
    send_config(0, scrub_packet(1'b1, 16'd1));
    waited = 0;
    seen = 0;
    while (!seen) begin
      step_cycles(1);
      waited++;
      seen = 1;
      for (int b = 0; b < BANKS; b++) begin
        if (b == 5 || b == 6) begin
          seen &= ecc_uncorrected_count[b] > uncorrected_before[b];
        end else begin
          seen &= ecc_corrected_count[b] > corrected_before[b];
        end
      end
      if (!seen && waited > 7000) begin
        fail("scrubber did not report every stored error within 7000 cycles");
        step_cycles(1);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if ((b == 5 || b == 6) ? ecc_corrected_count[b] != corrected_before[b]
                             : ecc_uncorrected_count[b] != uncorrected_before[b]) begin
        fail($sformatf("scrubber reported the wrong kind of error in bank %0d", b));
      end
    end
    send_config(0, scrub_packet(1'b1, 16'd0));
    step_cycles(48);
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
    end
    misses_before = l2.misses;
    foreach (scrubbed[i]) begin
      fetch(0, fetch_address(26'h510, scrubbed[i].set, scrubbed[i].bank, scrubbed[i].row), 0);
    end
    foreach (cases[i]) begin
      if (!cases[i].two) begin
        fetch(0, fetch_address(26'h500, cases[i].set, cases[i].bank, cases[i].row), 0);
      end
    end
    wait_quiet(1000, "fetch after scrub");
    expect_misses(misses_before, 2, "fetch after scrub");
    for (int b = 0; b < BANKS; b++) begin
      expect_ecc(b, corrected_before[b], uncorrected_before[b], 0, 0, "fetch after scrub");
    end

    // Single-bit data errors at two pairs of neighbouring scrub steps in every bank: way 0 set 20 row 1
    // and set 21 row 0, and way 1 set 5 row 1 and set 6 row 0. The first of a pair is written back, and the
    // second must still be reported one step later. Where the walk starts between the two of a pair, the
    // other pair is still reported in step. Domain d fetches into way d under this run's masks. Packets
    // with the unused codes 6 and 10, one bit away from SCRUB_INTERVAL, keep coming twice a rotation and
    // must not hold the scrubber back.
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        fetch(b % PAIRS, fetch_address(26'h540, neighbour_set[i], b, neighbour_row[i]), neighbour_way[i]);
      end
    end
    wait_quiet(1000, "lines for neighbouring errors");
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        l2.queue_config(3'(b), inject_packet(INJECT_DATA, neighbour_way[i], neighbour_set[i], neighbour_row[i],
                                             neighbour_bit[i], 0, 1'b0));
      end
      wait_fill_port_idle(200);
      step_cycles(72);
    end

    // Lookups correct all four in flight, in both halves of the row, and leave them stored
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        fetch(b % PAIRS, fetch_address(26'h540, neighbour_set[i], b, neighbour_row[i]), neighbour_way[i]);
      end
    end
    wait_quiet(1000, "lookups of neighbouring errors");
    step_cycles(16);

    // A long interval lets the count of rotations climb past NEIGHBOUR_INTERVAL first. The walk below then
    // keeps its pace only if the write of the short interval restarts the count.
    send_config(0, scrub_packet(1'b1, 16'(NEIGHBOUR_HOLD_INTERVAL)));
    step_cycles(8 * 16);
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
      for (int k = 0; k < 4; k++) begin
        report_cycle[b][k] = 0;
      end
    end
    send_config(0, scrub_packet(1'b1, 16'(NEIGHBOUR_INTERVAL)));
    waited = 0;
    seen = 0;
    while (!seen) begin
      step_cycles(1);
      waited++;
      if (waited % 8 == 0) begin
        l2.queue_config(3'd0, config_header((waited % 16 == 0) ? 4'd6 : 4'd10, 1'b1));
      end
      seen = 1;
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 4; k++) begin
          if (report_cycle[b][k] == 0 && ecc_corrected_count[b] - corrected_before[b] > k) begin
            report_cycle[b][k] = cycle;
          end
        end
        seen &= report_cycle[b][3] != 0;
      end
      if (!seen && waited > NEIGHBOUR_WAIT_LIMIT) begin
        fail($sformatf("scrubber cut from interval %0d to %0d did not report all four errors of every bank in %0d cycles",
                       NEIGHBOUR_HOLD_INTERVAL, NEIGHBOUR_INTERVAL, NEIGHBOUR_WAIT_LIMIT));
        step_cycles(1);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      closest = report_cycle[b][1] - report_cycle[b][0];
      for (int k = 2; k < 4; k++) begin
        if (report_cycle[b][k] - report_cycle[b][k-1] < closest) begin
          closest = report_cycle[b][k] - report_cycle[b][k-1];
        end
      end
      if (closest > longint'(NEIGHBOUR_GAP_LIMIT)) begin
        fail($sformatf("bank %0d: no two scrub reports closer than %0d cycles, so no neighbouring steps came in turn",
                       b, closest));
      end
      if (ecc_uncorrected_count[b] != uncorrected_before[b]) begin
        fail($sformatf("bank %0d: uncorrectable report for single-bit errors", b));
      end
    end
    send_config(0, scrub_packet(1'b1, 16'd0));
    step_cycles(48);

    // The rows written back hold the corrected data
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
      for (int i = 0; i < 4; i++) begin
        fetch(b % PAIRS, fetch_address(26'h540, neighbour_set[i], b, neighbour_row[i]), neighbour_way[i]);
      end
    end
    misses_before = l2.misses;
    wait_quiet(1000, "lookups of scrubbed rows");
    expect_misses(misses_before, 0, "lookups of scrubbed rows");
    for (int b = 0; b < BANKS; b++) begin
      expect_ecc(b, corrected_before[b], uncorrected_before[b], 0, 0, "lookups of scrubbed rows");
    end

    // Tag injection racing a fill, one bank per delay. A one-bit tag error is injected on way 0, which holds
    // line B, while a fill of line A replaces that way. A hits in every bank, with no ECC report where the
    // write-back was cancelled, and B misses once.
    for (int b = 0; b < BANKS; b++) begin
      evicted.push_back(fetch_address(26'h524, 13, b, 1'b0));
      incoming.push_back(fetch_address(26'h525, 13, b, 1'b0));
      once.delete();
      once.push_back(evicted[b]);
      fetch_all(b % PAIRS, once, 0);
      l2.held_lines[line_of(incoming[b])] = 1;
      fetch(b % PAIRS, incoming[b], 0);
      waited = 0;
      while (!l2.line_waiting(line_of(incoming[b]))) begin
        step_cycles(1);
        waited++;
        if (waited > 400) begin
          fail("miss raced by a tag injection never reached the L2");
          step_cycles(1);
        end
      end
      l2.queue_config(3'(b), inject_packet(INJECT_TAG, 0, 13, 1'b0, 5, 0, 1'b0));
      wait_fill_port_idle(400);
      step_cycles(3 * b);
      l2.release_line(line_of(incoming[b]));
      wait_quiet(400, "fill raced by a tag injection");
      step_cycles(40);
    end
    read_status(STATUS_BITS, status, update_cycle);
    cancelled = 0;
    for (int b = 0; b < BANKS; b++) begin
      race_status[b] = status_inject(status, b);
      if (race_status[b] == INJECT_CANCELLED) begin
        cancelled++;
      end else if (race_status[b] != INJECT_DONE) begin
        fail($sformatf("bank %0d: tag injection raced by a fill ended with status %0d", b, race_status[b]));
      end
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
    end
    $display("raced tag injections cancelled in %0d of %0d banks", cancelled, BANKS);
    if (cancelled == 0) begin
      fail("no raced tag injection was cancelled, so the race was not reached");
    end
    misses_before = l2.misses;
    foreach (incoming[b]) begin
      fetch(b % PAIRS, incoming[b], 0);
    end
    wait_quiet(1000, "line written over a raced tag injection");
    expect_misses(misses_before, 0, "line written over a raced tag injection");
    for (int b = 0; b < BANKS; b++) begin
      if (race_status[b] == INJECT_CANCELLED) begin
        expect_ecc(b, corrected_before[b], uncorrected_before[b], 0, 0, "line written over a cancelled tag injection");
      end
    end
    misses_before = l2.misses;
    foreach (evicted[b]) begin
      fetch(b % PAIRS, evicted[b], 0);
    end
    wait_quiet(1000, "line evicted under a raced tag injection");
    expect_misses(misses_before, BANKS, "line evicted under a raced tag injection");

    // Injection racing a fill into the same way and set, one bank per delay
    for (int b = 0; b < BANKS; b++) begin
      once.delete();
      once.push_back(fetch_address(26'h520, 12, b, 1'b0));
      fetch_all(b % PAIRS, once, 0);
      line = fetch_address(26'h521, 12, b, 1'b0);
      raced.push_back(line);
      l2.held_lines[line_of(line)] = 1;
      fetch(b % PAIRS, line, 0);
      waited = 0;
      while (!l2.line_waiting(line_of(line))) begin
        step_cycles(1);
        waited++;
        if (waited > 400) begin
          fail("raced miss never reached the L2");
          step_cycles(1);
        end
      end
      l2.queue_config(3'(b), inject_packet(INJECT_DATA, 0, 12, 1'b0, 9, 0, 1'b0));
      wait_fill_port_idle(400);
      step_cycles(3 * b);
      l2.release_line(line_of(line));
      wait_quiet(400, "raced fill");
      step_cycles(40);
    end
    for (int b = 0; b < BANKS; b++) begin
      uncorrected_before[b] = ecc_uncorrected_count[b];
    end
    foreach (raced[i]) begin
      fetch(i % PAIRS, raced[i], 0);
      fetch(i % PAIRS, {raced[i][39:6], 1'b1, 5'b0}, 0);
    end
    wait_quiet(1000, "fetch raced lines");
    for (int b = 0; b < BANKS; b++) begin
      if (ecc_uncorrected_count[b] != uncorrected_before[b]) begin
        fail($sformatf("bank %0d: raced line reports an uncorrectable error", b));
      end
    end
    read_status(STATUS_BITS, status, update_cycle);
    cancelled = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (status_inject(status, b) == INJECT_CANCELLED) begin
        cancelled++;
      end else if (status_inject(status, b) != INJECT_DONE) begin
        fail($sformatf("bank %0d: raced injection status %0d", b, status_inject(status, b)));
      end
    end
    $display("raced injections cancelled in %0d of %0d banks", cancelled, BANKS);
    if (cancelled == 0) begin
      fail("no raced injection was cancelled, so the race was not reached");
    end

    // Every data bit of every bank is corrected in flight. Row r of ways 0 and 1 (r = 0 to 127) gets
    // index r flipped in both halves, one correctable error in each, and every row is then fetched.
    l2.latency_min = 2;
    l2.latency_max = 6;
    for (int r = 0; r < 128; r += 2) begin
      for (int b = 0; b < BANKS; b++) begin
        fetch(b % PAIRS, fetch_address(26'h550 + 26'(r / 64), (r / 2) % 32, b, 1'b0), r / 64);
      end
    end
    wait_quiet(8000, "lines for every data bit");
    for (int r = 0; r < 128; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        l2.queue_config(3'(b), inject_packet(INJECT_DATA, r / 64, (r / 2) % 32, r[0], r, 128 + r, 1'b1));
      end
      wait_fill_port_idle(200);
      step_cycles(40);
    end
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
    end
    misses_before = l2.misses;
    for (int r = 0; r < 128; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        fetch(b % PAIRS, fetch_address(26'h550 + 26'(r / 64), (r / 2) % 32, b, r[0]), 0);
      end
    end
    wait_quiet(4000, "every data bit");
    expect_misses(misses_before, 0, "every data bit");
    for (int b = 0; b < BANKS; b++) begin
      if (ecc_corrected_count[b] - corrected_before[b] < 128 || ecc_uncorrected_count[b] != uncorrected_before[b]) begin
        fail($sformatf("bank %0d: %0d corrected and %0d uncorrected reports for 128 rows with one error in each half",
                       b, ecc_corrected_count[b] - corrected_before[b],
                       ecc_uncorrected_count[b] - uncorrected_before[b]));
      end
    end

    // Every tag bit of every way is corrected in flight. Way w of set s (s = 0 to 26, the tag and its valid
    // bit) holds a fresh line of domain w, which this run's masks put in way w, and gets bit s flipped. Every
    // line is then fetched again and must hit with one corrected report.
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < TAG_DATA_BITS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          fetch(w, fetch_address(26'h560 + 26'(w), s, b, 1'b0), w);
        end
      end
    end
    wait_quiet(8000, "lines for every tag bit");
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < TAG_DATA_BITS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          l2.queue_config(3'(b), inject_packet(INJECT_TAG, w, s, 1'b0, s, 0, 1'b0));
        end
        wait_fill_port_idle(200);
        step_cycles(40);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
    end
    misses_before = l2.misses;
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < TAG_DATA_BITS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          fetch(w, fetch_address(26'h560 + 26'(w), s, b, 1'b0), w);
        end
      end
    end
    wait_quiet(4000, "every tag bit");
    expect_misses(misses_before, 0, "every tag bit");
    for (int b = 0; b < BANKS; b++) begin
      expect_ecc(b, corrected_before[b], uncorrected_before[b], 4 * TAG_DATA_BITS, 0, "every tag bit");
    end
  endtask

  // Pairs 0 and 1 hit bank b in the same cycle, as do pairs 2 and 3 in bank b + 4, from domains 0 and 1. With
  // every domain slot given to the favoured domain, the other pair can go first only in the four fixed
  // slots. Sixteen tries 33 cycles apart meet every slot once.
  task automatic same_cycle_hits(input address_list_t lines[PAIRS], input int favoured, input int bank);
    int passed_over[2];
    passed_over[0] = 0;
    passed_over[1] = 0;
    for (int trial = 0; trial < 16; trial++) begin
      for (int p = 0; p < PAIRS; p++) begin
        fetch(p, lines[p][bank + (p / 2) * (BANKS / 2)], p % 2);
      end
      step_cycles(33);
      if (!quiet()) begin
        fail("same-cycle hits not answered within 33 cycles");
      end
      for (int half = 0; half < 2; half++) begin
        if (response_cycle[2*half + 1 - favoured] < response_cycle[2*half + favoured]) begin
          passed_over[half]++;
        end
      end
    end
    for (int half = 0; half < 2; half++) begin
      if (passed_over[half] > 4) begin
        fail($sformatf("bank %0d: domain %0d went ahead of domain %0d in %0d of 16 tries, but owns no slot",
                       bank + half * (BANKS / 2), 1 - favoured, favoured, passed_over[half]));
      end
    end
  endtask

  // Slot table cases
  task automatic test_slots();
    address_list_t collision_lines[PAIRS];
    logic [31:0] no_domain3;
    logic [39:0] domain3_lines[$];
    int domain;
    int responses_before;
    power_on();

    // Domain 3 has no slot and is served in idle slots only
    no_domain3 = '0;
    domain = 0;
    for (int s = 1; s < 16; s++) begin
      if (s != 5 && s != 10 && s != 15) begin
        no_domain3[2*s +: 2] = 2'(domain);
        domain = (domain + 1) % 3;
      end
    end
    send_config(0, slot_table_packet(1'b1, no_domain3));
    for (int p = 0; p < 3; p++) begin
      stream_list[p] = workload_list(p, 26'h600);
      stream_domain[p] = p;
      stream_gap[p] = 50;
      stream_mode[p] = STREAM_IN_ORDER;
    end
    for (int k = 0; k < 24; k++) begin
      domain3_lines.push_back(fetch_address(26'h610, 24 + k % 8, k % BANKS, k[0]));
    end
    foreach (domain3_lines[i]) begin
      fetch(3, domain3_lines[i], 3);
    end
    foreach (domain3_lines[i]) begin
      fetch(3, domain3_lines[i], 3);
    end
    step_cycles(1500);
    stop_streams();
    wait_quiet(4000, "domain without a slot");
    send_config(0, slot_table_packet(1'b1, default_slot_table()));

    // Three pairs in domain 0 under full load. Pair 2 fetches rarely, so its hits show the whole slot
    // wait instead of the one-cycle spacing of a full stream.
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = workload_list(p, 26'h620);
      stream_domain[p] = (p == 3) ? 1 : 0;
      stream_gap[p] = 0;
      stream_index[p] = 0;
      stream_mode[p] = STREAM_IN_ORDER;
    end
    while (stream_index[0] < 256 || stream_index[1] < 256 || stream_index[2] < 256 || stream_index[3] < 256) begin
      step_cycles(1);
    end
    stream_gap[2] = 92;
    step_cycles(32);
    loaded_start = cycle;
    loaded_domains = 4'b0011;
    measure_loaded = 1;
    step_cycles(2000);
    measure_loaded = 0;

    // Pair 3 misses while the others keep every lookup slot busy
    fill_wait_max = 0;
    responses_before = pair_responses[3];
    stream_fresh[3] = 100;
    stream_domain[3] = 3;
    stream_gap[3] = 0;
    l2.latency_min = 10;
    l2.latency_max = 20;
    step_cycles(1500);
    stop_streams();
    wait_quiet(2000, "slots drain");
    $display("FIGURE hit_latency_loaded_cycles %0d", loaded_max);
    $display("fill port waited at most %0d cycles, pair 3 got %0d miss responses", fill_wait_max,
             pair_responses[3] - responses_before);
    if (loaded_max > LOADED_HIT_LIMIT) begin
      fail($sformatf("loaded hit latency %0d above %0d with three pairs in one domain", loaded_max,
                     LOADED_HIT_LIMIT));
    end
    if (fill_wait_max > FILL_WAIT_LIMIT || pair_responses[3] - responses_before < 50) begin
      fail("fills starved under full lookup load");
    end

    // Same-cycle hits from domains 0 and 1, with every domain slot given to one of them
    send_config(0, scrub_packet(1'b1, 16'd0));
    for (int p = 0; p < PAIRS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        collision_lines[p].push_back(fetch_address(26'h630, 24 + p, b, 1'b0));
        fetch(p, collision_lines[p][b], p % 2);
      end
    end
    wait_quiet(1000, "lines for same-cycle hits");
    for (int favoured = 1; favoured >= 0; favoured--) begin
      send_config(0, slot_table_packet(1'b1, {16{2'(favoured)}}));
      step_cycles(128);
      for (int b = 0; b < BANKS / 2; b++) begin
        same_cycle_hits(collision_lines, favoured, b);
      end
    end

    // The table is written once in every cycle of the rotation, so that one write comes in the cycle before
    // slot 0 and switches there. The favoured domain alternates, so a write that is lost shows.
    for (int phase = 0; phase < 16; phase++) begin
      while (cycle % 16 != longint'(phase)) begin
        step_cycles(1);
      end
      send_config(0, slot_table_packet(1'b1, {16{2'(1 - phase % 2)}}));
      step_cycles(128);
      same_cycle_hits(collision_lines, 1 - phase % 2, phase % (BANKS / 2));
    end
    send_config(0, slot_table_packet(1'b1, default_slot_table()));
  endtask

  // Copy B differs from copy A in valid, address or domain
  task automatic test_lockstep();
    logic [39:0] warm[PAIRS][$];
    int pair;
    power_on();
    for (int p = 0; p < PAIRS; p++) begin
      warm[p] = workload_list(p, 26'h700);
      stream_list[p] = warm[p];
      stream_domain[p] = p;
      stream_gap[p] = 30;
      stream_mode[p] = STREAM_SHUFFLED;
    end
    step_cycles(300);
    for (int k = 0; k < 120; k++) begin
      pair = choice.below(PAIRS);
      mismatch_kind[pair] = k % 4;
      mismatch_bit[pair] = choice.below(40);
      mismatch_left[pair] = 1 + choice.below(3);
      step_cycles(2 + choice.below(10));
    end

    // Both copies idle with different addresses
    stop_streams();
    wait_quiet(2000, "lockstep drain");
    for (int p = 0; p < PAIRS; p++) begin
      mismatch_kind[p] = 1;
      mismatch_bit[p] = 7 + p;
      mismatch_left[p] = 1;
      step_cycles(4);
    end
    step_cycles(10);
    $display("lockstep flags seen %0d, expected %0d", lockstep_pulses, lockstep_expected_pulses);
    if (lockstep_expected_pulses < 100) begin
      fail($sformatf("only %0d copy mismatches driven", lockstep_expected_pulses));
    end
  endtask

  // Random addresses, domains, latencies, faults, configuration and injections, with one BIST run and one
  // rst_n under traffic. Gaps of at least 20% leave idle slots, so a domain that a random slot table
  // leaves out is still served.
  task automatic test_random();
    logic [39:0] pool[$];
    logic [7:0] masks[DOMAINS];
    logic [31:0] table_bits;
    longint start_cycle;
    longint done_cycle;
    int kind;
    int bit_a;
    int bit_b;
    int width;
    power_on();
    ecc_allowed = 1;
    for (int k = 0; k < 96; k++) begin
      pool.push_back(fetch_address(26'h800 + 26'(choice.below(3)), choice.below(2), choice.below(BANKS),
                                   choice.below(2) == 1));
    end
    for (int p = 0; p < PAIRS; p++) begin
      stream_list[p] = pool;
      stream_domain[p] = -1;
      stream_gap[p] = choice.range(20, 50);
      stream_fresh[p] = choice.range(0, 8);
      stream_mode[p] = STREAM_SHUFFLED;
    end
    l2.latency_min = choice.range(1, 10);
    l2.latency_max = choice.range(20, 200);
    l2.miss_ready_percent = choice.range(30, 90);
    l2.fault_percent = choice.range(5, 15);
    l2.gap_percent = choice.range(0, 20);

    for (int round = 0; round < 16; round++) begin
      step_cycles(choice.range(100, 400));
      for (int d = 0; d < DOMAINS; d++) begin
        masks[d] = choice.percent(20) ? 8'h00 : 8'(choice.range(1, 255));
      end
      case (choice.below(7))
        0: send_config(0, way_mask_packet(1'b1, masks[0], masks[1], masks[2], masks[3]));
        1: send_config(choice.below(BANKS), way_mask_packet(1'b0, masks[0], masks[1], masks[2], masks[3]));
        2: send_config(0, scrub_packet(1'b1, 16'(choice.below(3))));
        3: begin
          table_bits = '0;
          for (int t = 0; t < 16; t++) begin
            table_bits[2*t +: 2] = 2'(choice.below(DOMAINS));
          end
          send_config(choice.below(BANKS), slot_table_packet(choice.percent(50), table_bits));
        end
        4, 5: begin
          // Two flips stay in one codeword, so they are always detected
          kind = choice.below(3);
          width = (kind == INJECT_TAG) ? 34 : (kind == INJECT_DATA) ? 128 : 9;
          bit_a = choice.below(width);
          bit_b = choice.below(width);
          if (kind != INJECT_TAG && choice.percent(50)) begin
            bit_a += width;
            bit_b += width;
          end
          send_config(choice.below(BANKS), inject_packet(kind, choice.below(4), choice.below(2),
                                                         choice.below(2) == 1, bit_a, bit_b,
                                                         bit_a != bit_b && choice.percent(50)));
        end
        default: begin
          for (int p = 0; p < PAIRS; p++) begin
            mismatch_kind[p] = choice.below(4);
            mismatch_bit[p] = choice.below(40);
            mismatch_left[p] = 1 + choice.below(2);
          end
        end
      endcase
      if (round == 5) begin
        start_bist(start_cycle);
        wait_bist_done(start_cycle, done_cycle);
      end
      if (round == 10) begin
        request_hold = 1;
        rst_n = 1'b0;
        step_cycles(12);
        model.epoch++;
        rst_n = 1'b1;
        request_hold = 0;
        wait_ready(200);
      end
    end
    send_config(0, slot_table_packet(1'b1, default_slot_table()));
    stop_streams();
    wait_quiet(8000, "random drain");
    $display("random: %0d responses, %0d misses, %0d spoiled fills", response_total, l2.misses, l2.faults);
    if (response_total < 500 || l2.misses < 50) begin
      fail("random traffic too thin to judge");
    end
  endtask

  // Scrub interval of 2^14 rotations, which only a rotation count that reaches bit 14 can end, so the first
  // step comes about 262,000 cycles after the write. The run is too long for the bench list. The walk is
  // first stepped onto a stored error in way 0, set 0, row 1, and the long interval is written as soon as
  // every bank has reported it, so the first long step must find the error stored next, in set 1, row 0.
  // The short interval is 4 rather than 2 so that the write lands well before the next step falls due.
  task automatic test_scrub_long();
    localparam logic [15:0] LONG_INTERVAL = 16'h4000;
    localparam logic [15:0] LOCATE_INTERVAL = 16'd4;
    localparam int LOCATE_LIMIT = 256 * 4 * 16 + 256;
    localparam longint FIRST_STEP = longint'(LONG_INTERVAL) * 16;
    localparam int STEP_WINDOW = 48;
    longint write_cycle;
    int corrected_before[BANKS];
    int uncorrected_before[BANKS];
    bit seen;
    bit quiet_banks;
    int waited;
    run_cycle_limit = SCRUB_LONG_CYCLE_LIMIT;
    run_time_limit_ns = SCRUB_LONG_TIME_LIMIT_NS;
    power_on();
    ecc_allowed = 1;
    send_config(0, scrub_packet(1'b1, 16'd0));
    send_config(0, way_mask_packet(1'b1, 8'h01, 8'h02, 8'h04, 8'h08));

    // Lines in way 0 of sets 0 and 1, with a stored single-bit error in row 1 of set 0
    for (int b = 0; b < BANKS; b++) begin
      fetch(b % PAIRS, fetch_address(26'h560, 0, b, 1'b0), 0);
      fetch(b % PAIRS, fetch_address(26'h560, 1, b, 1'b0), 0);
    end
    wait_quiet(1000, "lines for the long scrub interval");
    for (int b = 0; b < BANKS; b++) begin
      send_config(b, inject_packet(INJECT_DATA, 0, 0, 1'b1, 60, 0, 1'b0));
    end
    step_cycles(48);

    // Short walk onto the error. The packets are queued straight to the port, since send_config waits
    // long enough for a step to pass.
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
      uncorrected_before[b] = ecc_uncorrected_count[b];
    end
    l2.queue_config(3'd0, scrub_packet(1'b1, LOCATE_INTERVAL));
    waited = 0;
    seen = 0;
    while (!seen) begin
      step_cycles(1);
      waited++;
      seen = 1;
      for (int b = 0; b < BANKS; b++) begin
        seen &= ecc_corrected_count[b] > corrected_before[b];
      end
      if (!seen && waited > LOCATE_LIMIT) begin
        fail($sformatf("scrubber at interval %0d did not reach way 0 set 0 row 1 of every bank in %0d cycles",
                       LOCATE_INTERVAL, LOCATE_LIMIT));
        step_cycles(1);
      end
    end
    l2.queue_config(3'd0, scrub_packet(1'b1, LONG_INTERVAL));
    write_cycle = cycle;
    wait_fill_port_idle(16);
    for (int b = 0; b < BANKS; b++) begin
      if (ecc_corrected_count[b] != corrected_before[b] + 1) begin
        fail($sformatf("bank %0d: %0d reports while the walk was located, expected 1", b,
                       ecc_corrected_count[b] - corrected_before[b]));
      end
    end

    // The error for the first long step
    for (int b = 0; b < BANKS; b++) begin
      send_config(b, inject_packet(INJECT_DATA, 0, 1, 1'b0, 200, 0, 1'b0));
    end
    for (int b = 0; b < BANKS; b++) begin
      corrected_before[b] = ecc_corrected_count[b];
    end

    while (cycle < write_cycle + FIRST_STEP - longint'(STEP_WINDOW)) begin
      step_cycles((write_cycle + FIRST_STEP - longint'(STEP_WINDOW) - cycle > 1024) ? 1024 : 1);
    end
    quiet_banks = 1;
    for (int b = 0; b < BANKS; b++) begin
      quiet_banks &= ecc_corrected_count[b] == corrected_before[b];
    end
    if (!quiet_banks) begin
      fail($sformatf("scrub report within %0d cycles of writing interval %0d", cycle - write_cycle,
                     LONG_INTERVAL));
    end
    seen = 0;
    while (!seen) begin
      step_cycles(1);
      seen = 1;
      for (int b = 0; b < BANKS; b++) begin
        seen &= ecc_corrected_count[b] > corrected_before[b];
      end
      if (!seen && cycle > write_cycle + FIRST_STEP + longint'(STEP_WINDOW)) begin
        fail($sformatf("no scrub step in every bank within %0d cycles of writing interval %0d",
                       cycle - write_cycle, LONG_INTERVAL));
        step_cycles(1);
      end
    end
    $display("scrub_long: first step of interval %0d reported %0d cycles after the write", LONG_INTERVAL,
             cycle - write_cycle);
    for (int b = 0; b < BANKS; b++) begin
      if (ecc_corrected_count[b] != corrected_before[b] + 1 || ecc_uncorrected_count[b] != uncorrected_before[b]) begin
        fail($sformatf("bank %0d: %0d corrected and %0d uncorrected reports at the first long step, expected 1 and 0",
                       b, ecc_corrected_count[b] - corrected_before[b], ecc_uncorrected_count[b] - uncorrected_before[b]));
      end
    end
    send_config(0, scrub_packet(1'b1, 16'd0));
  endtask

  // Run selection
  initial begin
    rst_n = 1'b0;
    core_req_valid = '0;
    core_req_addr = '0;
    core_req_domain = '0;
    l2_miss_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = 1'b0;
    l2_fill_data = '0;
    l2_fill_parity = '0;
    l2_fill_error = 1'b0;
    l2_fill_config = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    failures = 0;
    run_cycle_limit = RUN_CYCLE_LIMIT;
    run_time_limit_ns = RUN_TIME_LIMIT_NS;
    checking = 0;
    in_reset = 0;
    reset_low = 0;
    resetting = 0;
    reset_age = 0;
    reset_fall_cycle = 0;
    awaiting_ready = 0;
    ecc_allowed = 0;
    request_hold = 0;
    miss_held = 0;
    fill_wait = 0;
    fill_wait_max = 0;
    fill_open = 0;
    fill_open_id = '0;
    measure_idle = 0;
    measure_loaded = 0;
    idle_max = 0;
    loaded_max = 0;
    idle_count = 0;
    loaded_count = 0;
    response_total = 0;
    lockstep_pulses = 0;
    lockstep_expected_pulses = 0;
    fresh_tag = FRESH_TAG_BASE;
    for (int b = 0; b < BANKS; b++) begin
      ecc_corrected_count[b] = 0;
      ecc_uncorrected_count[b] = 0;
    end
    for (int p = 0; p < PAIRS; p++) begin
      mismatch_left[p] = 0;
      mismatch_kind[p] = 0;
      mismatch_bit[p] = 0;
      pair_responses[p] = 0;
      response_cycle[p] = 0;
      last_hit_latency[p] = 0;
      stream_mode[p] = STREAM_OFF;
      stream_index[p] = 0;
      stream_gap[p] = 0;
      stream_domain[p] = 0;
      stream_fresh[p] = 0;
    end
    #0.0005;
    model = new(seed);
    l2 = new(model, seed);
    drive_random = new(seed ^ 64'h11);
    choice = new(seed ^ 64'h22);
    $display("orris_ic_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bist": test_bist();
      "bist_traffic": test_bist_traffic();
      "reset_clk": test_reset_clk();
      "reset_tck": test_reset_tck();
      "order": test_order();
      "fills": test_fills();
      "inject": test_inject();
      "slots": test_slots();
      "lockstep": test_lockstep();
      "random": test_random();
      "scrub_long": test_scrub_long();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0 && !quiet()) begin
      fail("requests outstanding at the end of the run");
    end
    end_run();
  end

endmodule
